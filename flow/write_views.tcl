# Hand-off views of the routed block: the abstract, the SDC of one mode, or the Liberty view of one corner
set results $::env(RETX_RESULTS)
set views $::env(RETX_VIEWS)
set view $::env(RETX_VIEW)

# one corner's libraries; the abstract and SDC sessions time at the slow one
set flavour [dict get {abstract SS func SS shift SS slow SS typical TT fast FF} $view]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_LVT_${flavour}_nldm_2*.lib* $lib_dir/asap7sc7p5t_${group}_SLVT_${flavour}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# write_timing_model counts a port's driving cell into every arc, so the views are timed without one.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set mode [expr {$view eq "shift" ? "shift" : "func"}]
source constraints/$mode.sdc

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/retx_slice.lef
} elseif {$view in {func shift}} {
    write_sdc -no_timestamp $views/retx_slice_$mode.sdc
} else {
    # The port budgets already count from the clock arrival, so the source latency stays out of the model.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name retx_slice_$view -cell_name retx_slice $views/retx_slice_$view.lib
}
