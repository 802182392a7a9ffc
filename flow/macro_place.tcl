# SRAM placement from the instance names: bank row in facing pairs, ACK buffer and connection state east, rebuild queue west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macros by role
set roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_record_banks\.g_bank\[([0-7])\]\.u_sram\.u_macro$} $name -> bank]} {
        dict set roles bank$bank $inst
    } elseif {$name eq "u_ack_buffer.u_sram.u_macro"} {
        dict set roles ack $inst
    } elseif {$name eq "u_rtt_estimator.u_sram.u_macro"} {
        dict set roles state $inst
    } elseif {$name eq "u_renumberer.u_queue_even.u_macro"} {
        dict set roles queue_even $inst
    } elseif {$name eq "u_renumberer.u_queue_odd.u_macro"} {
        dict set roles queue_odd $inst
    } else {
        utl::error FLW 920 "macro placement: no place planned for $name"
    }
}
foreach role {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 ack state queue_even queue_odd} {
    if {![dict exists $roles $role]} {
        utl::error FLW 921 "macro placement: no instance for $role"
    }
}

# core rows and the placement grid
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set site_width 0.054
set row_height 0.270

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# Positions go onto the site and row grid, up or down as the caller needs, so that abutting macros never overlap.
proc on_grid {value origin step direction} {
    set steps [expr {($value - $origin) / $step - ($direction eq "ceil" ? 1e-6 : -1e-6)}]
    return [expr {$origin + $step * [tcl::mathfunc::$direction $steps]}]
}

# The SRAM pins lie on M4 at a 0.288 um pitch, and the router reaches a pin only through its centre.
# A macro's y therefore steps by rows until its first M4 pin centre sits on an M4 track, which
# repeats every 2.16 um (eight rows). A quarter-pitch offset left 52 nets unroutable (DRT-0255).
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

proc pin_offset {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    utl::error FLW 924 "macro placement: [$inst getName] has no pin on M4"
}

proc on_track {inst y direction} {
    global m4_origin m4_pitch row_height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set row [expr {round($row_height * $dbu)}]
    set position [expr {round($y * $dbu)}]
    set step [expr {$direction eq "ceil" ? $row : -$row}]
    for {set tries 0} {$tries < 8} {incr tries} {
        if {($position + [pin_offset $inst] - $m4_origin) % $m4_pitch == 0} {
            return [expr {$position / double($dbu)}]
        }
        incr position $step
    }
    utl::error FLW 925 "macro placement: no row puts the M4 pins of [$inst getName] on tracks"
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Connection state sits in the south-east corner with its pins facing west.
set state [dict get $roles state]
set ack [dict get $roles ack]
set state_x [on_grid [expr {$core_right - [width_of $state]}] $core_left $site_width floor]
set state_y [on_track $state $core_bottom ceil]
place_sram $state $state_x $state_y R0

# The bank row and the ACK buffer share one line across the middle. Where that would leave a strip
# under 14 um above the corner SRAM, too thin for tapped rows, the row rests on the SRAM instead.
set bank_height [height_of [dict get $roles bank0]]
set state_top [expr {$state_y + [height_of $state]}]
set row_y [on_grid [expr {($core_bottom + $core_top - $bank_height) / 2.0}] $core_bottom $row_height floor]
if {$row_y - $state_top < 14.0} {
    set row_y [on_grid $state_top $core_bottom $row_height ceil]
}
set row_y [on_track [dict get $roles bank0] $row_y ceil]
set ack_x [on_grid [expr {$core_right - [width_of $ack]}] $core_left $site_width floor]
place_sram $ack $ack_x $row_y R0

# Even banks are mirrored so that each pair's pins face across the shared channel. The row is
# centred between the rebuild queue on the west edge and the ACK buffer.
set bank_channel 15.12
set bank_width [width_of [dict get $roles bank0]]
set queue_width [width_of [dict get $roles queue_odd]]
set row_width [expr {8 * $bank_width + 4 * $bank_channel}]
set span_left [expr {$core_left + $queue_width}]
set row_left [on_grid [expr {($span_left + $ack_x - $row_width) / 2.0}] $core_left $site_width floor]
set x $row_left
for {set bank 0} {$bank < 8} {incr bank} {
    set inst [dict get $roles bank$bank]
    if {$bank % 2 == 0} {
        place_sram $inst $x $row_y MY
        set x [on_grid [expr {$x + $bank_width + $bank_channel}] $core_left $site_width ceil]
    } else {
        place_sram $inst $x $row_y R0
        set x [on_grid [expr {$x + $bank_width}] $core_left $site_width ceil]
    }
}
set east_channel [expr {$ack_x - $x}]

# Rebuild queue: both halves stacked on the west edge beside the bank row, pins facing east.
set queue_height [height_of [dict get $roles queue_odd]]
set queue_odd [dict get $roles queue_odd]
place_sram $queue_odd $core_left [on_track $queue_odd $row_y ceil] MY
set queue_even [dict get $roles queue_even]
place_sram $queue_even $core_left [on_track $queue_even [on_grid [expr {$row_y + $queue_height}] $core_bottom $row_height ceil] ceil] MY
set west_channel [expr {$row_left - $span_left}]
if {min($west_channel, $east_channel) < 14.0} {
    utl::error FLW 922 [format "macro placement: channels of %.1f and %.1f um beside the bank row are too narrow for tapped rows" $west_channel $east_channel]
}
utl::info FLW 923 [format "macro placement: bank row %.1f to %.1f um at y %.1f, west channel %.1f um, east channel %.1f um" \
    $row_left [expr {$row_left + $row_width}] $row_y $west_channel $east_channel]

# halos: a hard placement blockage around every macro
set halo 1.0
foreach inst [dict values $roles] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin] - int($halo * $dbu)}] \
        [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}]
}

# Soft blockages at the mouths of the bank and ACK channels keep the placer from piling logic
# there, so that the buses from the north and south bands can get in.
set mouth 5.0
set row_top [expr {$row_y + [height_of [dict get $roles bank0]]}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set even_box [[dict get $roles bank[expr {2 * $pair}]] getBBox]
    set odd_box [[dict get $roles bank[expr {2 * $pair + 1}]] getBBox]
    lappend channels [list [um [$even_box xMax]] [um [$odd_box xMin]]]
}
lappend channels [list [um [[[dict get $roles bank7] getBBox] xMax]] [um [[$ack getBBox] xMin]]]
foreach channel $channels {
    lassign $channel left right
    foreach {bottom top} [list $row_y [expr {$row_y + $mouth}] [expr {$row_top - $mouth}] $row_top] {
        set blockage [odb::dbBlockage_create $block [expr {int($left * $dbu)}] [expr {int($bottom * $dbu)}] \
            [expr {int($right * $dbu)}] [expr {int($top * $dbu)}]]
        $blockage setSoft
    }
}

# Bank channels: each facing pair's channel is kept for that pair's own read and write logic.
# Anything else placed there, through logic or a repair buffer, can only leave the row over four
# SRAMs on M5 to M7, since M1 to M4 are blocked over the macros and M6 carries the straps, and such
# nets routed up to 3.4 times their Steiner length in run 017. Global placement keeps out of the
# channels entirely, under a hard blockage, and afterwards bank_channels.tcl turns each into an
# exclusive region holding the pair's logic. With the regions in place during global placement,
# its timing-driven passes ran at the first iteration, because the overflow that it compares is
# averaged over the regions, and the placement came out 24% longer.
for {set pair 0} {$pair < 4 && $::env(RETX_BANK_CHANNELS)} {incr pair} {
    set even_box [[dict get $roles bank[expr {2 * $pair}]] getBBox]
    set odd_box [[dict get $roles bank[expr {2 * $pair + 1}]] getBBox]
    odb::dbBlockage_create $block [$even_box xMax] [$even_box yMin] [$odd_box xMin] [$even_box yMax]
}
