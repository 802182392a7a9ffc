# Global-route layers and capacity adjustments
# Clocks route where the tree was estimated.
set_routing_layers -signal M2-M7 -clock M5-M7

# Over the bank row only M5 to M7 are open, so every horizontal net across it shares M6 with the
# straps. With reductions of 0.25 and more the overflow there outlasted ten rerouting rounds, and
# these cleared it in eleven. M2 keeps half its tracks for pin access, since end-of-line keep-outs
# on M2 were most of the violations left after detailed routing in run 015 (at 0.30 there).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# With the bank channels, every legalization of the global-route stage first joins each new cell in
# the bank row to its pair or takes it out of the row (bank_channels.tcl), as the tree stage does:
# without that, buffers that the repair after global routing put in a channel found no site
# (DPL-0036, 9 cells in run 027). The stage script has no hook between its repair and its
# legalization, so detailed_placement is wrapped for this session.
if {$::env(RETX_BANK_CHANNELS) && [info procs ::retx_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::retx_stock_detailed_placement
    proc ::detailed_placement {args} {
        source $::env(RETX_BANK_CHANNELS_TCL)
        ::retx_stock_detailed_placement {*}$args
    }
}
