# Core-clock tree of our own: clock gates at their flops, leaf drivers, balanced trunk from the clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. Clocks route on M5 to M7 (route_layers.tcl), where
# every horizontal wire is on M6 (12 ohm/um) and a vertical one on M5 (19 ohm/um) or M7.
set_wire_rc -clock -layers {M5 M6}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { utl::error FLW 1011 "clock tree: no master $name" }
    return $found
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Halve a list of {iterm x y} on its longer side until every part spans at most span and holds at
# most count pins.
proc split_group {pins span count} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || ($width + $height <= $span && [llength $pins] <= $count)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1] $span $count] \
        [split_group [lrange $sorted $half end] $span $count]]
}

# With the bank channels kept, the flops of each channel get leaf drivers of their own, which can
# then stand in the channel and join its pair.
proc leaf_groups {pins span count} {
    if {!$::env(RETX_BANK_CHANNELS)} { return [split_group $pins $span $count] }
    set parts [dict create]
    foreach pin $pins {
        set group [[[lindex $pin 0] getInst] getGroup]
        dict lappend parts [expr {$group eq "NULL" ? "" : [$group getName]}] $pin
    }
    set groups {}
    foreach part [dict values $parts] {
        set groups [concat $groups [split_group $part $span $count]]
    }
    return $groups
}

proc centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set x [expr {$x + [lindex $pin 1]}]
        set y [expr {$y + [lindex $pin 2]}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

set root_net [[$block findBTerm core_clk] getNet]
set gate_span [expr {round($::env(RETX_GATE_SPAN) * $dbu)}]
set gate_flops $::env(RETX_GATE_FLOPS)

# SRAM clock pins
# Each SRAM clock pin (25 fF) gets a leaf driver of its own beside the pin, at the depth of the gates.
set sram_master [master $::env(RETX_SRAM_DRIVER)]
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $root_net} {
        utl::error FLW 1001 "clock tree: SRAM [$inst getName] is not on core_clk"
    }
    lassign [pin_location $clock_pin] iterm x y
    set box [$inst getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    set driver [odb::dbInst_create $block $sram_master "[$inst getName]_clock_driver"]
    set net [new_net "[$inst getName]_clock"]
    $clock_pin disconnect
    $clock_pin connect $net
    [$driver findITerm Y] connect $net
    place_at $driver $x $y
    lappend leaf_drivers [pin_location [$driver findITerm A]]
}

# clock gates and ungated flops on the core clock
set gates {}
set flops {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend flops [pin_location $iterm]
    }
}

# A gate whose flops spread across the die took up to 256 ps from its clock pin to its last flop.
# So each gate drives only flops within RETX_GATE_SPAN um (half-perimeter) and at most
# RETX_GATE_FLOPS of them, copies of it drive the rest, and every gate stands at the centre of its
# own group and drives it directly.
set gate_master [master $::env(RETX_GATE_CELL)]
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [pin_location $iterm] }
    }
    if {![llength $pins]} continue
    $gate swapMaster $gate_master
    set groups [leaf_groups $pins $gate_span $gate_flops]

    lassign [centre [lindex $groups 0]] x y
    place_at $gate $x $y
    lappend leaf_drivers [pin_location [$gate findITerm CLK]]

    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
        set copy_net [new_net "[$gated_net getName]_copy$index"]
        foreach port {CLK ENA SE} {
            [$copy findITerm $port] connect [[$gate findITerm $port] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [centre $group] x y
        place_at $copy $x $y
        lappend leaf_drivers [pin_location [$copy findITerm CLK]]
        incr copies
    }
}
utl::info FLW 1010 "clock gates: [llength $gates] placed at their flops, $copies copies added"

# Ungated flops are grouped as the gated ones, each group behind a buffer in place of a gate, so
# that every flop sits one driver below the trunk.
set flop_master [master $::env(RETX_LEAF_DRIVER)]
set index 0
foreach group [leaf_groups $flops $gate_span $gate_flops] {
    incr index
    set driver [odb::dbInst_create $block $flop_master "core_clk_leaf_driver_$index"]
    set net [new_net "core_clk_leaf_$index"]
    foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$driver findITerm Y] connect $net
    lassign [centre $group] x y
    place_at $driver $x $y
    lappend leaf_drivers [pin_location [$driver findITerm A]]
}
utl::info FLW 1012 "clock tree: [llength $flops] ungated flops behind $index leaf drivers, [llength $leaf_drivers] leaf drivers in all"

# trunk
set ::trunk_master [master $::env(RETX_TRUNK_BUFFER)]
set ::trunk_count 0

# Buffers may not land on a macro, so a point inside one (with a halo) moves to its nearest edge.
set ::macro_boxes {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The SRAM macros stand in one row across the core. In run 015 the trunk's upper buffers stood in
# the narrow channels between them, and global routing took their nets around the row, partly on
# M2 to M4: the level-5 net ran 382 um for a 155 um span. So a trunk buffer from level
# RETX_TRUNK_BAND_LEVEL up that lands in the row's band moves to the nearer long edge of the band,
# where its horizontal wires run over rows of cells and only vertical ones cross the macros. Moving
# the lower levels too made the tree zig-zag across the row (run 016 record).
set ::macro_band {}
if {[llength $::macro_boxes]} {
    # the row: the macro that shares its height span with the most others, and those that do
    set best -1
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set count 0
        foreach other $::macro_boxes {
            if {[lindex $other 1] < $by1 && [lindex $other 3] > $by0} { incr count }
        }
        if {$count > $best} {
            set best $count
            set row $box
        }
    }
    set ::macro_band $row
    foreach box $::macro_boxes {
        lassign $::macro_band x0 y0 x1 y1
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= [lindex $row 1] || $by0 >= [lindex $row 3]} continue
        set ::macro_band [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
            [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    utl::info FLW 1014 "clock trunk: macro row [lmap v $::macro_band { format %.1f [expr {$v / double($dbu)}] }] um"
}

proc off_band {x y} {
    if {![llength $::macro_band]} { return [list $x $y] }
    lassign $::macro_band x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { return [list $x $y] }
    return [list $x [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]]
}

proc off_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    lassign $::core_box x0 y0 x1 y1
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# One trunk buffer driving the given pins, at the given point; returns its input as {iterm x y}.
proc trunk_buffer {pins x y level} {
    set name "clock_trunk_${level}_[incr ::trunk_count]"
    set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    # A net named as an instance breaks SPEF, which writes nodes and pins alike as NAME:INDEX.
    set net [new_net "${name}_net"]
    foreach pin $pins {
        set iterm [lindex $pin 0]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    if {[regexp {^level(\d+)$} $level -> depth] && $depth >= $::env(RETX_TRUNK_BAND_LEVEL)} {
        lassign [off_band $x $y] x y
    } else {
        lassign [off_channels $x $y] x y
    }
    place_at $buffer {*}[off_macros $x $y]
    return [pin_location [$buffer findITerm A]]
}

proc halves {pins} {
    set row_cut [row_halves $pins]
    if {[llength $row_cut]} { return $row_cut }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Method of means and medians: every level cuts its pins into parts of equal count, so that every
# leaf driver sits exactly the same number of buffers below the root. The upper levels cut in two,
# since a buffer in the middle of four quadrants of the die would drive about 400 um of wire, and
# the lower ones in four. A node's buffer stands at the centre of its children's bounding box.
proc build_level {pins branching} {
    if {![llength $branching]} {
        lassign [centre $pins] x y
        return [trunk_buffer $pins $x $y cluster]
    }
    set rest [lrange $branching 1 end]
    set parts [halves $pins]
    if {[lindex $branching 0] == 4} {
        set parts [concat [halves [lindex $parts 0]] [halves [lindex $parts 1]]]
    }
    if {![llength $rest]} {
        set parts [concat {*}[lmap part $parts { cluster_parts $part }]]
    }
    set children [lmap part $parts { build_level $part $rest }]
    set xs [lmap pin $children { lindex $pin 1 }]
    set ys [lmap pin $children { lindex $pin 2 }]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    return [trunk_buffer $children $x $y level[llength $branching]]
}

# channels of the row, and the fabric clock's gates (cts_channels.tcl)
source [file join [file dirname [info script]] cts_channels.tcl]
lappend leaf_drivers {*}[split_across_row $leaf_drivers]
set leaf_drivers [lmap pin $leaf_drivers { channel_mouth $pin }]
split_fabric_gates

# RETX_TRUNK_HALVES levels of two, then levels of four until a cluster holds at most
# RETX_CLUSTER_SIZE leaf drivers
set branching [lrepeat $::env(RETX_TRUNK_HALVES) 2]
set parts [expr {2 ** $::env(RETX_TRUNK_HALVES)}]
while {[llength $leaf_drivers] > $parts * $::env(RETX_CLUSTER_SIZE)} {
    lappend branching 4
    set parts [expr {$parts * 4}]
}
set top [build_level $leaf_drivers $branching]

# The SDC drives the clock port with a BUFx4, which took 77 ps over 120 um of wire to a first buffer
# at the centre of the sinks. So the root buffer stands right under the pin.
set port [$block findBTerm core_clk]
set pin_box [$port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[lindex $::core_box 3] - [$::trunk_master getHeight]}]
trunk_buffer [list $top] $root_x $root_y root
set root [$block findInst "clock_trunk_root_$::trunk_count"]
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} { $iterm disconnect }
}
[$root findITerm A] connect $root_net
utl::info FLW 1013 "clock trunk: $::trunk_count buffers, [expr {[llength $branching] + 2}] levels above the leaf drivers (branching $branching)"

# The tree builder then builds only the fabric clock, up to its gates and ungated flops. Each gate
# drives its own flops, as on the core clock (split_fabric_gates).
set fabric_root [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $fabric_root]]

# The tree builder puts a fabric-clock buffer at the centre of its sinks, which can fall on a macro
# of the row, too far from any site for the legalizer (DPL-0036 on clkbuf_1_1__f_hclk, 29 um inside
# the row, in run 036). The stage script has no hook between the tree and its legalization, so
# detailed_placement is wrapped for this session and first moves such a buffer to the nearer long
# edge of the row, as a trunk buffer is moved.
proc fabric_tree_off_row {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {![string match clknet_*hclk [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst getPlacementStatus] ne "PLACED" || ![string match BUF* [$master getName]]} continue
            lassign [$inst getLocation] x y
            set centre_x [expr {$x + [$master getWidth] / 2}]
            set centre_y [expr {$y + [$master getHeight] / 2}]
            if {![in_row $centre_x $centre_y]} continue
            set edge [nearer_edge $centre_y]
            set new_y [expr {$edge == [lindex $::macro_band 1] ? $edge - [$master getHeight] : $edge}]
            $inst setLocation $x $new_y
            incr moved
        }
    }
    utl::info FLW 1019 "fabric clock tree: $moved buffers moved off the macro row"
}

if {[info procs ::retx_cts_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::retx_cts_stock_detailed_placement
    proc ::detailed_placement {args} {
        fabric_tree_off_row
        ::retx_cts_stock_detailed_placement {*}$args
    }
}

# The tree builder adds cells only to the fabric clock, in the north band, so the core tree's new
# cells join their pair or leave the bank row here, before the stage's first legalization. Note that
# a trunk buffer whose cut mixes a channel with cells beside the row has to leave the row, and its
# net then crosses the row (up to 125 um on run 022's placement).
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}

global_connect
