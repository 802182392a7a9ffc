ECO round with setup repair by sizing
=====================================

Run 034 is the second ECO round on run 027's route, with the round of 9b63478 (``flow/eco.tcl``):
the HB delay cells barred from the slew repair, and setup repair on (``RETX_ECO_SETUP=1``) by
resizing and threshold-voltage swaps only, without buffering, pin swapping, buffer removal or
gate cloning. It started from run 027's ``5_3_fillcell.odb`` (the flow's defaults since e4b124d on
run 023's netlist, routed with iterations 0 to 4, filler cells placed), at 12 threads, with
detailed routing iterations 0 to 3 (``RETX_ECO_ROUTE_ITERATIONS=3``). Fill, the final report and
the GDS followed (ORFS ``do-6_1_fill`` to ``do-gds``, 12 threads), then ``signoff run --only
slack,electrical,lvs`` and the own ``clock_tree`` check on the result.

Before the run, a probe on the same start tried to give the nets that the round creates
global-route estimates while the others keep their extraction: ``estimate_parasitics
-global_routing`` read the guides kept in the database (setup -173.4 ps, run 027's global-route
figure), ``read_spef`` then brought setup back to -257.2 ps but hold to -17.1 ps (117 endpoints,
against -4.2 ps from the extraction alone), and ``repair_design`` stopped with EST-0104
(inconsistent parasitics state). The round therefore times on the extraction alone, as run 032
did.

The round
---------

All figures of this list are the session's own, on the extraction of run 027's route; nets that
the round creates are timed on wire-load models (EST-0027).

1. Start: setup -257.2 ps (TNS -493,351.5 ps, 7,225 endpoints), hold -4.2 ps (37 endpoints), 949
   pins over the slew limit.
2. Port buffers on the 7 scan outputs still on a flop's output net (FLW-0948).
3. ``repair_design`` without the HB cells: 222 nets, 196 buffers, 10 cells resized; 165 pins over
   the slew limit left. Of the new ``wire*`` repeaters, 149 are BUFx2, the weakest buffer left
   to it (run 032's were HB1xp67).
4. ``repair_timing -setup`` on the worst 5% of endpoints, resizing and threshold swaps only:
   4,777 cells changed (1,425 upsized, 1 upsized to a matching footprint, 3,351 threshold swaps),
   setup -157.4 ps (TNS -113,914.8 ps, 3,482 endpoints), about 35 minutes.
5. ``repair_timing -hold`` with the flow's 10 ps margin: 680 endpoints, 688 hold buffers, hold
   +10.0 ps, setup unchanged.
6. New and resized cells legalized with every other cell held: total displacement 724.2 um,
   largest 7.7 um (FLW-0928: 4 new cells joined their bank pair, 124 moved out of the row); 891
   new and 3,466 resized or moved cells, 9,133 nets touched; 181,639 wires destroyed, the guides
   kept.

The route
---------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 034
     - Run 032
     - Run 027 (from global routing)
   * - 0
     - 106,288 (20 min)
     - 105,032
     - 102,205
   * - 1
     - 36,536 (20 min)
     - 35,056
     - 34,182
   * - 2
     - 33,983 (17 min)
     - 31,836
     - 31,081
   * - 3
     - 10,717 (30 min)
     - 10,166
     - 10,105
   * - 4
     - not run
     - 8,244
     - 8,195

The detailed route took 1 h 27 min (pin access 9 min), the whole round 2 h 38 min with 36.8 GB at
its peak; the CI run of 9b63478 shared the machine for its first hour.

Result
------

ORFS's final report (OpenRCX extraction read at each corner, ``flow/final_timing.tcl``): setup
-274.7 ps at SS (TNS -198,216.9 ps) and hold +6.9 ps, against run 027's -257.2 ps (TNS -493,722 ps)
and -2.6 ps in the same report. The setup repair's -157.4 ps did not stand, and the TNS fell to
40% of run 027's.

The worst path (``034-worst-path.txt``) runs from ``u_range_walker.retire_conn[1]`` to
``u_record_intake.lookup_in_flight[9]``: run 027's worst path through its gate logic, ending on
``wire59757``, a BUFx2 repeater that the round's slew repair put in. It drives 38.8 fF at 373.1 ps
of slew, 61.6 ps of its own delay and 111.2 ps of wire after it. The repair sized it on its own
Steiner estimate of the wire, which the route exceeds, and the STA timed its net without wire
during the round. Since f6accce the round bars BUFx2 and BUFx3 from that repair too; on the same
start its repeaters are then BUFx4f and larger (150 BUFx4f of 186 new cells) and 138 pins are
left over the slew limit by the session's count. That change has not been routed.

``signoff run --only slack,electrical,lvs`` on the result (the worktree of 9b63478 with the run's
folder as its build, output in its own folder, 10 jobs, 41 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 034
     - Run 027
   * - ``slack``
     - 34 of 36 items pass. Setup -274.75 ps at SS (4,944 of 51,358 endpoints, TNS -198.2 ns),
       -20.68 ps at TT (4 endpoints), met at FF; hold met at every corner in both modes (worst
       +6.86 ps)
     - setup -257.21 ps at SS (7,227 endpoints, TNS -493.4 ns), -3.78 ps at TT (1 endpoint); hold
       -3.57 ps at FF (28 endpoints)
   * - ``electrical``
     - 7 of 13 items pass: 174 pins over the slew limit at SS (worst 0.577 ns at ``wire58154/A``),
       90 at TT, 124 at FF, the same in ``shift``; capacitance within limits; every scan output
       has its port buffer
     - 900 pins over slew at SS (worst 0.664 ns), 318 at TT, 349 at FF; seven scan outputs with no
       port buffer
   * - ``lvs``
     - 6 of 7 items pass: 179 shorts, VDD to VSS among them
     - 83 shorts, VDD to VSS among them

The round mended hold, the scan-output port buffers and four fifths of the slew misses, and cut
setup TNS to 40% and the failing endpoints by a third; the worst slack is 17.5 ps worse at SS
and 16.9 ps worse at TT, where the BUFx2 repeater above stands. With one router iteration fewer
than run 027, the route has more shorts. ``signoff``'s ``routing`` and ``drc`` checks (about 95
and 111 minutes on run 027) were not run on this database.

Own ``cell_mix`` check on the final netlist: SLVT 12.0% of 189,480 cells (run 027: 10.4%), within
the 28%; 95.3% of flops gated, as before.

Own ``clock_tree`` check on the result: insertion 360.6 ps and skew 66.5 ps at SS (TT 291.4 and
58.3, FF 255.8 and 54.9), against 365.5 and 69.0 ps for run 027: insertion 10.6 ps over the
350 ps, skew within the 80 ps. The tree was not edited, so the change is the new route of its
wires.

A second round, probed
----------------------

The round of f6accce (BUFx2 and BUFx3 barred from the slew repair as well) was run on run 034's
routed database up to its checkpoint, before any wire is destroyed, as a probe (one thread, 45
minutes; not routed). Its extraction read setup -274.7 ps (TNS -198,190.1 ps, 4,941 endpoints),
hold +6.9 ps and 213 pins over the slew limit, within 0.1 ps of ``signoff``'s ``slack`` check.
The slew repair (65 nets, 43 buffers, one cell resized) brought setup to -212.1 ps and the slew
misses to 94, with its new nets on wire-load models; the setup repair then resized 3,819 cells
(493 upsized, 3,324 threshold swaps) for TNS -120,072.5 ps (3,731 endpoints) without moving the
worst slack (-212.3 ps); hold repair put in 134 buffers (+10.0 ps). Legalization moved cells by
208.4 um in all, 6.3 um at most. These are the session's figures, not routed ones.
