Trunk of ee0614f on run 023's placement
=======================================

Run 026 builds the tree stage of ee0614f (run 025's trunk, with ``RETX_BANK_CHANNELS`` at 0) on
run 023's placed database, so that the new trunk and the tree of run 023 can be compared on one
placement at the fixed outline. It ran the tree stage and global routing at 4 threads. Both global
routes were then read by the same probe: SS libraries, global-route parasitics, propagated clocks
and the sign-off derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (tree of d84e127)
     - Run 026 (tree of ee0614f)
   * - Trunk buffers, leaf driver copies across a row macro
     - 344, none
     - 472, 4
   * - Setup after the tree's hold repair, flow report
     - -282.6 ps (TNS -172,390 ps)
     - -237.8 ps
   * - Hold after the tree, hold buffers
     - +9.2 ps, 4,935
     - +9.9 ps, 4,925
   * - Global-route overflow, wire
     - 0, 2,151,378 um
     - 0, 2,153,058 um
   * - Setup on global-route parasitics
     - -564.6 ps (TNS -2,828,208 ps, 13,071 endpoints)
     - -559.7 ps (TNS -2,081,735 ps, 11,107 endpoints)
   * - Hold on global-route parasitics
     - -26.6 ps (30 endpoints)
     - -30.6 ps (16 endpoints)
   * - Core-clock latency on global-route parasitics
     - 266.9 to 477.6 ps (latest at ``g_bank[2].read_fields``)
     - 256.5 to 377.1 ps (latest at ``u_ack_buffer.arrive_conn[0]``)
   * - Tree stage, global route
     - 21 min, 44 min at 12 threads
     - 22 min, 60 min at 4 threads

The new trunk takes 100 ps off the latest sink and a quarter off TNS on global-route parasitics,
but the worst setup path hardly moves, because it is a data path that detours round the bank
row. The spread of 120.6 ps is over every core-clock sink, whereas the own ``clock_tree`` check
measures skew between launching and capturing registers. Neither run was detailed-routed with
this tree, and the probe's figures rest on one run each.
