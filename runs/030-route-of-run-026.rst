Route of run 026: the trunk of ee0614f, routed
==============================================

Run 030 takes run 026's global route (the tree stage of ee0614f on run 023's placement, no bank
channels, no repair after global routing) through detailed routing, capped at iteration 0 as in
``make signoff``, fill and the final report, at 12 threads, and reads the tree with the own
``clock_tree`` check on the extracted parasitics. It is the first routed result of the trunk of
ee0614f. Run 023 is the same placement with the tree of d84e127.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (tree of d84e127)
     - Run 030 (tree of ee0614f)
   * - Core-clock insertion and skew at SS, own ``clock_tree``
     - 506.1 ps, 194.8 ps
     - 390.3 ps, 94.9 ps
   * - At TT and FF
     - 427.4 and 178.5 ps; 388.0 and 171.2 ps
     - 319.4 and 84.5 ps; 282.9 and 79.3 ps
   * - Worst core-clock pin slew at SS (the SDC sets no clock-path slew limit)
     - 236.7 ps
     - 142.1 ps
   * - Detailed route, iteration 0
     - 94,524 violations; 52 min beside other runs
     - 94,256 violations (shorts 11,628; M2 end-of-line keep-outs 24,102); 35 min 51 s with pin
       access, 28.7 GB peak
   * - Setup at SS, flow final report (extracted)
     - -665.7 ps (TNS -3,622,674 ps)
     - -697.9 ps (TNS -2,817,279 ps)
   * - Hold, flow final report
     - -82.2 ps
     - -48.8 ps

The trunk takes 116 ps off the insertion and half the skew, routed, but both still miss the
specification's 350 ps and 80 ps at SS. Routed insertion is 13.2 ps above run 026's global-route
probe (377.1 ps). Setup is no better, since the worst paths are the data nets that detour round
the bank row, which run 030 leaves unrepaired; run 027 takes those on.

A sign-off run of the ``clocks`` check alone on run 030's database (``signoff run --only clocks``,
3 jobs, 78 min) passed 14 of 16 items: the port registers pass, and the fabric clock pin of
``u_ahb_registers.address[5]``, 140.5 ps in run 023, is no longer over the limit. One core-clock
pin is: ``u_ack_buffer.arrive_conn[0]`` at 99.3 ps of slew at TT against 60 ps, in both modes,
the same register that has the longest insertion.
