# Outline from the scan-inserted netlist: 3:2 die, core at RETX_UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The floorplan step strips the synthesis buffers right after sizing, so they go first here.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# cell and macro area, each DFFHQN counted as the SDFH of its drive
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} scan_name]} {
        set master [$db findMaster $scan_name]
        if {$master eq "NULL"} {
            utl::error FLW 901 "no scan flop $scan_name for [$inst getName]"
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is exactly 3:2. The core sits a fixed margin inside it, so its own ratio is a little wider.
set utilization $::env(RETX_UTILIZATION)
set aspect $::env(RETX_ASPECT)
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# A fixed outline overrides the one from utilization.
if {[info exists ::env(RETX_DIE_HEIGHT)] && $::env(RETX_DIE_HEIGHT) ne ""} {
    set die_height $::env(RETX_DIE_HEIGHT)
}

# Round the die height up to whole rows inside the margin and a 4 nm step, so that 3:2 stays on the grid.
set row_height 0.270
set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2.0 * $margin}]
set die_height [expr {ceil($die_height / 0.004 - 1e-6) * 0.004}]
set die_width [expr {$die_height * $aspect}]
set core_top [expr {$margin + $rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] $core_top]
set core_area [expr {($die_width - 2.0 * $margin) * ($core_top - $margin)}]
utl::info FLW 902 [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.1f x %.1f um, %.1f%% used" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width - 2.0 * $margin}] [expr {$core_top - $margin}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
