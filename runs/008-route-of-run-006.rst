Routing of the run-006 placement
================================

This run takes the placed database of run 006 (commit 4209fae) with the tree stage of run 007
(clock gates split at their flops, hold repaired at both corners) through ``make grt``,
``make route`` and on toward ``make finish views``, with the scripts of a06595c and 8 threads.
The aim was the first complete sign-off verdict on a detailed-routed database of the current
RTL, however dirty, since the macro rows of ec873e7 removed the cause of DRT-0255 in run 005.

Global routing
--------------

The layer adjustments of ``flow/route_layers.tcl`` cleared every overflow again, now on the
database with 15,180 hold buffers. It took 36 min (434% CPU) and 5.2 GB::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1337698        587146           43.89%             0 /  0 /  0
    M3             2072379        774057           37.35%             0 /  0 /  0
    M4             1683502        563662           33.48%             0 /  0 /  0
    M5             1738429        395842           22.77%             0 /  0 /  0
    M6             1068703        304824           28.52%             0 /  0 /  0
    M7             1071646        112758           10.52%             0 /  0 /  0
    Total          8972357       2738289           30.52%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1913050 um

Detailed routing
----------------

Pin access found a way onto every SRAM pin this time; no DRT-0255 or DRT-0419 was reported. The
first iteration ended with 110,831 violations after 49 min, at a peak of 26.8 GB. Most of them
are end-of-line keep-outs and corner spacing on M2 and M3, with shorts spread over M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing     160      0   1929      0  12654      0   7639      0    449      0     26      0      2
    EOL                  0      0   5300      0   1323      0    667      0     93      0     17      0      3
    Metal Spacing        1      0   2114      0   5778      0   1848      0    377      0     77      0     59
    Short                0      5   7377    338   3107    110   2952    121   1209     61    591     38     99
    eolKeepOut           0      0  27006      0   4165      0   3840      0    582      0     87      0     12

The second iteration took 51 min and ended with 34,312 violations, most of them on M2 and M3
again. The third had reached only 32,253 by 60% of the die after another 16 min, when we stopped
the run at 2 h 27 min of detailed routing, since it could not finish and be signed off within
the session and its placement is superseded by run 010::

    [INFO DRT-0199]   Number of violations = 110831.     (iteration 0, 48 min 54 s, peak 26.8 GB)
    [INFO DRT-0199]   Number of violations = 34312.      (iteration 1, 51 min 7 s, peak 27.6 GB)
        Completing 60% with 32253 violations.            (iteration 2, stopped)

So no routed database, GDS, SPEF or full sign-off verdict came from this run. A finished route of
this database would not have met timing either: setup after its tree and hold repair was
-661.2 ps (run 007), with the RTL of run 006 and the tree of run 007.

Not done
--------

The final database, GDS, SPEF, views and ``signoff run`` on them. The next route starts from the
placement of run 010 with the tree of run 009. At this size detailed routing needs more than two
iterations of about 50 min each and about 28 GB, so it has to start early in a session.
