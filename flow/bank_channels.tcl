# Bank channels: regions for each pair's own logic, and the cells that the repair adds in the bank row
set block [ord::get_db_block]
if {!([string is double -strict $::env(RETX_CHANNEL_DENSITY)] && $::env(RETX_CHANNEL_DENSITY) >= 0 && $::env(RETX_CHANNEL_DENSITY) <= 1)} {
    utl::error FLW 929 "bank channels: RETX_CHANNEL_DENSITY must lie in \[0, 1\], not '$::env(RETX_CHANNEL_DENSITY)'"
}

proc sequential {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} [[$inst getMaster] getName]]
}

# A cell serves the pair when every load of its outputs is one of the pair's SRAMs or cells.
proc feeds_only {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {![dict exists $members [[$load getInst] getId]]} { return 0 }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}

# After global placement each channel's hard blockage (macro_place.tcl) gives way to an exclusive
# region. Its members are the pair's read registers, read gates and read flags, found by name, and
# the logic in front of the SRAM inputs and the read gates as far as it serves this pair alone.
for {set pair 0} {$pair < 4} {incr pair} {
    set even [dict get $banks [expr {2 * $pair}]]
    set odd [dict get $banks [expr {2 * $pair + 1}]]
    set left [[$even getBBox] xMax]
    set bottom [[$even getBBox] yMin]
    set right [[$odd getBBox] xMin]
    set top [[$even getBBox] yMax]
    set blockage NULL
    foreach candidate [$block getBlockages] {
        set box [$candidate getBBox]
        if {![$candidate isSoft] && [$box xMin] == $left && [$box yMin] == $bottom && [$box xMax] == $right && [$box yMax] == $top} {
            set blockage $candidate
        }
    }
    if {$blockage eq "NULL"} continue
    odb::dbBlockage_destroy $blockage

    set pair_banks [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set members [dict create [$even getId] $even [$odd getId] $odd]
    set named 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_record_banks\.(?:g_bank\[([0-7])\]\.|read_issued\[([0-7])\])} $name -> first second]
            && [lsearch $pair_banks "$first$second"] >= 0 && ![[$inst getMaster] isBlock]} {
            dict set members [$inst getId] $inst
            incr named
        }
    }
    if {$named == 0} {
        utl::error FLW 926 "bank channel $pair: no read registers of banks $pair_banks found by name"
    }

    # clock, reset and scan enable nets are far larger than a pair and are skipped unread
    set pair_pins [expr {[llength [$even getITerms]] + [llength [$odd getITerms]]}]
    set fanout [dict create]
    set traced 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {![dict exists $fanout [$net getId]]} {
                    dict set fanout [$net getId] [llength [$net getITerms]]
                }
                if {[dict get $fanout [$net getId]] > $pair_pins} continue
                foreach candidate [$net getITerms] {
                    if {![$candidate isOutputSignal]} continue
                    set driver [$candidate getInst]
                    if {[dict exists $members [$driver getId]] || [[$driver getMaster] isBlock] || [sequential $driver]} continue
                    if {![feeds_only $driver $members]} continue
                    dict set members [$driver getId] $driver
                    incr traced
                    set grown 1
                }
            }
        }
    }

    set region [odb::dbRegion_create $block bank_channel_$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region bank_channel_$pair]

    # Global placement left the members outside the channel. One that connects to an SRAM pin goes to
    # the middle of the channel, level with that pin. The others go to the end nearer to where global
    # placement put them, or with RETX_CHANNEL_DENSITY above 0 enter from that end and are stacked
    # into the channel at that density, in the order of their distance from the row, below the mouth
    # that the soft blockage keeps clear (macro_place.tcl). Legalization spreads them across. Sent to
    # the nearer end, they filled the top 5 um of the outer channels to 54% and 61% of their area in
    # run 027, against 5% to 20% further down (config.mk gives the routing result of both).
    set middle [expr {($left + $right) / 2}]
    set width [expr {$right - $left}]
    set mouth_top 0
    set mouth_bottom 0
    foreach candidate [$block getBlockages] {
        set box [$candidate getBBox]
        if {![$candidate isSoft] || [$box xMin] != $left || [$box xMax] != $right} continue
        if {[$box yMax] == $top} { set mouth_top [$box getDY] }
        if {[$box yMin] == $bottom} { set mouth_bottom [$box getDY] }
    }
    set area 0.0
    set north {}
    set south {}
    set outside 0
    foreach inst [dict values $members] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set level {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {![dict exists $fanout [$net getId]]} {
                dict set fanout [$net getId] [llength [$net getITerms]]
            }
            if {[dict get $fanout [$net getId]] > $pair_pins} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $even || [$other getInst] eq $odd} {
                    lassign [$other getAvgXY] found pin_x pin_y
                    if {$found} { set level $pin_y }
                }
            }
        }
        # With RETX_CHANNEL_OUTSIDE = 1 a member without an SRAM pin stays where global placement
        # put it, outside the channel, and only the cells at the SRAM pins are grouped.
        if {$level eq {} && $::env(RETX_CHANNEL_OUTSIDE)} {
            incr outside
            continue
        }
        $group addInst $inst
        set area [expr {$area + [$box getDX] * [$box getDY]}]
        if {$level ne {}} {
            $inst setLocation [expr {$middle - [$box getDX] / 2}] [expr {min(max($level, $bottom), $top - [$box getDY])}]
        } elseif {$::env(RETX_CHANNEL_DENSITY) == 0} {
            $inst setLocation [expr {$middle - [$box getDX] / 2}] [expr {min(max([$box yMin], $bottom), $top - [$box getDY])}]
        } elseif {[$box yMin] + [$box yMax] >= $top + $bottom} {
            lappend north [list $inst [expr {[$box yMin] - $top}]]
        } else {
            lappend south [list $inst [expr {$bottom - [$box yMax]}]]
        }
    }
    foreach {side ends} [list $north [list [expr {$top - $mouth_top}] -1] $south [list [expr {$bottom + $mouth_bottom}] 1]] {
        lassign $ends start direction
        set stacked 0.0
        foreach entry [lsort -real -index 1 $side] {
            set inst [lindex $entry 0]
            set box [$inst getBBox]
            set depth [expr {int($stacked / ($::env(RETX_CHANNEL_DENSITY) * $width))}]
            set y [expr {$direction < 0 ? $start - $depth - [$box getDY] : $start + $depth}]
            $inst setLocation [expr {$middle - [$box getDX] / 2}] [expr {min(max($y, $bottom), $top - [$box getDY])}]
            set stacked [expr {$stacked + [$box getDX] * [$box getDY]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 927 [format "bank channel %d: banks %d and %d, %d cells by name and %d in front of them, %d left outside, %.1f um2 in %.1f um2" \
        $pair {*}$pair_banks $named $traced $outside [expr {$area / $dbu / $dbu}] [expr {($right - $left) * ($top - $bottom) / double($dbu * $dbu)}]]
}

# Before each legalization: the legalizer may not put an ungrouped cell in a channel, and it finds no
# site within its search for a cell that the repair dropped over the middle of the SRAMs (DPL-0036).
# So a new cell in the row joins the pair when it serves that pair alone, and any other cell is
# taken out of the row. The tree stage adds SRAM clock drivers, gate copies, trunk and hold buffers
# that are treated the same way.

# channel regions, the pair that owns each cell and SRAM, and the span of each pair's two SRAMs
set pairs {}
set owner [dict create]
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match bank_channel_* [$group getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] { dict set owner [$inst getId] $group }
    set left [$box xMin]
    set right [$box xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {([$macro xMax] == [$box xMin] || [$macro xMin] == [$box xMax]) && [$macro yMin] == [$box yMin]} {
            dict set owner [$inst getId] $group
            set left [expr {min($left, [$macro xMin])}]
            set right [expr {max($right, [$macro xMax])}]
        }
    }
    lappend pairs [list $group $left [$box yMin] $right [$box yMax]]
}

# ungrouped cells whose centre lies over a pair's SRAMs or in its channel
set strays {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pair $pairs {
        lassign $pair group left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            lappend strays [list $inst $pair]
            break
        }
    }
}

# join: every load of the cell belongs to the same pair, repeated for chains of new cells
set joined 0
set grown 1
while {$grown} {
    set grown 0
    set left_over {}
    foreach stray $strays {
        lassign $stray inst pair
        set group [lindex $pair 0]
        set loads 0
        set own 1
        foreach iterm [$inst getITerms] {
            if {!$own || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]] > 0} { set own 0 }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                set load_id [[$load getInst] getId]
                if {![dict exists $owner $load_id] || [dict get $owner $load_id] ne $group} { set own 0 }
                incr loads
            }
        }
        if {$own && $loads > 0} {
            $group addInst $inst
            dict set owner [$inst getId] $group
            incr joined
            set grown 1
        } else {
            lappend left_over $stray
        }
    }
    set strays $left_over
}

# The rest go to the nearest place outside the bank row: above or below it, or past the end of the
# row where that is nearer, as it is for much of the outer channels. The pairs abut, so the row is one
# span, and the macros' halos are kept clear.
set row_halo 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach pair $pairs {
        lassign $pair group left bottom right top
        if {[$box xMin] < $left && [$box yMin] < $bottom && [$box xMax] > $left && [$box yMax] > $top} {
            set row_halo [expr {max($row_halo, $bottom - [$box yMin])}]
        }
    }
}
set spans {}
foreach pair [lsort -integer -index 1 $pairs] {
    lassign $pair group left bottom right top
    if {[llength $spans] && $left - [lindex $spans end 1] <= 2 * $row_halo} {
        lset spans end 1 [expr {max($right, [lindex $spans end 1])}]
    } else {
        lappend spans [list $left $right]
    }
}
foreach stray $strays {
    lassign $stray inst pair
    lassign $pair group left bottom right top
    set box [$inst getBBox]
    foreach span $spans {
        if {[$box xMin] >= [lindex $span 0] && [$box xMin] < [lindex $span 1]} { lassign $span left right }
    }
    set moves [list \
        [list [expr {$top + $row_halo - [$box yMin]}] [$box xMin] [expr {$top + $row_halo}]] \
        [list [expr {[$box yMax] - $bottom + $row_halo}] [$box xMin] [expr {$bottom - $row_halo - [$box getDY]}]] \
        [list [expr {[$box xMax] - $left + $row_halo}] [expr {$left - $row_halo - [$box getDX]}] [$box yMin]] \
        [list [expr {$right + $row_halo - [$box xMin]}] [expr {$right + $row_halo}] [$box yMin]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    $inst setLocation $x $y
}
utl::info FLW 928 "bank row: $joined new cells joined their pair, [llength $strays] moved out of the row"
