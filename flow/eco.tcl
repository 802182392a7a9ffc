# ECO on the routed database: the last slew, capacitance and hold misses, and any scan output
# without a port buffer, mended on extracted parasitics, then routed again where they changed.
# Run by ORFS's run target in the results folder of the routed stage (flow.mk, target eco):
# it reads 5_3_fillcell.odb and writes 5_route.odb and 5_route.sdc in place of ORFS's copy step.
#
# One round: fillers out, extraction, incremental global routing opened, the edits, legalization
# of new and resized cells only, incremental global routing closed (new guides for the touched
# nets), every wire destroyed, detailed routing from the guides, fillers back, supply pins
# connected. The detailed router, started in a new session, does not carry on a route: with only
# the touched nets' wires destroyed (run 032), its first iteration routed every net again over the
# wires kept and counted 3,328,430 violations at 30% of the die, against 26,226 at that point of
# run 027's route from global routing. So every wire goes, the guides stay, and the round costs a
# detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_report {when} {
    puts "FLW eco $when: setup [format %.1f [sta::worst_slack -max]] ps,\
        TNS [format %.1f [sta::total_negative_slack -max]] ps,\
        hold [format %.1f [sta::worst_slack -min]] ps,\
        [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
        [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# instance name -> master and location, and net name -> pin count, to find what the edits touched
proc eco_snapshot {block} {
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
    return [list $insts $nets]
}

# Fillers out first: new cells need their sites. They go back after detailed routing.
remove_fillers

# Extraction of the route as it stands, at both corners, as final_timing.tcl reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Port budgets against the routed tree, as sign-off counts them
set ::clock_tree_built 1
source $::env(RETX_FLOW_SDC)
eco_report before

lassign [eco_snapshot $block] before_insts before_nets
global_route -start_incremental

# Scan outputs: a port buffer on any scan_out still on a flop's output net
source $::env(RETX_SCAN_OUT_BUFFERS_TCL)

# Slew, capacitance and fanout; then setup (RETX_ECO_SETUP = 1) and hold. Pin swapping and
# buffer removal are left out, since they change a net's pins without a new or resized cell,
# which the wire clean-up below would miss.
#
# A net that an edit creates has no extracted parasitics, and the resizer times it on wire-load
# models (EST-0027), that is with almost no wire. Run 032 showed the cost: repair_design chose
# the weakest buffer, HB1xp67, for 146 wire repeaters, which after routing drove up to 49.4 fF at
# 967 ps of slew, and setup fell from -257.2 to -660.5 ps. Mixing the extraction with global-route
# estimates for the new nets is refused by the estimator (EST-0104, inconsistent parasitics
# state). So the HB delay cells are barred from slew repair, and setup repair only resizes and
# swaps threshold voltage: a resized cell keeps its nets and their extracted wiring; it inserts
# no buffer. The slew repair sizes a repeater on its own Steiner estimate of the wire, which the
# route exceeds: in run 034 a BUFx2 repeater that it chose drove 38.8 fF at 373 ps of slew on the
# worst path (-274.7 ps routed). The two weakest buffers are barred from that repair as well.
set delay_cells [get_lib_cells HB*]
set weak_buffers [get_lib_cells {BUFx2_* BUFx3_*}]
set_dont_use $delay_cells
set_dont_use $weak_buffers
repair_design -verbose
unset_dont_use $weak_buffers
eco_report "after repair_design"
if {$::env(RETX_ECO_SETUP)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -skip_buffering -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
    eco_report "after setup repair"
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -skip_pin_swap -skip_buffer_removal -verbose
eco_report "after hold repair"

# New and resized cells are legalized; every other cell is held where it is.
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM COVER}} continue
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Nets on a new, resized or moved cell, or whose pin count changed, are counted; global routing
# reroutes the nets that the edits touched.
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_insts $name]} {
        incr new_cells
    } elseif {[dict get $before_insts $name] ne $now} {
        incr changed_cells
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] != $pins} {
        dict set touched $name $net
    }
}
utl::info FLW 1101 "eco: $new_cells new and $changed_cells resized or moved cells,\
    [dict size $touched] nets touched"
global_connect
global_route -end_incremental
# the edited, legalized database before its wires go, kept as this stage's checkpoint
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# every wire destroyed (see the head of this file); the guides stay
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 1103 "eco: $destroyed wires destroyed"

# Detailed routing with the stage's own settings, iterations 0 to RETX_ECO_ROUTE_ITERATIONS
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(RETX_ECO_ROUTE_ITERATIONS) -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    OR_SEED -or_seed OR_K -or_k} {
    if {[env_var_exists_and_non_empty $var]} {
        lappend route_args $flag $::env($var)
    }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 1102 "eco: nets left without a route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final report extracts the new route.
report_design_area
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
