Placement with a registered head connection and setup repair
============================================================

This run is the RTL and flow of the commit that adds this record, built with
``make place FLOW_THREADS=4`` in a build folder of its own. It is the first placement that
meets the placed-timing goal of the specification (WNS no worse than -55 ps at SS with OCV,
uncertainty, scan flops and clock gates in).

.. image:: 010-placement-repair.png

Cause and fix
-------------

Run 006 failed on the shared connection lookup. The ACK path's request settles late (the ACK
buffer's head flags, then the walker's entry logic), and the arbitration then chose the
connection that selects one 233-bit row out of 32, with the select fanning out over the
intake's north band. Three changes remove that path:

- ``record_intake``: the ACK path's row is selected from its own connection while the grant
  settles, beside a second select for the other requesters, and the grant only picks between
  the two rows. This costs about 13,000 cells.
- ``ack_buffer``: the head connection is a register loaded from the next head (the FIFO entry
  after a pop, an entry written in the same cycle, or the port register), so the row select
  starts at a flop beside the intake instead of behind the head mux. An assertion checks it
  against the head beat in every cycle with a head. It fired in the rebuild run when the next
  port connection was left out on purpose.
- Placement ends with setup repair (``flow/place_repair.tcl``, after detailed placement):
  ``repair_timing -setup -skip_gate_cloning`` over the worst 5% of failing endpoints, then
  legalization again. On the run-006 placement alone it took the worst slack from -313.6 to
  -69.0 ps in 26 minutes, with the lookup still worst.

An intermediate placement with the first two of these but the head connection still muxed read
-244.8 ps before repair and -19.7 ps after it, still on the lookup from ``fifo_read``.

Results
-------

::

    worst slack max -193.1                  (before repair)
    Took 1065 seconds: repair_timing -setup -skip_gate_cloning -repair_tns 5
    worst slack max -5.9
    tns max -6.3
    worst slack min -8.2
    [INFO FLW-0970] placed: 171575 cells, 6.5% SLVT

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (4209fae)
     - This run
   * - Cells after synthesis
     - 155,469
     - 168,203
   * - Cells placed
     - 160,838
     - 171,575
   * - Setup WNS at SS with OCV, ideal clocks
     - -313.6 ps
     - -5.9 ps
   * - Setup TNS
     - -531,152 ps
     - -6.3 ps
   * - Hold WNS at FF, before the tree
     - -5.7 ps
     - -8.2 ps
   * - SLVT share
     - 5.5%
     - 6.5%
   * - Die, core
     - 330.48 x 220.32 um, core 326.2 x 216.0 um
     - 335.34 x 223.56 um, core 331.0 x 219.2 um
   * - Utilization of the scan-inserted netlist at the floorplan
     - 49.9% (cells 19,537 um2)
     - 49.9% (cells 20,625 um2, macros 15,601 um2)
   * - Placed utilization
     - 52%
     - 52% (38,042 um2)

Stage times with 4 threads beside other runs: synthesis 7 min 29 s, floorplan 1 min 50 s, global
placement 26 min 33 s, resizing 3 min 32 s, detailed placement with repair 26 min 53 s (the
repair itself 17 min 45 s). ``scripts/check_floorplan.tcl`` on this database: PASSED (17
chains, 23,115 scan flops). The bench passes on this RTL with the same figures (ack1 10 cycles,
ack64 26, record stall 0).

Not checked here: the clock tree, routing and sign-off of this placement. The clock gates'
enables are the next risk, since the tree of run 009 spreads copies of each gate over its flops.

``signoff run --early`` on this database: PARTIAL, with placement, exceptions, constrained and
sdc passed (``timed_endpoints=96608 exceptions=6 excepted_endpoints=300``).
