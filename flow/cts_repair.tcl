# After the tree: enable nets, port budgets against the built tree, repair at both corners
set block [ord::get_db_block]

# The SRAM clock pins hang on leaf drivers of the trunk since the set-up; none may have been lost.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] eq "NULL"} {
        utl::error FLW 1003 "clock tree: SRAM [$inst getName] has no clock net"
    }
}

estimate_parasitics -placement

# The SDC counts port budgets from the mean register arrival, which needs the built tree.
set ::clock_tree_built 1
source $::env(RETX_FLOW_SDC)

# The gate copies load each enable net with up to 70 more gates, which the placement's repair never saw.
repair_design
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}
detailed_placement
estimate_parasitics -placement

# tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with both corners loaded
if {$::env(RETX_CTS_SETUP_REPAIR)} {
    repair_timing -setup -skip_gate_cloning -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
# Hold is repaired even where setup fails as well, because a setup miss is for the RTL to close.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after repair
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
