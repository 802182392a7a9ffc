Second ECO round on run 034's route
===================================

Run 035 is the ECO round of f6accce (``flow/eco.tcl``: HB delay cells, BUFx2 and BUFx3 barred from
the slew repair, setup repair by resizing and threshold swaps only), run at da0b8dc on run 034's
routed database: ``5_route.odb`` and ``5_route.sdc`` of run 034 given to the round as its
``5_3_fillcell.odb`` and ``5_1_grt.sdc``. It ran at 12 threads with router iterations 0 to 3
(``RETX_ECO_ROUTE_ITERATIONS=3``), alone on the machine. Fill, the final report and the GDS
followed (ORFS ``do-6_1_fill`` to ``do-gds``, 8 threads, 17 minutes), then ``signoff run --only
slack,electrical,lvs,routing,drc`` (12 jobs, 77 minutes in all) and the own ``clock_tree`` and
``cell_mix`` checks on the result.

The round
---------

Session figures, on the extraction of run 034's route; nets that the round creates are timed on
wire-load models (EST-0027). They match the probe of the same round recorded in
``034-eco-sizing.rst``.

1. Start: setup -274.7 ps (TNS -198,190.1 ps, 4,941 endpoints), hold +6.9 ps, 213 pins over the
   slew limit. Every scan output already had its port buffer (FLW-0948: 0 of 17 added).
2. ``repair_design``: 65 nets, 43 buffers, one cell resized; setup -212.1 ps (TNS -152,619.2 ps),
   94 slew pins left.
3. ``repair_timing -setup`` on the worst 5% of endpoints (205 of 4,119), resizing and threshold
   swaps only: 3,819 cells (493 upsized, 2 to a matching footprint, 3,324 threshold swaps), setup
   -212.3 ps, TNS -120,072.5 ps (3,731 endpoints).
4. ``repair_timing -hold``: 136 endpoints, 134 hold buffers, hold +10.0 ps.
5. Legalization of the new and resized cells only: 208.4 um in all, 6.3 um at most (FLW-0928: one
   new cell joined its bank pair, 29 moved out of the row). 177 new and 3,333 resized or moved
   cells, 7,078 nets touched; 183,940 wires destroyed, the guides kept.

The route
---------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 035
     - Run 034
     - Run 027 (from global routing)
   * - 0
     - 108,221 (17 min)
     - 106,288
     - 102,205
   * - 1
     - 37,399 (18 min)
     - 36,536
     - 34,182
   * - 2
     - 34,772 (16 min)
     - 33,983
     - 31,081
   * - 3
     - 11,951 (28 min)
     - 10,717
     - 10,105

The detailed route took 1 h 19 min (pin access 6 min), the round 1 h 45 min with 36.7 GB at its
peak (``/usr/bin/time``).

Result
------

ORFS's final report (``flow/final_timing.tcl``): setup -281.9 ps at SS (TNS -154,390.8 ps), hold
+8.1 ps.

``signoff run --only slack,electrical,lvs,routing,drc``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 035
     - Run 034
     - Run 027
   * - ``slack``
     - 34 of 36 items pass. Setup -281.92 ps at SS (4,234 of 51,358 endpoints, TNS -154.4 ns),
       -78.32 ps at TT (1 endpoint), met at FF; hold met at every corner in both modes
     - -274.75 ps at SS (4,944 endpoints, TNS -198.2 ns), -20.68 ps at TT (4); hold met
     - -257.21 ps at SS (7,227 endpoints, TNS -493.4 ns), -3.78 ps at TT (1); hold -3.57 ps at FF
   * - ``electrical``
     - 7 of 13 items pass: 105 pins over the slew limit at SS (worst 0.845 ns), 46 at TT, 100 at
       FF; capacitance within limits
     - 174 at SS (worst 0.577 ns), 90 at TT, 124 at FF
     - 900 at SS (worst 0.664 ns), 318 at TT, 349 at FF
   * - ``lvs``
     - 6 of 7 items pass: 202 shorts, VDD to VSS among them
     - 179 shorts
     - 83 shorts
   * - ``routing``
     - 4 of 45 items pass: 11,872 markers, 2,237 of them shorts (M2 959, M3 820, M4 439, M5 166);
       the largest other groups are end-of-line keep-outs (M2 2,232, M3 1,195, M4 1,112); 9,876 of
       the markers lie at y 150 to 165 um, the tops of the bank channels; no open net, nothing
       above M7
     - not run
     - 4 of 44 items, 8,195 router markers, 1,663 shorts
   * - ``drc``
     - 3 of 17 items pass: 401 markers (M3.S.6 83, M4.S.2 72, M4.AUX.3 60, M2.S.6 52, M4.S.1 42,
       V4.S.1-2-3 28, M5.S.2 26 and smaller), on the 157 of 782 windows that the deck ran; 328 of
       them lie at y 150 to 165 um
     - not run
     - 3 of 15 judged rules, 214 markers

Against run 034 the second round cut the setup TNS by a further 22% and the failing endpoints by
14%, and the slew misses by 40%; the worst slack is 7.2 ps worse at SS and 57.6 ps worse at TT.

The worst path (``035-worst-path.txt``) is run 034's logic from ``u_range_walker.retire_conn[1]``,
now ending at ``u_record_intake.lookup_held[10]``. Its last net runs 200 um across the die, from
``wire52910`` (a BUFx16f repeater of run 027's repair after global routing, at x 68 um) to the
flop (at x 268 um), with 62.0 fF on it, 845 ps of slew at the flop and 281 ps of wire delay. In
run 034 the same pin was within the slew limit (it is not among the 174 pins of that run's
``max_slew`` report). The round did not edit that net: it was routed again because the round
destroys every wire, and the new route of the same net is slower. The TT miss is that one
endpoint. So each round mends the nets that it sees and makes new misses on nets that it does not
touch, and a round of this kind does not converge on the worst slack.

Own ``cell_mix`` check on the final netlist: SLVT 13.7% of 189,657 cells (run 034: 12.0%), within
the 28%; 95.3% of 23,115 flops gated.

Own ``clock_tree`` check: insertion 358.2 ps and skew 64.0 ps at SS (TT 289.7 and 56.0, FF 254.6
and 52.7), against 360.6 and 66.5 ps for run 034: insertion 8.2 ps over the 350 ps. The tree was
not edited; the change is the new route of its wires.

Carrying a route on in a new session (probe)
--------------------------------------------

The round destroys every wire because the router, started in a new session, does not carry a
route on (run 032's first attempt, run 029). A probe gave run 035's routed database, fillers
removed, to ``detailed_route`` with iterations 0 to 4 at 8 threads. OpenROAD's router keeps the
wires of nets that already have them during iterations 0 to 2 and repairs markers from iteration
3 on. Pin access ran again (4,689 pins, 522 instance patterns), the first iteration counted no
violation up to 20%, and then the step stopped with DRT-1231: the scan-enable pin of
``u_rtt_estimator.word_latest[19]`` has no access point. Run 029 stopped with the same message on
five flop D pins. A route is therefore not carried on across sessions here, and the round keeps
destroying every wire.

A second probe tried the repair inside the session that made the route. It loaded run 027's
global route (``5_1_grt.odb``), ran ``detailed_route`` iteration 0 at 12 threads (102,205
violations, the count of run 027's iteration 0), then, still in that session, repaired slew on
global-route estimates (26 buffers in 20 nets, 2 cells resized, slew misses 65 -> 1), legalized
the new and resized cells with every other cell held, closed the incremental global route (583
nets left without a wire), and called ``detailed_route`` again with iterations 0 to 3, no wire
destroyed. The second call ran pin access again over the whole design, carried the first call's
102,205 markers into its first iteration, and stopped at 20% of that iteration with DRT-1231 on
nine flop pins that the edits had not touched (for example the D pin of
``u_loss_detector.g_conn[3].deadline_q[15]``). So with the installed OpenROAD the router does
not route only the edited nets of this design, in a new session or in the same one, and an ECO
round has to route every net again. A setup repair was left out of this probe: without a limit
it worked through all 6,724 failing endpoints, and two attempts were stopped in it.
