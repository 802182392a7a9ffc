Layout of the repaired RTL
==========================

Run 037 is the flow's defaults (bank channels, the trunk of ee0614f, the repair after global
routing) on the RTL of 2b1a445, from synthesis at 8 threads (``make grt FLOW_THREADS=8`` at
2b1a445 with the tree-stage change of b9f7921), beside a CI run for most of its placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037 (RTL of 2b1a445)
     - Run 036 (RTL of 5838d40)
     - Run 027 (RTL of 28a1138)
   * - Cells after synthesis
     - 166,195 (35,156 um2)
     - 165,895 (35,087 um2)
     - 169,507 (35,304 um2)
   * - Setup at SS before the placement repair (leaf budget included)
     - -372.6 ps (7,625 endpoints)
     - -379.1 ps (8,683 endpoints)
     - not recorded
   * - Setup at SS after the placement repair
     - -149.0 ps (TNS -95,647 ps, 3,313 endpoints)
     - -78.9 ps (TNS -146,399 ps, 5,394 endpoints)
     - -51.6 ps (TNS -8,400 ps)

Global placement took 9 min 17 s and the placement repair 21 minutes (2,983 cells resized, 195
buffers). The worst endpoint after the repair is the enable of the walker's report clock gate
(``u_range_walker.u_report_gate.u_icg/ENA``), as in run 036, and the worst before it a span
register of the record intake (``u_record_intake.g_conn[30].span_q[4]``).

``runs/037-placed.png`` is the placed design (``flow/picture.py``): the logic of each bank pair
is packed at the top of its channel, as in run 027.

In the tree stage the fabric-clock step of b9f7921 moved no buffer (FLW-1019: 0 buffers), and
the stage's legalization passed.
