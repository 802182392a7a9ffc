Layout of the RTL with all five mends
=====================================

Run 042 repeats run 040 (``runs/040-quiet-retire-mend.rst``): the RTL of 32f0784 with the flow's
defaults, from synthesis at 7 threads (``make grt FLOW_THREADS=7`` at b94499b, whose flow and RTL
are those of 32f0784). Run 043 is a copy of run 042's database after the tree stage, taken
through global routing without the repair after it (``make grt RETX_GRT_REPAIR=0
FLOW_THREADS=7``) and then detail-routed (``make finish FLOW_THREADS=13
DETAILED_ROUTE_END_ITERATION=1``), in a work folder of its own. Run 043 exists because the
repair after global routing is single-threaded and slow on this machine (run 037 spent 2 h in it,
run 038 did not converge), and a layout that finishes in one session was wanted beside the
repaired one.

Synthesis, placement and the tree
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 042 (RTL of 32f0784)
     - Run 038 (RTL of 1bffa37)
     - Run 037 (RTL of 2b1a445)
   * - Cells after synthesis
     - 169,044 (35,352 um2, 19.2% sequential, 23,319 registers); 155,793 by ``size``
     - 168,997 (35,416 um2); 155,667 by ``size``
     - 166,195 (35,156 um2); 153,030 by ``size``
   * - Setup at SS before the placement repair (leaf budget included)
     - -341.5 ps (9,647 endpoints)
     - -412.7 ps (9,350 endpoints)
     - -372.6 ps (7,625 endpoints)
   * - Setup at SS after the placement repair
     - -72.7 ps (TNS -8,258 ps)
     - -152.1 ps (TNS -319,854 ps)
     - -149.0 ps (TNS -95,647 ps)
   * - Setup and hold at SS after the tree and its hold repair
     - -267.2 ps (TNS -395,044 ps), hold +9.0 ps, 4,908 hold buffers, 750 slew buffers in 192 nets
     - -382.1 ps (TNS -946,923 ps), hold +9.6 ps, 4,727 hold buffers
     - -290.8 ps (TNS -492,058 ps), hold +9.2 ps, 4,913 hold buffers
   * - Stage times (global placement, placement repair, tree stage)
     - 12 min 51 s, 29 min 30 s, 1 h 3 min
     - 9 min 37 s, 16 min 21 s, 10 min 21 s
     - 9 min 17 s, 21 min, 32 min

Every figure of run 042 up to the tree equals run 040's, so the run repeats at a fixed thread
count; the stage times are longer than run 040's (placement repair 1,770 s against 1,213 s),
on another machine of the same kind. The placement repair ended 79 ps better than run 038's,
with TNS 39 times smaller. The worst endpoint after it is a register of the walker's job
(``u_range_walker.job[145]``).

``runs/042-placed.png`` is the placed design (``flow/picture.py``).

Global routing
--------------

Both global routes are the same (the same database and thread count): no overflow,
2,232,059 um, as in run 040. Pin access took 20 min and the route 17 min at 7 threads.

In run 042 the slew repair after global routing inserted 520 buffers in 286 nets and resized 28
cells (774 s); the setup repair then started at -445.9 ps (9,026 endpoints, TNS -687,192 ps),
worst at a copy of a connection's next-number clock gate
(``u_record_intake.g_conn[18].u_next_pn_gate``).
The setup repair reached -170.9 ps by its 1,050th move and was at move 1,291 (TNS of the
endpoints -439.5 ns) when the session's runs were stopped, about 3 h 30 min after its start; run 037's
repair ended at -170.1 ps. Its database was not saved, and it was not detail-routed.

Run 043: detailed routing and finishing
---------------------------------------

Run 043's global route went to the detailed router with ``DETAILED_ROUTE_END_ITERATION=1`` at 13
threads (``make finish FLOW_THREADS=13 DETAILED_ROUTE_END_ITERATION=1 RETX_GRT_REPAIR=0`` in its
own work folder): pin access 12 min 30 s, the route 1 h 27 min 31 s in all, 29.8 GB peak,
then fill, the final report and GDS by 04:14 (about 2 h from the end of global routing). The
router's count (DRT-0199) was 107,989 after iteration 0 and 38,438 after iteration 1 (run 037:
107,523 and 40,106). Of the 33,958 markers in the router's report, 10,943 lie at y 145 to
160 um, in the tops of the four bank channels, as in runs 027 and 037; the rest are spread over
the die, since the route stopped after its second iteration. By kind after iteration 1:
end-of-line keep-outs 14,480, corner spacing 8,162, shorts 5,600, metal spacing 4,721, EOL
3,154, cut spacing 1,385.

The flow's final report (extracted parasitics, both corners loaded) reads setup -505.9 ps (TNS
-1,107,989 ps) and hold -77.2 ps (TNS -21,339 ps). The worst setup path runs from the intake's
``last_next_pn[13]`` through the window compare and a commit decode, then through five wire and
slew buffers of the tree stage's repair, into the enable of a copy of connection 24's
next-number clock gate (``u_record_intake.g_conn[24].u_next_pn_gate.u_icg_copy19``): 1,372 ps
of data path, launched at 422 ps of clock latency and captured at 235 ps, since the gate copy
sits one leaf stage up the tree. On the launch side the trunk's level-3 and level-2 buffers
take 77.7 and 108.7 ps. The report gives the core clock 246.9 to 426.9 ps of latency at SS, a
skew of 179.9 ps. No repair ran on global-route parasitics, so the long nets that detour round
the bank row keep the sizes and buffers that placement estimates gave them (runs 026 and 028
showed 184 ps between a probe of the same route with and without the slew repair).

``runs/043-routed.png`` is the routed design (``flow/route_picture.py``).

Sign-off
--------

``make views FLOW_THREADS=2`` wrote every hand-off view of run 043: GDS, netlist, LEF abstract,
Liberty at the slow, typical and fast corners (each from a session of its own), both SPEF files
and the SDC of each mode.

``make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` ran the full ``signoff run`` on run 043's
results at b94499b, with the project's own checks beside it. It was stopped after about 1 h 35 min,
before its verdict, so that the work could land within the session; no figure was recorded to
``runs/signoff.csv``. The work folder was not the project's usual one, so ``lock`` found no
locked limits there (not applicable); ``signoff run --only lock`` in the project's folder passed
it (2 of 2 items). What had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 043
     - Run 037
   * - ``slack``, setup
     - -505.9 ps at SS (9,724 of 51,762 endpoints, TNS -1,108 ns), ``u_record_intake.last_next_pn[13]`` to a copy of ``g_conn[24].u_next_pn_gate``; -167.9 ps at TT (366 endpoints); met at FF
     - -253.4 ps at SS, met at TT and FF
   * - ``slack``, hold
     - -53.9 ps at SS (174, from ``scan_in[5]``), -58.5 ps at TT (380), -73.5 ps at FF (510, ``u_renumberer.stage_entry[62]`` into a rebuild-queue macro's ``wd_in[62]``)
     - -25.6 ps at TT, -49.0 ps at FF
   * - ``electrical``
     - 2,660 pins over the slew limit at SS (worst 1.029 ns), 1,395 at TT, 1,255 at FF; one pin 0.1 fF over its capacitance limit
     - 813, 280 and 320 slew pins
   * - ``drc``
     - 3 of 19 items pass; 2,868 judged markers in 16 rules on 157 of 782 windows (M3.S.6 814, M4.AUX.3 627, M4.S.2 444, M4.S.1 404, M2.S.6 212 and smaller)
     - 681 markers in 12 rules
   * - ``lvs``
     - 6 of 7 items pass; 953 shorts, VDD to VSS among them
     - 65 shorts
   * - ``rtl``
     - 7 of 8 items pass: every comparison passes, and the pending row had nothing under it (removed since); 3 of 72,120 compare points rest on 20,000 random cycles
     - fails, 4 of 6 items
   * - ``size``
     - 155,793 cells, buffers and ties aside (limit 150,000)
     - 153,030
   * - ``mutants``
     - 26 of 30 caught, 19 of 20 in control (2 of 2 items)
     - 25 of 30, 16 of 20
   * - ``gatesim``
     - 24 of 24 items pass
     - 24 of 24
   * - ``design``, ``structure``, ``bench``, ``coverage``, ``grid``, ``equiv``, ``placement``, ``crossings``, ``parasitics``, ``corners``
     - pass
     - pass
   * - ``routing``, ``clocks``, ``ir``, ``power``, ``macros``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults``, ``record``
     - not reported when the run was stopped
     - ``routing`` and ``goals`` open, ``clocks`` failed, ``levels``, ``faults`` and ``record`` not applicable, the rest passed

The project's own checks on run 043: ``scan_shift`` PASS (17 chains, 23,319 flops),
``reset_known`` PASS (40 control bits), ``clock_tree`` FAIL (426.9 ps insertion and 140.7 ps
skew at SS), ``cell_mix`` PASS (SLVT 9.2% of 186,812 cells, 95.2% of 23,319 flops gated),
``power_ratio`` FAIL (15.63 mW idle against 26.04 mW, 60.0%), ``gds_layers`` PASS, and
``utilization`` PASS (50.2% of the core).
