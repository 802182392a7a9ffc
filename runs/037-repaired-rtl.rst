Layout of the repaired RTL
==========================

Run 037 is the flow's defaults (bank channels, the trunk of ee0614f, the repair after global
routing) on the RTL of 2b1a445, from synthesis at 8 threads (``make grt FLOW_THREADS=8`` at
2b1a445 with the tree-stage change of b9f7921), beside a CI run for most of its placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037 (RTL of 2b1a445)
     - Run 036 (RTL of 5838d40)
     - Run 027 (RTL of 28a1138)
   * - Cells after synthesis
     - 166,195 (35,156 um2)
     - 165,895 (35,087 um2)
     - 169,507 (35,304 um2)
   * - Setup at SS before the placement repair (leaf budget included)
     - -372.6 ps (7,625 endpoints)
     - -379.1 ps (8,683 endpoints)
     - not recorded
   * - Setup at SS after the placement repair
     - -149.0 ps (TNS -95,647 ps, 3,313 endpoints)
     - -78.9 ps (TNS -146,399 ps, 5,394 endpoints)
     - -51.6 ps (TNS -8,400 ps)

Global placement took 9 min 17 s and the placement repair 21 minutes (2,983 cells resized, 195
buffers). The worst endpoint after the repair is the enable of the walker's report clock gate
(``u_range_walker.u_report_gate.u_icg/ENA``), as in run 036, and the worst before it a span
register of the record intake (``u_record_intake.g_conn[30].span_q[4]``).

``runs/037-placed.png`` is the placed design (``flow/picture.py``): the logic of each bank pair
is packed at the top of its channel, as in run 027.

In the tree stage the fabric-clock step of b9f7921 moved no buffer (FLW-1019: 0 buffers), and
the stage's legalization passed.

Where the placed misses are
---------------------------

Failing endpoints at SS after the placement repair, grouped by path (a report session on a copy
of the placed database with the flow's derates and leaf budget, which gives the flow's -149.0 ps
and TNS -95,647 ps; run 036's figures from the same script):

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - Worst (ps)
     - TNS (ns)
     - Run 036 worst / TNS
   * - walker byte report into the report gate's enable
     - 6
     - -149.0
     - -0.3
     - -78.9 / -0.1
   * - walker ACK stage 1 (``stage2_top_distance``, ``frame_largest``)
     - 168
     - -102.9
     - -4.8
     - -67.0 / -9.1
   * - intake window check to commit and ``rec_ready``, and the slot flags behind it
     - 1,452
     - -94.2
     - -43.7
     - -49.9 / -6.0
   * - walker RTT sample (``sample_latest``)
     - 8
     - -91.6
     - -0.3
     - -60.5 / -0.2
   * - intake lookup multiplexer (``lookup_*``)
     - 154
     - -90.2
     - -6.0
     - -55.7 / -2.6
   * - walker and detector marks into the intake's slot flags
     - 1,064
     - -79.6
     - -22.2
     - -68.2 / -83.9
   * - walker job loop (``job``, ``remaining``)
     - 284
     - -77.0
     - -15.3
     - -61.4 / -8.7

The worst path (38 cells over 269 um, so logic rather than wire) runs from a bank lane register
through the size select and three chained 24-bit sums of the walker's byte report to the non-zero
test of its report enable; no repair touched it. Before the repair runs 036 and 037 are alike
(-379.1 and -372.6 ps), and the repair, which works on the worst 5% of endpoints, cleared
different groups in each, so the order of the groups is not stable between runs. The slot flags
of the intake carry about 66 ns of the TNS. Three repairs lengthened failing paths, by reading of
the cell chains: the base-advance term of 7206a19 is a fourth operand of the window sums, the
arming term of 9feea86 steers the intake's lookup multiplexer, and the oldest-first read of
7172159 makes the second lane and the job's end wait for the first lane.

Changes that these paths suggest, none made: a report enable from non-zero flags of the addends
instead of their sums (no latency); the base-advance term registered at stage 1; a tag bit in
place of the lane select on the RTT sample; registered one-hot selects for the lookup
multiplexer; a mark request raised without reducing the masks; and registered remaining-record
flags for the job's end.

The tree stage
--------------

The tree stage took 32 minutes. After the tree and its hold repair (4,913 hold buffers, 780
buffers in 183 nets from the slew repair) the flow reads setup -290.8 ps at SS (TNS -492,058 ps)
and hold +9.2 ps, against -336.7 ps (TNS -310,784 ps), 4,839 hold buffers and +10.0 ps for run
027.

Global routing
--------------

The global-route stage took 2 h 23 min at 8 threads, 2 h of it in the setup and hold repair. The
global route has no overflow (2,193,825 um, 57.7% of M2 and 45.6% of M3 used).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 027
   * - Slew repair after global routing
     - 243 nets, 431 buffers
     - 272 nets, 456 buffers
   * - Setup at the start of the timing repair
     - -422.4 ps (8,183 endpoints)
     - -405.8 ps (7,808 endpoints)
   * - Setup at the end of the timing repair (its own report)
     - -170.1 ps (7,177 endpoints, TNS of the endpoints -364,416 ps)
     - -153.9 ps (6,823 endpoints)
   * - Hold repair after global routing
     - 890 endpoints, 1,050 buffers
     - 852 endpoints, 945 buffers

The repair resized 2,572 cells (2,058 of them threshold swaps), inserted 203 buffers and cloned
16 cells. Its worst endpoint at the end is the enable of a copy of the walker's report clock gate
(``u_range_walker.u_report_gate.u_icg_copy3/ENA``), the same group as after placement. The
global-route probe of runs 024 to 028 was not run on this database.

Detailed routing and finishing
------------------------------

The global route was detail-routed with ``DETAILED_ROUTE_END_ITERATION=4`` at 12 threads
(``make finish FLOW_THREADS=12 DETAILED_ROUTE_END_ITERATION=4``, 1 h 55 min for the route, 29.6
GB peak, 2 h 13 min with fill, the final report and GDS). The router's count (DRT-0199):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 037
     - Time
     - Run 027
   * - 0
     - 107,523
     - 16 min (after 5 min of pin access)
     - 102,205
   * - 1
     - 40,106
     - 16 min
     - 34,182
   * - 2
     - 36,571
     - 14 min
     - 31,081
   * - 3
     - 14,019
     - 31 min
     - 10,105
   * - 4
     - 12,162
     - 28 min
     - 8,195

Of the 12,162 markers left, 11,413 lie at y 150 to 160 um, in the tops of the four bank
channels (x 90, 140, 190 and 230 to 250 um), as in run 027: end-of-line keep-outs 4,997 (M2
1,905, M3 1,325, M4 1,039), shorts 2,748 (M2 1,021, M3 968, M4 460), corner spacing 1,345, metal
spacing 1,078. The flow's final report (extracted parasitics) reads setup -253.4 ps (TNS
-524,679 ps) and hold -49.0 ps (TNS -528 ps), against -257.2 ps and -2.6 ps for run 027.
``runs/037-routed.png`` is the routed design (``make route-picture``).

``make views FLOW_THREADS=2`` wrote every hand-off view of this run in 15 minutes: GDS, netlist,
LEF abstract, Liberty at the slow, typical and fast corners (each from a session of its own),
both SPEF files and the SDC of each mode (``retx_slice_func.sdc``, ``retx_slice_shift.sdc``).

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran the full ``signoff run`` on this
run's results at 8d1638b (RTL of 2b1a445), with the project's own checks beside it. It took
1 h 58 min, most of it in the ``routing`` check, and ended::

    SIGNOFF FAIL retx_slice (not signed off): 18 passed; failed: rtl, clocks; open: mutants, size, routing, drc, lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``clocks`` had no pending row when the run started; both have one now. Power at the
sign-off corner is 92.44 mW. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 037
     - Run 027 (``--only``) or 023 (full)
   * - ``slack``, setup
     - -253.4 ps at SS (7,314 of 51,604 endpoints, TNS -524.7 ns), ``u_ack_buffer.head_conn[5]`` to ``u_record_intake.lookup_held[2]``; met at TT and FF
     - -257.21 ps at SS (7,227 endpoints, TNS -493.4 ns), -3.78 ps at TT (027)
   * - ``slack``, hold
     - met at SS; -25.6 ps at TT (3 endpoints), -49.0 ps at FF (96), from ``u_record_intake.g_pool[2].entry_word[21]`` into a record bank's ``wd_in[21]``
     - -3.57 ps at FF (28 endpoints) (027)
   * - ``electrical``
     - 813 pins over the slew limit at SS (worst 0.813 ns), 280 at TT, 320 at FF; capacitance within limits
     - 900, 318 and 349 (027)
   * - ``clocks``
     - fails: port register skew 58.8 ps at SS against 55.55 ps (5 of 795 port registers, ``u_record_intake.g_conn[14].held_q[29]``)
     - passes (027)
   * - ``drc``
     - 3 of 19 items pass; 681 markers in 12 rules (M4.S.2 158, M5.S.2 144, M3.S.6 130, M2.S.6 114, M4.AUX.3 60 and smaller), on 157 of 782 windows
     - 214 markers (027)
   * - ``lvs``
     - 65 shorts, VDD to VSS among them
     - 83 shorts (027)
   * - ``routing``
     - 4 of 45 items pass; 12,181 markers with 2,772 shorts (end-of-line keep-outs 4,997, corner spacing 1,345)
     - 4 of 44 items, 8,195 markers with 1,663 shorts (027)
   * - ``goals``
     - 4 of 5 items pass; ``bench_ack1_cycles`` 41 against 10
     - 5 of 5 (023)
   * - ``rtl``
     - fails: 4 of 6 items pass; 5,411 registers' next states differ and 2,129 registers are not matched (the whole ACK buffer among them), 72 bank macro inputs differ
     - passes (023)
   * - ``size``
     - 153,030 cells, buffers and ties aside (limit 150,000)
     - 155,980 (023)
   * - ``mutants``
     - 25 of 30 (83.3%), 16 of 20 in control
     - passes (023, on the RTL of 28a1138)
   * - ``gatesim``
     - 24 of 24 items pass (synthesized and final netlists, every declared run, four starts)
     - 18 of 18 (023)
   * - ``equiv``, ``grid``, ``ir``, ``power``, ``parasitics``, ``corners``, ``macros``, ``exceptions``, ``constrained``, ``sdc``, ``placement``, ``structure``, ``crossings``, ``bench``, ``coverage``, ``design``, ``lock``
     - pass
     - pass (023)

The ``rtl`` failure is not understood yet. Its register matching finds one register of the final
netlist with no partner (``u_loss_detector.kind[2]``: synthesis recoded the three-valued job kind
as one-hot) and 30 RTL registers with none (bits of ``u_range_walker.job_largest_other``, whose 32
bits hold one of two alternating patterns, so synthesis merged them); the differing registers lie
in the loss detector (1,308), the walker (1,054) and the record intake (3,049). The synthesized and
final netlists agree (``equiv`` passes), and both pass every declared bench run from four starts
(``gatesim``), so no functional fault of the netlist has been seen; the RTL of 28a1138 passed
``rtl`` on run 023. The check's points file was read, its logs give no more. One reading, not
tested: ``job_largest_other`` has no reset, so from an arbitrary start its RTL bits are free while
the netlist's merged bits are equal, and the one-hot job kind has codes that the binary one lacks;
a comparison from matching start states can then see next states that differ only outside the
states that the design reaches, and the bank addresses, which the walker's read slot selects, and
everything read through them would follow. The register came with the oldest-first read of
7172159, after run 023.

The project's own checks (``make own-checks``) on this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 037
     - Run 023
   * - ``scan_shift``
     - PASS, 17 chains, 23,176 flops
     - PASS, 23,115 flops
   * - ``reset_known``
     - PASS, 40 control bits known
     - PASS
   * - ``clock_tree``
     - FAIL, 397.8 ps insertion and 109.4 ps skew at SS (limits 350 and 80)
     - FAIL, 506.1 and 194.8 ps; run 027 365.5 and 69.0 ps
   * - ``cell_mix``
     - PASS, 95.1% of 23,176 flops gated, SLVT 9.3% of 184,828 cells
     - PASS, 95.3%, 8.8%
   * - ``power_ratio``
     - FAIL, 15.67 mW idle against 26.41 mW at full load, 59.3% (limit 15%)
     - FAIL, 58.0%
   * - ``gds_layers``
     - PASS, no shape on V7, M8, V8 or M9
     - PASS
   * - ``utilization``
     - PASS, 49.9% of the core
     - PASS, 50.1%

No ECO round ran on this route: the round of ``flow/eco.tcl`` last ran at da0b8dc (run 035).

Checks of the synthesized netlist
---------------------------------

``signoff run --only size`` reads 153,030 cells, buffers and ties aside, against 150,000 (run
023: 155,980). ``signoff run --only gatesim`` passes every one of the twelve declared runs on the
synthesized netlist from three random starts and from all ones (12 of 13 items); the thirteenth
item, the final netlist, errs because this run has no routed database yet::

   synth/test=faults_walker pass passes from seed1, seed2, seed3, ones
   synth/test=faults_detector pass passes from seed1, seed2, seed3, ones
   final/build error files.odb: there is no file build/flow/results/asap7/retx_slice/base/6_final.odb

The own ``reset_known`` check on the synthesized netlist::

   reset_known: PASS 40 control bits known in every sample, through 400 core cycles after reset
