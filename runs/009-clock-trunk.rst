Core-clock trunk of our own
===========================

This run replaces the tree builder's core-clock tree with one that the tree stage builds itself,
on the placed database of run 006 (commit 4209fae). The scripts are ``flow/cts_setup.tcl``,
``flow/cts_repair.tcl`` and the clock-tree section of ``flow/config.mk``. The full tree stage ran as ``do-4_1_cts do-4_cts`` (the recipe of
``make cts``) with 3 threads. Insertion and skew are from ``scripts/clock_tree.sh`` at SS on a
SPEF from ``estimate_parasitics -placement`` of the finished tree-stage database, with the 12
SRAM clock pins among the sinks. Slack figures are from the tree stage's own log, with both
corners loaded. The path classes come from a session at SS or FF alone on the same tree, built
the same way in a scratch session and taken before hold repair.

Cause
-----

Run 007 left three costs in every clock path. The clock port's BUFx4 drove 120 um of wire to
the first buffer (77 ps, 150 ps of slew). The tree builder took the clock gates for macros with
an insertion delay, built one tree to them over 4 to 9 buffers, and then padded every other
branch to the slowest gated one, so the ungated flops sat 10 buffers deep. And a gate whose
flops were fewer than 16 was never split, so 134 gates still drove flops over more than 45 um
(the ``next_pn`` gates of the intake over 200 to 228 um).

Those costs also set the timing after the tree. The SRAM clock pins, hung on register leaves after
the tree, arrived up to 136 ps after the flops that drive their inputs (hold skew -183.7 ps at
``u_renumberer.u_queue_even``), and the gates' clock pins stood up to 236 ps ahead of the
flops that launch their enables (setup skew 266.5 ps)::

    Clock core_clk
      486.8 source latency u_record_intake.last_next_pn[4]$_DFFE_PP_/CLK ^
     -250.3 target latency u_record_intake.g_conn[20].u_next_pn_gate.u_icg/CLK ^
      266.5 setup skew
      354.8 source latency u_renumberer.stage_valid[1]$_SDFF_PN0_/CLK ^
     -490.8 target latency u_renumberer.u_queue_even.u_macro/clk ^
     -183.7 hold skew

Fix
---

Every flop and SRAM clock pin now sits behind exactly one leaf driver, and every leaf driver
sits at the same depth below the clock pin:

- Each clock gate drives at most 16 flops within 25 um (half-perimeter), with no minimum group,
  and copies of it drive the rest. The gates are ``ICGx4_ASAP7_75t_SL`` and stand at the centre
  of their flops. This gives 2,865 gates for the 296 of the RTL.
- The 2,710 ungated flops are grouped the same way, each group behind a ``BUFx4f`` (324 leaf
  drivers), and each SRAM clock pin gets a ``BUFx12f`` beside the macro.
- A trunk of ``BUFx16f_ASAP7_75t_SL`` over the 3,201 leaf drivers cuts them into parts of equal
  count: twice in two, then three times in four, so 256 clusters of about 12 leaf drivers. Each
  buffer stands at the centre of its children's bounding box, moved off any macro. The root
  buffer stands right under the clock pin.
- The tree builder then builds only the fabric clock (``-clk_nets`` with ``hclk`` and its gated
  nets), and ``repair_design`` buffers the enable nets that now reach the gate copies.

With the trunk the path is the port, 7 trunk buffers, the leaf driver and the flop. On the
latest flop at SS the stages take 18, 24, 48, 32, 36, 51, 26, 25 and 31 ps (early derate)::

     17.9 1128.9 ^ core_clk (in)
     24.1 1153.0 ^ clock_trunk_root_344/Y (BUFx16f_ASAP7_75t_SL)
     47.9 1201.0 ^ clock_trunk_level5_343/Y (BUFx16f_ASAP7_75t_SL)
     ...
     24.8 1370.2 ^ clock_trunk_cluster_25/Y (BUFx16f_ASAP7_75t_SL)
     30.5 1400.7 ^ u_record_intake.g_conn[18].u_slot_gate.u_icg_copy6/GCLK (ICGx4_ASAP7_75t_SL)

The clock wires are now estimated as they route: ``route_layers.tcl`` puts clocks on M5 to M7,
where every horizontal wire is on M6 (12 ohm/um) and a vertical one on M5 (19 ohm/um) or M7, so
``set_wire_rc -clock -layers {M5 M6}`` replaces ``-layer M5``. On the old M5-only estimate the
same tree reads 349.1 ps and 54.2 ps.

The trunk nets are named ``<buffer>_net``. In the first trial they had the buffers' own names,
and SPEF, which writes a net's nodes and an instance's pins alike as ``NAME:INDEX``, lost every
trunk wire (STA-1652) while ``clock_tree.tcl`` read 231.5 ps. That script now fails when any
tree driver is not fully annotated. It failed on that SPEF (``1366 tree drivers without full
parasitics``) and passes on this run's.

Trials
------

Each trial built the tree in a scratch session on the placed database (SS only), legalized it
and wrote a placement SPEF, and was measured by ``clock_tree.tcl`` at SS. All use ICGx4 gates,
BUFx4f leaf drivers for the ungated flops and BUFx12f for the SRAMs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, skew (ps)
     - What it showed
   * - gates at 25 um and 16 flops, trunk cut in four from the top, BUFx24, M5 estimate
     - 231.5, 23.2 (not valid)
     - trunk nets named as their buffers, so the SPEF lost every trunk wire. The top buffer drove
       about 400 um of wire (61 to 89 ps a stage at FF)
   * - as above, cut in two four times, then in four twice
     - 399.1, 57.3
     - every stage took 30 to 53 ps, with one level more than needed
   * - gates at 40 um and 32 flops, same trunk
     - 409.0, 71.8
     - 1,831 leaf drivers, but slower gates and a wider spread
   * - gates at 25 um, cut in two twice, then in four three times
     - 376.3, 54.4
     - gated, ungated and SRAM pins all 322 to 376 ps, mean 355 ps
   * - gates at 40 um, cut in two twice, then in four twice
     - 383.1, 69.7
     - one stage less, but clusters of 29 gates and slower gates
   * - the 376.3 ps tree on the M5 and M6 estimate
     - 365.5, 49.0
     - horizontal wires on M6 take 11 ps off
   * - as above, BUFx16f in place of BUFx24
     - 339.6, 48.9
     - BUFx16f is faster below 50 fF. This is the tree of the run
   * - gates at 30 um and 24 flops, clusters of 24
     - 343.2, 53.0
     - 2,265 gates, but no stage saved

Results
-------

The tree stage ran in 18 min 41 s with 3 threads and a peak of 3.2 GB::

    [INFO FLW-1010] clock gates: 296 placed at their flops, 2569 copies added
    [INFO FLW-1012] clock tree: 2710 ungated flops behind 324 leaf drivers, 3201 leaf drivers in all
    [INFO FLW-1013] clock trunk: 344 buffers, 7 levels above the leaf drivers (branching 2 2 4 4 4)
    worst slack max -358.3
    worst slack min -31.8
    [INFO RSZ-0046] Found 5890 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5909 hold buffers.
    worst slack min 9.2

``scripts/clock_tree.sh`` on that database::

    clock_tree SS func sinks 22990 insertion 339.6 skew 48.9 slew 85.3 slew_limit none unclocked 0 tree_pins 30294
    clock_tree TT func sinks 22990 insertion 270.0 skew 42.3 slew 79.9 slew_limit none unclocked 0 tree_pins 30294
    clock_tree FF func sinks 22990 insertion 233.7 skew 39.3 slew 78.9 slew_limit none unclocked 0 tree_pins 30294
    clock_tree: PASS at SS insertion 339.6 ps (limit 350), skew 48.9 ps (limit 80)

The shift mode reads the same. The "before" column is the tree stage of run 007 on the same
placement (6 threads). Its insertion and skew were measured here on its finished database, with
the M5 estimate that it was built for.

.. list-table:: Core clock and the tree stage, run-006 placement
   :header-rows: 1

   * - Figure
     - Before (run 007 scripts)
     - After (this run)
   * - Insertion, skew at SS, M5 estimate (ps)
     - 490.8, 118.8
     - 349.1, 54.2
   * - Insertion, skew at SS, M5 and M6 estimate (ps)
     - not measured
     - 339.6, 48.9
   * - Gated / ungated flops / SRAM clock pins at SS (ps)
     - 372 to 443 / 388 to 494 / 401 to 498 (run 007 trial)
     - 291 to 340 / 292 to 332 / 306 to 334
   * - Worst slew on the tree at SS (ps)
     - 204.2
     - 85.3
   * - Clock gates, core-clock buffers
     - 1,088, 5,454 (run 007 trial)
     - 2,865, 680
   * - Setup WNS after the tree, before hold repair (ps)
     - -613.9
     - -358.3 (after ``repair_design``)
   * - Hold WNS after the tree at FF, endpoints taken by hold repair (RSZ-0046)
     - -113.9 ps, 14,475
     - -31.8 ps, 5,890
   * - Hold buffers, hold WNS after repair
     - 15,180, -60.0 ps (ACK buffer SRAM inputs)
     - 5,909, +9.2 ps
   * - Setup WNS, TNS after repair (ps)
     - -661.2, -1,294,812
     - -358.3, -1,092,455
   * - Cell area, utilization
     - 40,688 um2, 58%
     - 38,557 um2, 55%
   * - Run time, peak memory
     - 27 min 39 s (6 threads), 3.6 GB
     - 18 min 41 s (3 threads), 3.2 GB

The placement itself reads -313.6 ps and -531,152 ps with ideal clocks. Sorted by endpoint
(a session on the tree before hold repair, ``repair_design`` done, SS only):

.. list-table:: Setup at SS by endpoint class
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the tree
   * - Flop data pins
     - 7,288 failing, -313.6 ps, TNS -528,659 ps
     - 8,205 failing, -354.2 ps, TNS -774,626 ps
   * - Clock gate enables
     - 45 failing, -108.6 ps, TNS -2,493 ps
     - 1,465 failing, -358.3 ps, TNS -244,552 ps
   * - Clock gate test enables (``scan_en``)
     - none failing
     - 851 failing, -260.5 ps, TNS -67,152 ps

Flop data paths lost a median of 23 ps and at most 89 ps, which is what the tree should cost.
Two flops in different halves of the die share only the root and the top trunk buffer
(about 110 ps), so the 5% derates on the other 230 ps of each clock path take about 23 ps, and
launch and capture differ by up to the 49 ps of skew. The worst path, the ACK buffer's head
flags into ``u_record_intake.lookup_held[27]``, went from -313.6 to -354.2 ps.

The clock gates are the loss that the tree causes. A gate's clock pin is one driver ahead of its
flops, so its enable loses the gate's own delay (about 30 ps) besides the derates. The larger cost
is the copies. A gate's enable now has to reach every copy across the whole spread of its flops,
and ``repair_design`` buffers it as a chain. The 32 ``u_slot_gate`` enables failed by up to
108.6 ps at placement, and now 405 of their copies fail by up to 358.3 ps. The path ends in four
slew and wire buffers of 42 to 48 ps each::

    Startpoint: u_range_walker.stage4_conn[5]$_DFFE_PP_
    Endpoint: u_record_intake.g_conn[2].u_slot_gate.u_icg_copy14
      42.9 1515.5 v load_slew45057/Y (BUFx3_ASAP7_75t_L)
      43.2 1558.7 v load_slew45056/Y (BUFx3_ASAP7_75t_L)
      47.9 1606.6 v wire45055/Y (BUFx4f_ASAP7_75t_L)
      42.3 1648.9 v load_slew45054/Y (BUFx4f_ASAP7_75t_L)
       2.5 1353.6 ^ u_record_intake.g_conn[2].u_slot_gate.u_icg_copy14/CLK (ICGx4_ASAP7_75t_SL)
     -358.3   slack (VIOLATED)

The ``next_pn`` gates (5 failing at placement by up to 33.6 ps, now 505 copies by up to
301.5 ps) and the ACK buffer's FIFO gates (4 by up to 30.9 ps, now 112 copies by up to 255.0 ps)
are the same case. Keeping one gate for flops that are spread over 200 um would not avoid it,
since that gate's clock pin would then stand two or three buffers ahead of its flops, which costs
the enable about as much as the wire. The ``scan_en`` class is the flow's functional-rate
timing of the test enable, which now reaches 2,865 gates. Sign-off holds ``scan_en`` by case
analysis in ``func`` and times it at 100 MHz in ``shift``.

Hold before repair was -31.8 ps at FF: 600 scan-in pins, 349 data pins and 252 SRAM write-data
pins below zero. The worst is a scan path between flops on different trunk branches, whose
capture branch passes ``clock_trunk_level2_42``, the trunk buffer with the longest input wire
(46.3 ps at FF, against 19 to 26 ps for the other level-2 stages on these paths).

What failed or went unchecked
-----------------------------

- Every figure rests on placement estimates of the wires. The routed tree, its extracted
  insertion and skew, and sign-off's ``clocks`` check were not run. The insertion has 10 ps to
  spare on this estimate, so it must be measured again after routing.
- Setup repair stays off in the tree stage, and the gate enables are not mended. A trial of
  ``repair_timing -setup -repair_tns 5`` on this tree (10,912 failing endpoints, 545 taken) was
  stopped after 30 minutes with 3 threads, still in its first iteration.
- Four trunk buffer inputs (on the long level-2 wires) are over 60 ps of slew at TT, 79.9 ps
  at worst, against 33.8 ps at most at the flops' clock pins. Whether sign-off's clock slew
  limit of 60 ps at TT covers those pins was not checked.
- Sign-off's window for port registers around the mean clock arrival was not checked against
  the 49 ps of skew.
- The equivalence check has not seen the 2,569 gate copies or the gates moved to
  ``ICGx4_ASAP7_75t_SL``, and clock power and the SLVT share were not measured.
- The fabric clock tree (skew 99.7 ps) is the tree builder's, as before.
- ``flow/flow.mk`` passes ``NUM_CORES=8`` to the flow, so this run used the same recipe with 3
  threads rather than ``make cts`` itself.
