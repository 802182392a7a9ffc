ECO round with setup repair
===========================

Run 033 asks what setup repair on the routed database gains, as the ECO round of
``flow/eco.tcl`` does it with ``RETX_ECO_SETUP=1``. It started from run 027's routed database
(``5_3_fillcell.odb``, routed with iterations 0 to 4), with the round's code of 8b20f67, at 8
threads, beside run 032, which ran the same round without setup repair.

The round extracted run 027's route with OpenRCX, read the SPEF at both corners and sourced the
flow SDC again so that port budgets count from the routed tree. From there it read setup -257.2 ps
(TNS -493,351.5 ps, 7,225 endpoints) and hold -4.2 ps (37 endpoints), the figures of
``signoff``'s ``slack`` check on run 027 within 1 ps for setup. Slew repair came first (as in run
032), then ``repair_timing -setup`` on the worst 5% of endpoints, without pin swapping, buffer
removal or gate cloning:

.. list-table::
   :header-rows: 1

   * - Point in the repair
     - Worst setup slack
     - TNS
   * - after the slew repair
     - -257.2 ps
     - -490,582.0 ps
   * - iteration 10
     - -208.8 ps
     - -490,581.9 ps
   * - iteration 270
     - -142.5 ps
     - -408,862.2 ps
   * - iteration 1,050 (about 40 min into the repair, 676 cells resized, 62 buffers)
     - -139.6 ps
     - -338,358.0 ps

The repair was still working on the TNS when the run was stopped at 09:33, because run 032's
first detailed route and this run together had left 1.5 GB of the machine's 47 GB free. It never
reached hold repair or routing.

These slacks are not routed figures. OpenROAD warned that it had no estimated parasitics
(EST-0027) and uses wire-load models, that is almost no wire, for a net that has no parasitics,
such as each net that a new buffer drives; the other nets keep their extracted parasitics.
Whether a resized cell's nets kept theirs was not checked in this run. The gain is therefore taken
as an upper bound of what the repair finds on this route; only a route and extraction of its
result, which this run did not reach, can say what stands (run 034 routed such a repair, without
buffering). ``RETX_ECO_SETUP`` stays 0 by default, because
the round's time is set by the detailed route that follows it (run 032).
