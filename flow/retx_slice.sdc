# Flow constraints: functional clocks, scan_en free
set sdc_mode flow
source $::env(RETX_CONSTRAINTS)/retx_slice.sdc

# scan_en is left free here so that the flow repairs hold on the shift paths, but its setup is
# never judged at the core period: sign-off holds it at 0 by case analysis in func and times it
# against the 10,000 ps shift clock in shift. Nine core periods (9,999 ps) stand in for that
# clock, and hold stays at the core period's own edge. Without this the repair after the tree
# spent its effort on scan_en into the clock gates' SE pins (worst endpoint of run 012's first
# iterations), paths that no sign-off mode times at 1,111 ps.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

# scan_en also reaches the SE pins of the fabric-clock flops in u_ahb_registers. That path crosses
# from core_clk, the clock of its input delay, to hclk, so the shared core-to-fabric max delay
# (1,000 ps) applies, and a max delay outranks a multicycle: 136 SE pins failed in every flow
# report of run 017 though no sign-off mode times them. A max delay from the port outranks the
# clock-wide one, so it gives those pins the same nine core periods as the multicycle above.
set_max_delay -ignore_clock_latency 9999 -from [get_ports scan_en] -to [get_clocks hclk]
