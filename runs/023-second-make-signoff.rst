Second make signoff, in one invocation at the fixed outline
===========================================================

Run 023 is ``make signoff`` from a clean clone of d84e127, in one invocation with an empty
build folder: synthesis of the frozen RTL, floorplan at the fixed outline, placement, the tree
stage without setup repair, global and detailed routing (capped at the first iteration), fill,
GDS, the full ``signoff run`` and the project's own checks. It ran with ``FLOW_THREADS=12``,
``SIGNOFF_JOBS=12`` and ``SIGNOFF_FLAGS=--record``, and shared the machine with a CI run and
the tree-stage trials of runs 024 to 026, so its stage times are longer than run 019's.
Compared with run 019, the outline is fixed (d11c409) and the flow SDC has the ``scan_en`` max
delay (d84e127). The tree stage is that of c039e4a, before runs 024 and 025.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5 min
     - 169,507 cells, 35,304 um2
   * - Floorplan
     - 1 min
     - die 335.34 x 223.56 um (74,969 um2), core 331.0 x 219.2 um, 50.1% used
   * - Global placement
     - 14 min
     -
   * - Placement repair
     - 41 min
     - -231.7 ps to -62.6 ps (TNS -598.1 ps), leaf stage budgeted at 100 ps
   * - Clock tree
     - 21 min
     - 302 gates in 3,535 copies, 1,092 ungated flops, trunk of 344 buffers; -282.6 ps after
       hold repair (4,935 hold buffers), hold +9.2 ps
   * - Global route
     - 44 min
     - no overflow, 3,059,508 of 8,701,047 tracks used, 2,151,378 um
   * - Detailed route, iteration 0
     - 52 min, 28.5 GB peak
     - 94,524 violations by the router's count at the end of the iteration (its progress line
       read 79,083 at 100%), 1,790,527 um of wire, 2,329,177 vias
   * - Fill, final report, GDS
     - 24 min
     - setup -665.7 ps (TNS -3,622,674 ps), hold -82.2 ps, on extracted parasitics at SS

The worst routed path (``runs/023-worst-path.txt``) starts at ``u_record_intake.clearing_conn[1]``
and ends on a held packet-number register of connection 11. It passes 20 cells, six of them
repair buffers, and three of its stages take 244 to 277 ps on long, heavily loaded nets. The
clock reads 396.9 ps at the launching register and 319.8 ps at the capturing one. On the same
global-route probe as runs 024 to 026, run 023 reads -564.6 ps (TNS -2,828,208 ps, 13,071
endpoints), hold -26.6 ps, and a core-clock latency of 266.9 to 477.6 ps, latest at the bank
read registers. Detailed routing left 94,524 violations by the router's count against run 019's 92,695: M2
end-of-line keep-outs 24,213, M3 corner spacing 11,548, shorts 11,463 over all layers.

Sign-off
--------

The full ``signoff run`` (12 jobs, 2 h 24 min) ended::

    SIGNOFF OPEN retx_slice (not signed off): 20 passed; open: size, routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 023
     - Run 019
   * - ``size``
     - 155,980 cells, buffers and ties aside (limit 150,000)
     - 155,980
   * - ``lvs``
     - 3,102 shorts
     - 3,033 shorts
   * - ``drc``
     - 3 of 22 rules pass; M3.S.6 2,085, M4.AUX.3 1,299, M4.S.1 946
     - 3 of 22; M3.S.6 2,235, M4.AUX.3 1,273, M4.S.1 929
   * - ``slack``, setup
     - -665.65 ps at SS (13,896 of 51,528), -375.7 ps at TT, -207.2 ps at FF
     - -636.93 ps at SS (12,630 of 51,486), -268.1 ps at TT, -95.4 ps at FF
   * - ``slack``, hold
     - -42.9 ps at SS (59), -64.0 ps at TT (239), -82.2 ps at FF (483)
     - -48.0 ps at SS (73), -78.7 ps at TT (138), -105.5 ps at FF (367)
   * - ``clocks``
     - port registers pass; one clock pin at 140.5 ps of slew at TT against 60 ps
     - port register skew 96.5 ps at SS (6 of 793 over 55.55 ps); one pin at 198.8 ps
   * - ``electrical``
     - 4,641 pins over the slew limit at SS (worst 1.373 ns), 13 over capacitance
     - 4,714 and 10
   * - ``routing``
     - 4 of 47 items; 78,038 router markers, 11,081 shorts
     - 4 of 48 items; 76,293 router markers, 8,573 shorts
   * - ``goals``
     - 5 of 5; die 74,969 um2
     - 4 of 5; die 75,151 um2
   * - ``gatesim``, ``rtl``
     - pass (18 of 18, 6 of 6)
     - pass on the netlist, failed on stale pending rows

Power at the sign-off corner was 91.43 mW, and static IR drop 2.17% on VDD and 1.78% on VSS. The project's own checks ran beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_shift``
     - PASS, 17 chains, 23,115 flops
   * - ``reset_known``
     - PASS, 40 control bits known
   * - ``clock_tree``
     - FAIL, 506.1 ps insertion and 194.8 ps skew at SS (limits 350 and 80); 427.4 and 178.5 ps at TT
   * - ``cell_mix``
     - PASS, 95.3% of 23,115 flops gated, SLVT 8.8% of 185,693 cells
   * - ``power_ratio``
     - FAIL, 14.80 mW idle against 25.52 mW at full load, 58.0%
   * - ``gds_layers``
     - PASS, no shape on V7, M8, V8 or M9
   * - ``utilization``
     - PASS, 50.1% of the core

The hand-off views were written from this run with ``make views`` (LEF abstract, Liberty at
the slow, typical and fast corners each from a session of its own, netlist, SPEF and SDC), in
21 min at 4 threads. From the empty build folder to the verdict took 5 h 51 min of wall time. ``make signoff`` exits non-zero, as it must with failing
checks.

Placement repair ended at -62.6 ps against run 019's -22.8 ps. The fixed outline is 0.2%
smaller than run 019's sized one, and the repair stops at 5% of the failing endpoints, so the
difference is within what one run can show; it was not investigated further.

Not done
--------

Later detailed-routing iterations, the repair after global routing and any ECO were left out for
time, as in run 019. The tree stage of ee0614f and the bank channel regions came after this
run and were judged at global route only (runs 024 to 026).
