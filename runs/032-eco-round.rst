ECO round on run 027's route
============================

Run 032 is the first run of the ECO stage (``flow/eco.tcl``, ``make eco``) that mends the last
misses of a routed database. It started from run 027's ``5_3_fillcell.odb`` (the flow's defaults
since e4b124d on run 023's netlist, routed with iterations 0 to 4 and filler cells placed), with
the defaults of d653f2c (no setup repair, ``RETX_ECO_SETUP=0``; detailed routing iterations 0 to
4, ``RETX_ECO_ROUTE_ITERATIONS=4``), at 12 threads.

The round
---------

1. Filler cells out, OpenRCX extraction of the route as it stands, the SPEF read at both corners,
   and the flow SDC sourced again so that port budgets count from the routed tree. It then read
   setup -257.2 ps (TNS -493,351.5 ps, 7,225 endpoints), hold -4.2 ps (37 endpoints, the worst
   from the ``rec_valid`` input into ``u_record_intake.port_valid``) and 949 pins over the
   slew limit of 320 ps. ``signoff``'s ``slack`` check on run 027 read -257.21 ps, TNS
   -493.4 ns and hold -3.57 ps at FF, and its ``electrical`` check 900 pins over slew at SS.
2. Incremental global routing opened; a port buffer on each of the 7 scan outputs still on a
   flop's output net (``flow/scan_out_buffers.tcl``, FLW-0948).
3. ``repair_design``: 222 nets with slew violations, 196 buffers, 10 cells resized; 165 pins over
   the slew limit were left by the session's count.
4. ``repair_timing -hold`` at both corners with the flow's 10 ps margin: 655 endpoints, 663 hold
   buffers, hold +10.0 ps, setup unchanged at -257.2 ps.
5. New cells legalized with every other cell held (``FLW-0928``: 4 new cells joined their bank
   pair, 124 moved out of the bank row; largest move 7.7 um), 866 new and 10 resized cells, 1,746
   nets touched; incremental global routing closed.
6. Detailed routing again from the guides.

The changed nets were timed on wire-load models during the round (EST-0027: no estimated
parasitics), while the others kept their extracted values.

The route
---------

The first attempt (8b20f67) destroyed only the wires of the 1,746 touched nets and kept the rest.
The detailed router, started in a new session, did not carry the kept route on: it ran pin access
and track assignment over every net and routed all of them again over the wires kept, and its
first iteration counted 3,328,430 violations at 30% of the die, against 26,226 at that point of
run 027's route, with 40 GB resident. That attempt was stopped. Since d653f2c the round destroys
every wire, keeps the guides, and routes from them (189,301 wires destroyed):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 032 (after the ECO)
     - Run 027 (from global routing)
   * - 0
     - 105,032
     - 102,205
   * - 1
     - 35,056
     - 34,182
   * - 2
     - 31,836
     - 31,081
   * - 3
     - 10,166
     - 10,105
   * - 4
     - 8,244
     - 8,195

The round took 3 h 38 min (the route 3 h 4 min, iterations of 28 to 46 min beside a CI run) and
36.1 GB at its peak. Filler cells, fill and the final report of ORFS followed (d653f2c's finish
stage, 14 threads).

Result
------

The route came out as run 027's did, but setup did not. The final report (OpenRCX extraction,
``flow/final_timing.tcl``) reads setup -660.5 ps at SS (TNS -1,457,615.8 ps) against run 027's
-257.2 ps (TNS -493,722 ps) in the same report, and hold +1.6 ps, where run 027 read -2.6 ps.

The worst path, from ``u_range_walker.retire_conn[1]`` to ``u_record_intake.lookup_span[3]``, is
run 027's worst path with one new cell near its end: ``wire59768``, an HB1xp67 delay cell that the
round's slew repair put in as a wire repeater, drives 49.4 fF at 967.3 ps of slew (352.8 ps of
delay, and 221.1 ps on the wire after it). The round's netlist has 146 HB1xp67 cells named
``wire*``, and run 027's none. The slew repair timed every net that it built on wire-load models
(EST-0027), which give a new net no wire, so the weakest cell that passes as a buffer looked
enough; the HB delay cells are free from the tree on for hold repair (``ROUTE_DONT_USE`` in
``flow/flow.mk``), so the repair could take them.

The hold repair did its part (+1.6 ps routed, from -2.6 ps), and the router's count after the
same five iterations is within 1% of run 027's, so the round's mechanics hold; its slew repair does
not. The round is therefore off by default (``RETX_ECO ?= 0`` in ``flow/flow.mk``) until the slew
repair keeps the delay cells out and times new nets on global-route estimates rather than
wire-load models. ``signoff``'s checks were started on this database and stopped unfinished when
the report above was read; none of its figures is recorded.
