# Core-clock insertion delay, skew and clock-pin slew at one corner and mode
set corner $::env(RETX_CORNER)
set mode $::env(RETX_MODE)
set odb $::env(RETX_ODB)
set spef $::env(RETX_SPEF)

# Note any clock-path slew limit that the SDC sets, then pass the command on.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} { set ::clock_slew_limit $word }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
    puts "clock_tree $corner $mode cannot run: $message"
    exit 1
}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the shift mode is measured with
# scan_en free. No other cell on the clock paths sees scan_en, so the arcs timed are those of the mode.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# sinks: register clock pins and SRAM clock pins on core_clk
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -of_objects $macro -filter "name == clk"]
    dict set sinks [get_full_name $pin] $pin
}
set macro_count [llength [get_cells -filter "ref_name =~ fakeram*" *]]
set sinks [dict values $sinks]
set latest ""
set earliest ""
set unclocked {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
}
if {$latest eq ""} {
    puts "clock_tree $corner $mode cannot run: no core_clk sink has a clock arrival"
    exit 1
}

# every pin of both trees: drivers and loads of each net from the clock ports through buffers, inverters and gates
set block [ord::get_db_block]
set nets {}
foreach port {core_clk hclk} {
    lappend nets [[$block findBTerm $port] getNet]
}
set tree_pins {}
set visited {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        lappend tree_pins [$iterm getName]
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set output ""
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set output [$inst findITerm Y]
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
}

# A SPEF whose nodes the reader cannot place (a net named as an instance, for one) leaves the tree's
# wires out with only a warning, and the tree then reads fast. Every tree driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated [string map {\\ {}} $name] 1 }
}
set missing {}
foreach name $tree_pins {
    if {[dict exists $unannotated [string map {\\ {}} $name]]} { lappend missing $name }
}
if {[llength $missing]} {
    puts "clock_tree $corner $mode cannot run: [llength $missing] tree drivers without full parasitics, [lrange $missing 0 2]"
    exit 1
}

set worst_slew 0.0
set worst_slew_pin ""
foreach name $tree_pins {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "clock_tree $corner $mode cannot run: no slew at $name"
        exit 1
    }
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin $name }
}

# one result line for the driver, details after it
puts [format "clock_tree %s %s sinks %d insertion %.1f skew %.1f slew %.1f slew_limit %s unclocked %d tree_pins %d" \
    $corner $mode [llength $sinks] $latest [expr {$latest - $earliest}] $worst_slew \
    [expr {$clock_slew_limit eq "" ? "none" : $clock_slew_limit}] [llength $unclocked] [llength $tree_pins]]
puts "  $macro_count of the sinks are SRAM clock pins; latest $latest_pin, earliest $earliest_pin, worst slew at $worst_slew_pin"
if {[llength $unclocked]} {
    puts "  no clock arrival at [lrange $unclocked 0 4]"
}
exit 0
