Bank channels, the trunk of ee0614f and the repair after global routing
=======================================================================

Run 027 builds run 023's scan-inserted netlist (frozen RTL, d84e127) again from the floorplan with
``RETX_BANK_CHANNELS=1`` and the tree of ee0614f, then global routing with the repair after it
(``RETX_GRT_REPAIR=1``). Floorplan to tree ran at 4 threads, global routing and its repair at 8.
Run 028 is the comparison without channels: run 026's tree (the same trunk on run 023's placement)
through the same global routing and repair, at 6 threads. Both global routes were read by the
probe of runs 024 to 026 (SS libraries, global-route parasitics, propagated clocks, the sign-off
derates).

The first attempt of run 027's global-route stage stopped with DPL-0036: the slew repair had put
9 buffers in a channel, where the legalizer may not place an ungrouped cell, and it found no site
within its search. The stage script has no hook between the repair and its legalization, so
``flow/route_layers.tcl`` now wraps ``detailed_placement`` for that session to run
``flow/bank_channels.tcl`` first. In the second attempt 104 cells left the row after the slew
repair and 19 joined their pair after the timing repair, and both legalizations passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027 (channels)
     - Run 028 (no channels)
   * - Channel members
     - 796 cells by name and 2,803 in front of them, 616 um2 in 4 x 1,272 um2
     - none
   * - Setup after placement repair (leaf budget included)
     - -51.6 ps (TNS -8,400 ps)
     - -62.6 ps (run 023's placement)
   * - Setup after the tree's hold repair, flow report
     - -336.7 ps (TNS -310,784 ps), 4,839 hold buffers, hold +10.0 ps
     - -237.8 ps, 4,925 hold buffers (run 026)
   * - Global route
     - no overflow, 2,146,203 um
     - no overflow, 2,153,058 um
   * - Slew repair after global routing
     - 272 nets, 456 buffers
     - 620 nets, 1,095 buffers
   * - Setup at the start of the timing repair
     - -405.8 ps (TNS -538,330 ps, 7,808 endpoints)
     - -375.5 ps (TNS -1,393,204 ps, 9,974 endpoints)
   * - Setup at the end of the timing repair (its own report)
     - -153.9 ps (TNS -355,334 ps, 6,823 endpoints)
     - -291.0 ps (TNS -828,065 ps, 8,988 endpoints)
   * - Hold repair after global routing
     - 852 endpoints, 945 buffers
     - 1,134 endpoints, 1,315 buffers
   * - Probe after the stage: setup, hold at SS
     - -173.4 ps (TNS -340,050 ps, 6,725 endpoints), +25.8 ps
     - -291.1 ps (TNS -842,972 ps, 9,110 endpoints), +26.1 ps
   * - Probe: core-clock latency at SS
     - 264.5 to 357.1 ps
     - 256.5 to 377.1 ps
   * - Global-route stage
     - 1 h 54 min at 8 threads
     - 2 h 37 min at 6 threads

With the channels, the repair after global routing ends 117.7 ps better and with 60% less TNS.
The channels cost at the tree stage (-336.7 against -237.8 ps) is recovered, because fewer data
nets detour round the bank row: the slew repair found 272 nets to mend against 620. Run 027's
worst path after the stage runs from ``u_range_walker.job[64]`` to the enable of a copy of the
walker's tag clock gate: 50 cells of logic, with the last 108.5 ps on a buffered net out to the
copy. That is a logic-depth path of the frozen RTL, which sizing and buffering leave about 170 ps
short; the next worst end at walker and intake registers of the same kind.

Detailed route
--------------

Run 027's global route was then detail-routed with ``DETAILED_ROUTE_END_ITERATION=4`` at 12
threads (29.3 GB peak, 2 h 28 min in all), beside a CI run and a sign-off check for part of the time. The router's
count (DRT-0199) after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 102,205
     - 21 min (after 8 min of pin access and 1 min of track assignment)
   * - 1
     - 34,182
     - 24 min
   * - 2
     - 31,081
     - 21 min
   * - 3
     - 10,105 (shorts 2,147; end-of-line keep-outs 4,247, 1,908 of them on M2)
     - 38 min
   * - 4
     - 8,195 (shorts 1,878; end-of-line keep-outs 3,418, 1,335 of them on M2)
     - 31 min

Iteration 1 takes two thirds of the violations away and iteration 3 two thirds of the rest, while
iterations 2 and 4 gain less; the route is not converged at 8,195. Run 030, the same trunk
without the channels, left 94,256 after iteration 0, against 102,205 here.

Fill and the flow's final report (extracted parasitics, both corners loaded) followed: setup
-257.2 ps at SS (TNS -493,722 ps), against -665.7 ps (TNS -3,622,674 ps) for run 023, and hold
-2.6 ps (TNS -4.6 ps), against -82.2 ps. The worst routed path runs from
``u_range_walker.retire_conn[1]`` to ``u_record_intake.lookup_in_flight[11]``, with one wire
buffer stage of 130.4 ps. The core-clock latency reads 273.2 to 388.5 ps at SS in that report.
No sign-off run has read this database.

The own ``clock_tree`` check on the routed, extracted database reads 365.5 ps insertion and
69.0 ps skew at SS (295.5 and 60.5 ps at TT, 259.5 and 56.9 ps at FF), with a worst clock-pin
slew of 126.5 ps at SS: skew is within the specification's 80 ps, and insertion 15.5 ps over
its 350 ps. Run 030, the same trunk without the channels, read 390.3 and 94.9 ps.

Sign-off checks on the routed database
--------------------------------------

``signoff run --only slack,clocks,electrical,parasitics`` and ``--only routing,antenna,drc,lvs``
(4 jobs each, side by side) read run 027's final database, GDS and netlist with the
configuration of 4b1d0ff. This is no sign-off run: the other checks were not run on it, and its
figures are not in ``runs/signoff.csv``. Against the full run 023:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 027
     - Run 023
   * - ``slack``
     - setup -257.21 ps at SS (7,227 of 51,358 endpoints, TNS -493.4 ns), -3.78 ps at TT
       (1 endpoint), met at FF; hold -3.57 ps at FF in both modes (28 endpoints, from the
       ``rec_valid`` input to ``u_record_intake.port_valid``), met at SS and TT
     - setup -665.65 ps at SS, -375.7 ps at TT, -207.2 ps at FF; hold -42.9, -64.0 and -82.2 ps
   * - ``clocks``
     - every item passes (16 of 17; the 17th is the stale pending row for this check)
     - clock-pin slew of 140.5 ps at TT on ``u_ahb_registers.address[5]``
   * - ``electrical``
     - 900 pins over the slew limit at SS (worst 0.664 ns), 318 at TT, 349 at FF; capacitance
       within its limits; seven ``scan_out`` ports on a flop's output net with no port buffer
     - 4,641 pins over the slew limit at SS (worst 1.373 ns), 13 over capacitance; the same
       seven ports
   * - ``parasitics``
     - passes
     - passes
   * - ``routing``
     - 4 of 44 items pass; 8,195 router markers, 1,663 shorts
     - 4 of 47 items; 78,038 markers, 11,081 shorts
   * - ``drc``
     - 3 of 15 judged rules pass, 214 markers (M4.S.2 54, M3.S.6 46, M5.S.2 24, M2.S.6 18,
       M4.AUX.3 18, V4.S 17, M4.S.1 16 and smaller)
     - 3 of 22 rules; M3.S.6 2,085, M4.AUX.3 1,299, M4.S.1 946 and others
   * - ``lvs``
     - 83 shorts, VDD to VSS among them
     - 3,102 shorts
   * - ``antenna``
     - not applicable (the kit has no antenna rules)
     - not applicable

The checks took 13 to 111 min each (``drc`` 111 min, ``routing`` 95 min, ``clocks`` 89 min).
The worst setup path (``runs/027-worst-path.txt``) passes 28 cells from
``u_range_walker.retire_conn[1]`` to ``u_record_intake.lookup_in_flight[11]``, with two buffer
stages on long wires of 119.5 and 130.4 ps, and its capture clock arrives 62.2 ps before its
launch clock: the launch branch takes 78.0 ps in one level-3 trunk stage, against 59.9 ps on the
capture branch. At TT the same path is 3.78 ps short.
