Spread placement with the leaf stage budgeted
=============================================

Two changes at placement, both from earlier runs. Run 015's detailed route left its violations
over dense islands of cells, which a placement density of 0.62 had packed around the macro row
while about a third of the core stayed empty, so the density is now 0.50. After the tree of
run 013 the worst endpoints were clock-gate copy enables, because a gate's clock pin stands one
leaf stage ahead of the flops that launch its enable, and placement had timed them with ideal
clocks. ``flow/leaf_budget.tcl`` now gives every flop's clock pin (not the gates' and not the
SRAMs') 100 ps of ideal latency, the leaf stage measured in run 013, for timing-driven global
placement and for the repair after detailed placement. Only those two sessions set it: the
stage SDC that the tree stage reads (``3_place.sdc``) does not carry it.

A check on the CI placement of 4bbf25c showed what the budget asks for: with 80 ps on the flops,
41 endpoints failed instead of one, all of them gate enables, worst -69.6 ps at
``u_range_walker.u_report_gate``.

Run 017 starts from the floorplan of the CI build of 4bbf25c, at 4 threads, with the trunk of
run 016 and ``TNS_END_PERCENT=0`` for the tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 016 (0.62, no budget)
     - Run 017 (0.50, 100 ps budget)
   * - Global placement
     - 944 s (CI, 8 threads)
     - 925 s
   * - Setup before placement repair
     - -301.2 ps
     - -356.0 ps (8,706 endpoints)
   * - Placement repair
     - 1,137 s, to -6.1 ps
     - 1,820 s, to -28.5 ps (TNS -222.6 ps), budget included
   * - Tree, before repair
     - -310.8 ps; latency 148.7 to 330.7 ps (both corners mixed, see below)
     - -231.6 ps; latency 149.6 to 345.4 ps (both corners mixed; 229.7 to 345.4 ps at SS)
   * - Tree, during repair at iteration 1,080
     - -95.4 ps (TNS -45,559 ps)
     - -60.0 ps (TNS -25,879 ps)
   * - Tree, end of setup repair
     - -93.7 ps (TNS -37,392 ps)
     - -54.9 ps (TNS -22,709 ps)
   * - Tree, after hold repair
     - -94.9 ps (TNS -89,818 ps), 4,955 hold buffers
     - -155.4 ps (TNS -97,430 ps), 5,594 hold buffers
   * - Hold after repair
     - +9.9 ps
     - +8.9 ps

Setup repair did better on the spread, budgeted placement, but hold repair then took 100 ps
back. The worst endpoints after it (``u_range_walker.job_largest_by_age[*]``) start at flops of
``u_range_walker.job`` whose output now passes two hold buffers (HB4xp67, 174 ps) before it
reaches the logic. The output net of such a flop also feeds the next flop's scan input, whose hold
the buffers repair, so the functional path pays for the scan path. The repair runs with
``-allow_setup_violations``. The hold repair needs to buffer the scan input alone, or the chains
need their own hook-up from each flop.

The latency ranges above come from a session with both corners loaded, and their low ends are
fast-corner figures. Taken one corner at a time on run 017's ``4_cts.odb``, SS
reads 229.7 to 345.4 ps and FF 149.6 to 236.8 ps. An earlier version of this record took the
150 ps of the ``u_record_intake.g_conn[*].largest_q`` flops for a short leaf stage at SS; it is
their fast-corner latency.

Global routing
--------------

Global routing of run 017's tree (4 threads) had no overflow after ten rerouting rounds, in
38 min, with 2,073,368 um of wire (run 016: 2,021,718 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              982224        539176           54.89%             0 /  0 /  0
    M3             1933601        849366           43.93%             0 /  0 /  0
    M4             1731654        714275           41.25%             0 /  0 /  0
    M5             1780271        424634           23.85%             0 /  0 /  0
    M6             1089774        323047           29.64%             0 /  0 /  0
    M7             1092786         96851            8.86%             0 /  0 /  0

On global-route parasitics at SS, against run 016:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - Clock latency, min to max
     - 261.8 to 449.3 ps
     - 263.2 to 460.5 ps
   * - Setup WNS
     - -483.6 ps
     - -368.5 ps
   * - Setup TNS
     - -1,284,902 ps
     - -917,180 ps
   * - Failing setup endpoints
     - 9,859
     - 9,590
   * - Hold WNS
     - -20.8 ps (21 endpoints)
     - -3.5 ps (1 endpoint)

The worst endpoints of run 017 are the intake's per-connection ``aux_q`` registers. Neither run
has had the repair that follows global routing.

Detailed routing, first iteration
---------------------------------

One iteration of detailed routing on this global route (``DETAILED_ROUTE_END_ITERATION=0``,
no antenna rounds, 11 threads) took 34 min at a peak of 28.1 GB and left 95,822 violations,
against 126,265 after the same iteration in run 015 (density 0.62, M2 and M3 reduced by 0.30 and
0.15). End-of-line keep-outs on M2 fell from 30,996 to 24,877 and M2 shorts from 8,676 to 4,530::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     212      0   1487      0  11283      0   7359      0    355      0     15      0      4
    CutSpcTbl            0      0      0      0      0    837      0    718      0    258      0     54      0
    EOL                  0      0   4268      0    928      0    585      0     48      0     15      0      3
    Metal Spacing        0      0   1626      0   4484      0   1868      0    115      0     67      0     23
    Recheck             48      0   8118      0   5491      0   1772      0    522      0    132      0     13
    Short                0      2   4530    178   2087     82   2947    104   1015     61    455      7     25
    eolKeepOut           0      0  24877      0   3077      0   3248      0    344      0     66      0      9

The later iterations were not run.
