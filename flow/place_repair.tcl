# Setup repair on placement parasitics, after detailed placement
# Gate cloning is left out. On the run-006 placement a repair with it was stopped after 43 minutes
# without reporting a pass, and the same repair without it finished in 26 minutes.
source $::env(RETX_LEAF_BUDGET_TCL)
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
log_cmd repair_timing -setup -skip_gate_cloning -repair_tns $::env(TNS_END_PERCENT)

# legalize the resized cells
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}
detailed_placement
optimize_mirroring
utl::info FLW 1020 "Placement violations after repair [check_placement -verbose]."
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
