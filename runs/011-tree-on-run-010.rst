Clock tree on the run-010 placement, first attempt
==================================================

This run took the placed database of run 010 (commit 7526646) through ``make cts`` with the
scripts of that commit and 4 threads (``do-4_1_cts do-4_cts``): the own core-clock trunk of run
009, ``repair_design`` on the enable nets, then setup repair after the tree (worst 5% of the
failing endpoints, no gate cloning) and hold repair, with both corners loaded. Figures are from
the tree stage's log.

Tree
----

296 clock gates became 3,373 (3,077 copies added at 16 flops within 25 um), 2,716 ungated flops
stand behind 331 leaf drivers, 3,716 leaf drivers in all, under 344 trunk buffers in 7 levels
(branching 2 2 4 4 4).

Timing
------

After the tree and ``repair_design``, before any timing repair: setup -326.6 ps and hold -38.3 ps,
4,807 endpoints failing setup. The clock gates' clock pins stand one stage ahead of the flops
that launch their enables::

    Clock core_clk
      331.8 source latency u_loss_detector.kind[0]$_DFF_P_/CLK ^
     -230.3 target latency u_record_intake.g_conn[3].u_slot_gate.u_icg_copy17/CLK ^
       30.0 clock uncertainty
      -12.1 CRPR
    --------------
      119.4 setup skew

Setup repair went from -326.6 to -133.2 ps by iteration 380, -87.2 ps by 780, and -78.1 ps
(TNS -86,021 ps) by iteration 1,120, about an hour in. Its worst endpoint through the run was an
enable or test-enable pin of a copy of an intake per-connection gate (``u_slot_gate``, 96 flops,
and ``u_next_pn_gate``, each split into up to 22 copies), and once ``u_range_walker.u_job_gate``.
In its first iterations the worst was the SE pin of such a copy, fed by ``scan_en``.

Outcome
-------

Stopped with the session while setup repair was still running, so hold repair, insertion and
skew of this tree were not measured and no database was kept. It decided two things: ``scan_en``
is timed at the core period by the flow's SDC, which no sign-off mode does (run 012 changes that),
and the enables of gates split over bit-sliced flops are the remaining setup class after the tree.
