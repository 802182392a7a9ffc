First make signoff of the frozen RTL
====================================

Run 019 is the first ``make signoff`` from a clean clone: synthesis of the frozen RTL, floorplan,
placement, the clock tree, global and detailed routing, fill, GDS, the full ``signoff run`` and
the project's own checks, in one build folder that started empty. It ran from a clone of
0bf4808 with ``FLOW_THREADS=14``, ``SIGNOFF_JOBS=12`` and ``SIGNOFF_FLAGS=--record``.

The first invocation was stopped in the tree stage after 37 min. Its setup repair had reached
iteration 1,780 of a repair over 250 endpoints at -33 ps, and the same repair had taken most of
1 h 44 min in run 017, which would have pushed the sign-off run past the working day. The second
invocation, in the same clone, added ``RETX_CTS_SETUP_REPAIR=0`` on the command line. It reused
the synthesis and placement of the first, because ``make signoff`` takes an existing netlist and
placed database as they are, and built everything after them. c039e4a then made that setting
the default, so the flow of run 019 is the committed flow of c039e4a. Detailed routing stopped
after its first iteration, as 0bf4808 caps it, and the route is judged with its violations.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 6 min
     - 169,507 cells, 35,304 um2
   * - Floorplan
     - 2 min
     - die 335.7 x 223.8 um (75,151 um2), 40 bumps on a 40 um pitch
   * - Global placement
     - 16 min
     -
   * - Placement repair
     - 20 min
     - -231.1 ps to -22.8 ps (TNS -143.6 ps), leaf stage budgeted at 100 ps
   * - Clock tree
     - 16 min
     - 302 gates in 3,493 copies, 1,092 ungated flops, trunk of 344 buffers; -255.1 ps before
       repair, -291.2 ps after hold repair (5,421 hold buffers), hold +9.9 ps
   * - Global route
     - 26 min
     - no overflow, 3,035,161 of 8,717,799 tracks used
   * - Detailed route, iteration 0
     - 35 min, 28.2 GB peak
     - 92,695 violations, 1,777,043 um of wire, 2,321,715 vias
   * - Fill, final report, GDS
     - 28 min
     - setup -636.9 ps (TNS -3,208,800 ps), hold -105.5 ps, on extracted parasitics at SS

The worst routed path (``runs/019-worst-path.txt``) starts at ``u_record_intake.clearing_conn[5]``
and ends on the enable of one of the intake's next-packet-number gate copies. It passes 29 cells
and 1,557 ps of data delay, with a NAND2x1 whose output slew is 375 ps. The clock reads 259.7 to
538.8 ps of insertion at SS with 279.1 ps of skew in the final report. The bank read registers
(``u_record_banks.g_bank[*].read_fields``) have the longest insertion.

The detailed route left the same kinds of violation as run 017's first iteration (95,822):
M2 end-of-line keep-outs 24,390, M3 corner spacing 11,397, M4 corner spacing 7,386, shorts
10,883 over all layers.

Sign-off
--------

The full ``signoff run`` (12 jobs, 2 h 0 min) ended::

    SIGNOFF FAIL retx_slice (not signed off): 17 passed; failed: gatesim, rtl, goals; open: size, routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It judged the clone of 0bf4808, whose ``signoff/pending`` still held run 015's rows. ``rtl``
and ``gatesim`` pass on this netlist, and both are listed as failed only because their rows had
nothing under them. The rows were removed afterwards and the others rewritten with this run's
figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Run 015
   * - ``size``
     - 155,980 cells, buffers and ties aside (limit 150,000)
     - 154,890
   * - ``gatesim``
     - every run passes on the routed netlist
     - the rebuild run with seed 2 failed (netlist older than the renumberer fix)
   * - ``rtl``
     - equivalent with scan_en = 0
     - 8,402 registers differed (older RTL)
   * - ``lvs``
     - 3,033 shorts
     - 1,470 shorts
   * - ``drc``
     - 3 of 22 rules pass; M3.S.6 2,235, M4.AUX.3 1,273, M4.S.1 929
     - 3 of 18; M3.S.6 1,208, M4.AUX.3 935, M4.S.1 608
   * - ``slack``, setup
     - -636.93 ps at SS (12,630 of 51,486), -268.1 ps at TT, -95.4 ps at FF
     - -627.35 ps at SS (8,632 of 51,064), -335.7 ps at TT, -188.4 ps at FF
   * - ``slack``, hold
     - -48.0 ps at SS (73), -78.7 ps at TT (138), -105.5 ps at FF (367)
     - -122.8 ps at SS (111), -135.0 ps at FF
   * - ``clocks``
     - port register skew 96.5 ps at SS (6 of 793 over 55.55 ps); one clock pin at 198.8 ps
       of slew at TT against 60 ps
     - 105.3 ps (9 of 790)
   * - ``electrical``
     - 4,714 pins over the slew limit at SS (worst 1.214 ns), 10 over capacitance
     - 3,195 and 7
   * - ``routing``
     - 4 of 48 items; 76,293 router markers, 8,573 shorts
     - 4 of 43 items
   * - ``goals``
     - 4 of 5; die 75,151 um2 (goal at most 75,000)
     - 5 of 5 (die 74,969 um2)

Power at the sign-off corner was 91.28 mW, 69.16 mW of it in the SRAMs. The project's own
checks ran beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_shift``
     - PASS, 17 chains, 23,115 flops
   * - ``reset_known``
     - PASS, 40 control bits known
   * - ``clock_tree``
     - FAIL, 538.8 ps insertion and 238.3 ps skew at SS (limits 350 and 80)
   * - ``cell_mix``
     - PASS, 95.3% of 23,115 flops gated, SLVT 8.7%
   * - ``power_ratio``
     - FAIL, 14.73 mW idle against 25.28 mW at full load, 58.3% (run 015: 62.9%)
   * - ``gds_layers``
     - PASS, no shape on V7, M8, V8 or M9
   * - ``utilization``
     - PASS, 49.9% of run 019's core

The hand-off views were written from this run with ``make views`` (LEF abstract, Liberty at
the slow, typical and fast corners each from a session of its own, netlist, SPEF and SDC).

From the first invocation to the verdict took 5 h 14 min of wall time (3 h 46 min for the
second invocation). ``make signoff`` exits non-zero, as it must with failing checks.

Not done
--------

Later detailed-routing iterations, the repair after global routing and any ECO were left out for
time. The die came out 151 um2 over the goal of 75,000 um2, because the floorplan is still sized
from the netlist's area at 50% utilization and the frozen RTL's netlist is larger than run 015's.
