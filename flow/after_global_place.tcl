# After global placement: bank channel regions, then scan chains by location
if {$::env(RETX_BANK_CHANNELS)} {
    source $::env(RETX_BANK_CHANNELS_TCL)
}
source $::env(RETX_SCAN_STITCH_TCL)
source $::env(RETX_SCAN_OUT_BUFFERS_TCL)
