# Trunk geometry around the channels of the SRAM row, and clock-gate copies on the fabric clock

# No trunk buffer stands in a channel of the SRAM row or over one of its macros, and the trunk
# reaches a leaf driver in a channel at the channel's mouth, so that inside the row clock wires
# only run straight down a channel. Over the row M6 is the only horizontal clock layer and also
# carries the straps: in run 019 the trunk nets that ran sideways in the row were routed round its
# south end, 155 um for 62 um of span on one cluster net, and took 73 ps at SS against 12 ps
# estimated.

# narrow channels of the row: gaps between its macros below RETX_CHANNEL_WIDTH um
set ::row_channels {}
set ::row_boxes {}
if {[llength $::macro_band]} {
    lassign $::macro_band band_x0 band_y0 band_x1 band_y1
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $band_y0 && $by1 <= $band_y1} { lappend ::row_boxes $box }
    }
    set ::row_boxes [lsort -integer -index 0 $::row_boxes]
    set channel_limit [expr {$::env(RETX_CHANNEL_WIDTH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set previous ""
    foreach box $::row_boxes {
        set gap [expr {$previous eq "" ? -1 : [lindex $box 0] - $previous}]
        if {$gap > 0 && $gap < $channel_limit} {
            lappend ::row_channels [list $previous [lindex $box 0]]
        }
        set previous [expr {max([lindex $box 2], $previous eq "" ? 0 : $previous)}]
    }
    utl::info FLW 1015 "clock trunk: [llength $::row_channels] channels in the macro row"
}

# 1 when the point lies inside the row over a macro or in a narrow channel, 0 in the open gaps
proc in_row {x y} {
    if {![llength $::macro_band]} { return 0 }
    lassign $::macro_band x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { return 0 }
    foreach channel $::row_channels {
        if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} { return 1 }
    }
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 1 }
    }
    return 0
}

proc nearer_edge {y} {
    lassign $::macro_band x0 y0 x1 y1
    return [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
}

# A trunk buffer that lands in the row moves to the nearer long edge of the row.
proc off_channels {x y} {
    if {![in_row $x $y]} { return [list $x $y] }
    return [list $x [nearer_edge $y]]
}

# For the trunk's cuts and buffer positions, a leaf driver in the row counts at its channel's mouth.
proc channel_mouth {pin} {
    lassign $pin iterm x y
    if {![in_row $x $y]} { return $pin }
    return [list $iterm $x [nearer_edge $y]]
}

# Gap of the row that holds a point beside its macros: the index of the first row macro to its
# right, or -1 above and below them
proc row_gap {x y} {
    if {![llength $::row_boxes]} { return -1 }
    set halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    # the span that most row macros share (the rebuild-queue pair stands one above the other)
    set middle [expr {[llength $::row_boxes] / 2}]
    set y0 [expr {[lindex [lsort -integer [lmap box $::row_boxes { lindex $box 1 }]] $middle] + $halo}]
    set y1 [expr {[lindex [lsort -integer [lmap box $::row_boxes { lindex $box 3 }]] $middle] - $halo}]
    if {$y <= $y0 || $y >= $y1} { return -1 }
    set index 0
    foreach box $::row_boxes {
        if {$x < [lindex $box 2] - $halo} { return $index }
        incr index
    }
    return $index
}

# Gate copies group flops by distance alone, so a group can hold flops on both sides of a row
# macro. A leaf driver keeps the loads in its own gap of the row, and a copy of it takes those of
# each other gap. One such leaf net on run 019's placement crossed bank 7 to reach
# u_range_walker.held_eliciting[4], which then had 67 ps of clock slew at TT after global routing.
# Returns the inputs of the copies, as {iterm x y}.
proc split_across_row {leaf_drivers} {
    set block [ord::get_db_block]
    set added {}
    foreach pin $leaf_drivers {
        set driver [[lindex $pin 0] getInst]
        set master [$driver getMaster]
        set gate [string match ICG* [$master getName]]
        set net [[$driver findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
        set gaps {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [pin_location $load] iterm x y
            set gap [row_gap $x $y]
            if {$gap >= 0} { dict lappend gaps $gap [list $iterm $x $y] }
        }
        if {[dict size $gaps] < 2} continue
        lassign [pin_location [lindex $pin 0]] iterm x y
        set own [row_gap $x $y]
        set index 0
        dict for {gap loads} $gaps {
            if {$gap == $own} continue
            incr index
            set copy [odb::dbInst_create $block $master "[$driver getName]_side$index"]
            set copy_net [new_net "[$net getName]_side$index"]
            if {$gate} {
                foreach port {ENA SE} {
                    [$copy findITerm $port] connect [[$driver findITerm $port] getNet]
                }
            }
            [$copy findITerm [expr {$gate ? "GCLK" : "Y"}]] connect $copy_net
            foreach load $loads {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $copy_net
            }
            place_at $copy {*}[centre $loads]
            lappend added [pin_location [$copy findITerm [expr {$gate ? "CLK" : "A"}]]]
        }
    }
    utl::info FLW 1017 "clock tree: [llength $added] leaf driver copies for loads across a row macro"
    return $added
}

# A set with leaf drivers on both sides of the row is cut along the row's middle line, so that
# every later part stays on one side and reaches its channel mouths from there. Cut at the median,
# nodes landed on alternate edges of the row and one path crossed it three times (387 ps at SS
# estimated, against 350 ps before the channel rule).
proc row_halves {pins} {
    if {![llength $::macro_band]} { return {} }
    lassign $::macro_band x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set north {}
    set south {}
    foreach pin $pins {
        if {[lindex $pin 2] > $middle} { lappend north $pin } else { lappend south $pin }
    }
    if {![llength $north] || ![llength $south]} { return {} }
    return [list $south $north]
}

# The cut along the row gives both sides the same number of clusters, though the north side of
# run 019's placement holds 2,399 of the 4,020 leaf drivers. A part above RETX_CLUSTER_SIZE is
# therefore split between two cluster buffers. Unsplit, a north cluster net of 19 gates took 28 ps
# at SS after global routing.
proc cluster_parts {pins} {
    if {[llength $pins] <= $::env(RETX_CLUSTER_SIZE)} { return [list $pins] }
    return [halves $pins]
}

# Gates of the fabric clock get copies at their flops, as the core clock's gates do in
# cts_setup.tcl. The 16 address registers stand at their pins along the north edge, and the tree
# builder gave them two leaf nets of 8, one over 166 um: u_ahb_registers.address[5] had 200 ps of
# clock slew at SS after routing.
proc split_fabric_gates {} {
    set block [ord::get_db_block]
    set fabric_net [[$block findBTerm hclk] getNet]
    set span [expr {round($::env(RETX_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
    set gate_master [master $::env(RETX_GATE_CELL)]
    set copies 0
    set gates 0
    foreach iterm [$fabric_net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        set pins {}
        foreach load [$gated_net getITerms] {
            if {[$load isInputSignal]} { lappend pins [pin_location $load] }
        }
        if {![llength $pins]} continue
        incr gates
        $gate swapMaster $gate_master
        set groups [split_group $pins $span $::env(RETX_GATE_FLOPS)]
        place_at $gate {*}[centre [lindex $groups 0]]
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
                set load [lindex $pin 0]
                $load disconnect
                $load connect $copy_net
            }
            place_at $copy {*}[centre $group]
            incr copies
        }
    }
    utl::info FLW 1016 "fabric clock gates: $gates placed at their flops, $copies copies added"
}
