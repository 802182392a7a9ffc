Routing of the run-013 tree
===========================

This run takes the tree-stage database of run 013 (run-010 placement, scripts of cc5f8c8)
through ``make grt``, ``make route`` and ``make finish`` from a checkout of aeb5cf6, whose RTL is
that of 7526646 and so matches the netlist. The aim is the first complete sign-off verdict on a
detailed-routed database, however dirty. To fit routing, finishing and the full sign-off run
into the session, detailed routing was capped with ``DETAILED_ROUTE_END_ITERATION=1`` and the
antenna rounds after it were left out (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), both on the command
line. Global routing ran with 8 threads, detailed routing and finishing with 14.

Global routing
--------------

No overflow, in 31 min at a peak of 5.6 GB, with the layer adjustments of
``flow/route_layers.tcl``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1390619        645264           46.40%             0 /  0 /  0
    M3             2153416        843518           39.17%             0 /  0 /  0
    M4             1749451        607204           34.71%             0 /  0 /  0
    M5             1797066        404284           22.50%             0 /  0 /  0
    M6             1100590        294458           26.75%             0 /  0 /  0
    M7             1105639        106566            9.64%             0 /  0 /  0
    Total          9296781       2901294           31.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2037052 um

Detailed routing
----------------

Pin access took 10 min. The first iteration ended with 126,265 violations after 24.5 min at a
peak of 28.2 GB, again mostly end-of-line keep-outs on M2 and corner spacing on M3, as in run 008::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     166      0   2262      0  14761      0   8426      0    427      0     16      0      1
    CutSpcTbl            0      0      0      0      0   1239      0    816      0    218      0     76      0
    EOL                  0      0   6207      0   1770      0    751      0     86      0     17      0      1
    Metal Spacing        1      0   2556      0   6837      0   2199      0    160      0     46      0     14
    Recheck             47      0   8940      0   5970      0   1745      0    545      0    144      0     17
    Short                0      2   8676    392   3673    111   3604    112   1067     47    448     11     36
    eolKeepOut           0      0  30996      0   5617      0   4376      0    543      0     90      0      3

The cap of one turned out to mean two iterations: the router went on to its second iteration,
which was running when this record was written. Its result, finishing and the sign-off run on
the final database are not in this record.
