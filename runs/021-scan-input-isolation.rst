Scan inputs isolated before hold repair
=======================================

Run 017 showed hold repair buffering flop outputs whose net feeds both the logic and the next
flop's scan input, so functional paths paid for scan-path hold. We tried giving each scan input
with a hold miss its own delay cell (HB1xp67_ASAP7_75t_L) before the hold repair, wherever its
net also feeds logic, so that the repair would find the scan input already slow and leave the
shared net alone. The change sat in ``flow/cts_repair.tcl`` between the setup repair and the
hold repair, and it was not committed.

Run 020 tried it on run 017's placement with the tree stage's setup repair still on. That repair
had reached iteration 950 at -124.0 ps after 70 min at 4 threads, and the run was stopped
without a result. Run 021 then took run 019's placement and tree settings (no setup repair after
the tree) with the isolation added, at 4 threads, and went on to global routing. Run 019 is the
reference. It ran at 14 threads, so the two tree stages may differ in more than the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021 (isolated)
   * - Setup before hold repair
     - -255.1 ps
     - -255.1 ps
   * - Cells added for hold
     - 5,421 hold buffers
     - 4,092 isolation cells and 1,754 hold buffers
   * - Setup after hold repair, placement parasitics
     - -291.2 ps
     - -280.8 ps
   * - Global route
     - no overflow, 3,035,161 tracks
     - no overflow, 3,033,863 tracks
   * - Setup on global-route parasitics
     - -584.6 ps (TNS -2,763,010 ps, 12,239 endpoints)
     - -605.1 ps (TNS -3,259,174 ps, 12,511 endpoints)
   * - Hold on global-route parasitics
     - -46.3 ps (60 endpoints)
     - -32.3 ps (14 endpoints)
   * - Core-clock insertion at SS, global route
     - 259.3 to 524.0 ps
     - 262.4 to 521.7 ps

The isolation gained 10 ps of setup at the tree stage and lost 20 ps of setup and 496,164 ps of TNS on
global-route parasitics, with 425 more cells. It does not go into the flow. Hold on global-route
parasitics was better with it, which the repair after global routing can also reach.

The global-route figures come from the same probe on both databases: SS libraries, propagated
clocks, ``estimate_parasitics -global_routing``. In both runs the bank read registers
(``u_record_banks.g_bank[*].read_fields``) have the longest clock insertion. It was 449.3 ps at
most in run 016 and has not been traced since.
