Layout of the RTL with the quiet-retire mend, first attempt
==========================================================

Run 040 lays out the RTL of 32f0784 (the five mends since run 037: the intake's queued count, the
clear that waits for buffered frames, the detector's arming lead, the walker's frame sums and the
quiet-retire hint of a record queued from the base) with the flow's defaults, from synthesis at 7
threads (``make grt FLOW_THREADS=7``). Run 041 took the same RTL at the same thread count with
``RETX_CHANNEL_OUTSIDE=1`` (the option of 14e223c, set on a branch of its own), beside run 040.

Both runs were lost in the middle of the repair after global routing: the machine they ran on was
replaced, and their databases and logs went with it. The figures below were read off the flow's
logs while the runs went on; nothing of them can be read again. Run 042 repeats run 040 from
synthesis at the same commit and thread count (``runs/042-mended-rtl-layout.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040 (default channels)
     - Run 041 (``RETX_CHANNEL_OUTSIDE=1``)
     - Run 038 (RTL of 1bffa37, 8 threads)
   * - Synthesized area
     - 35,352 um2, 23,319 scan flops
     - the same netlist
     - 35,416 um2, 23,319 registers
   * - Setup at SS before the placement repair (leaf budget included)
     - -341.5 ps
     - not read
     - -412.7 ps
   * - Setup at SS after the placement repair
     - -72.7 ps (TNS -8.3 ns), repair 1,213 s
     - -93.6 ps (TNS -64.0 ns)
     - -152.1 ps (TNS -319.9 ns)
   * - Setup and hold at SS after the tree and its hold repair
     - -267.2 ps (TNS -395.0 ns), hold +9.0 ps; stage 29 min 45 s, 5.1 GB
     - -340.7 ps (TNS -593.7 ns), hold +9.2 ps; stage 18 min 27 s
     - -382.1 ps (TNS -946.9 ns), hold +9.6 ps
   * - Global route
     - no overflow, 2,232,059 um
     - no overflow (58.06% of M2 used), 2,201,263 um
     - no overflow, 2,351,866 um
   * - Repair after global routing when the run was lost
     - in its slew and setup repair, no figure read
     - setup at -338.9 ps (10,556 endpoints), worst at ``g_conn[18].u_next_pn_gate``
     - ended at -353.0 ps, hold -18.4 ps

Run 040 placed 79 ps better than run 038 and stayed ahead after the tree. Its RTL differs from
run 038's by the quiet-retire hint term and its thread count by one (7 against 8), and the two
causes were not separated. Run 041 was behind run 040 at every stage it reached, so
``RETX_CHANNEL_OUTSIDE`` stays 0 by default and the branch that set it was not merged.

A timing session on run 040's synthesized netlist with no wire parasitics (no placement) gave +337.5 ps at the enable of a connection's next-number clock gate and
+288.2 ps at its next-number registers, the two paths that failed by about 95 ps in run 038. The
logic of those paths fits the period with room, so their misses in run 038 come from wires and
placement, not from the mends' logic depth.
