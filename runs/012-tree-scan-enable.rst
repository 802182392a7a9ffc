Clock tree with scan_en at the shift period
===========================================

Runs 012 and 013 repeat run 011 on the run-010 placement, with the flow SDC of cc5f8c8: the
setup of paths from ``scan_en`` is judged over nine core periods, as a stand-in for the shift
clock, and their hold at the core edge. Both ran ``make cts`` with 4 threads. Run 012 kept the
setup repair on the worst 5% of failing endpoints (``TNS_END_PERCENT = 5``, the default), run 013
worked on the worst endpoint only (``TNS_END_PERCENT=0`` on the command line).

Before any repair
-----------------

The tree is the one of run 011 (3,077 gate copies, 3,716 leaf drivers, 344 trunk buffers). With
``scan_en`` off the core period the worst setup after the tree went from -326.6 to -269.5 ps, and
the failing endpoints from 4,807 to 3,449. Hold was -38.3 ps, as before.

Setup repair
------------

Both runs took the same moves up to iteration 832 (-78.7 ps), since each works on the worst
endpoint first. The worst endpoint throughout was the enable of a gate copy, of the intake's
``u_slot_gate`` and ``u_next_pn_gate`` or of the walker's ``u_job_gate`` and ``u_report_gate``:

=========  ===================  ==========================
Iteration  Run 012 WNS (ps)     Run 013 WNS (ps)
=========  ===================  ==========================
0          -269.5               -269.5
300        -131.0               -131.0
610        -91.0                -91.0
832        -78.7                -78.7, then the other endpoints
900        -85.2, stopped       -77.8
end                             -77.8 at 1,200 iterations
=========  ===================  ==========================

Run 013 then repaired the other failing endpoints until it stopped with RSZ-0062 at -77.8 ps,
endpoint TNS -51,506 ps and 2,371 failing endpoints, after 985 resized cells (586 of them a VT
swap), 107 buffers and 93 pin swaps. Run 012 was still in its worst-endpoint phase at iteration 900 (-85.2 ps after a move that
took it back from -78.5 ps) when we stopped it, to give its core to routing. Run 013 continued with hold repair.

Tree and hold only
------------------

Run 014 built the same tree with ``RETX_CTS_SETUP_REPAIR=0`` as a fallback for routing, in
27 min. Hold repair took it from -38.3 to +9.8 ps with 4,908 hold buffers, and left setup at
-270.4 ps (TNS -194,237 ps). Its global route was stopped once run 013 had finished.

Outcome
-------

Run 013 ended after 2 h 15 min at -78.5 ps (TNS -52,349 ps) and +9.8 ps of hold at both corners
in the flow, with 4,902 hold buffers, 39,763 um2 of cells and 55% utilization. Its database goes
on to routing (run 015). The remaining setup class is structural: a gate's clock pin stands one
leaf stage (about 100 ps at SS) ahead of the flops that launch its enable, and the placement
repair of run 010 saw ideal clocks, so it never budgeted for that stage.

Tree figures
------------

``scripts/clock_tree.sh`` on the run-013 database, with a SPEF from ``estimate_parasitics
-placement`` (clock wires on M5 and M6, as the tree stage estimates them)::

    clock_tree SS func sinks 22996 insertion 338.9 skew 54.2 slew 91.0 slew_limit none unclocked 0 tree_pins 31329
    clock_tree TT func sinks 22996 insertion 269.0 skew 46.6 slew 85.9 slew_limit none unclocked 0 tree_pins 31329
    clock_tree FF func sinks 22996 insertion 233.6 skew 43.9 slew 85.0 slew_limit none unclocked 0 tree_pins 31329
    clock_tree: PASS at SS insertion 338.9 ps (limit 350), skew 54.2 ps (limit 80)
