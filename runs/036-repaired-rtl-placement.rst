Placement of the repaired RTL
=============================

Run 036 is the flow's defaults (bank channels, the trunk of ee0614f, the repair after global
routing) at 8bffc57, the first commit with the RTL repairs of 5838d40, from synthesis at 8 threads
(``make grt FLOW_THREADS=8``). It stopped in the tree stage and was not taken further, because
two more RTL repairs followed (259f937 and 2b1a445, both in the walker's housekeeping); run 037
lays out that RTL.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036 (RTL of 5838d40)
     - Run 027 (RTL of 28a1138)
   * - Cells after synthesis
     - 165,895 (35,087 um2, 19.3% sequential)
     - 169,507 (35,304 um2)
   * - Setup at SS before the placement repair (leaf budget included)
     - -379.1 ps (8,683 endpoints)
     - not recorded
   * - Setup at SS after the placement repair
     - -78.9 ps (TNS -146,399 ps, 5,394 endpoints)
     - -51.6 ps (TNS -8,400 ps)
   * - Placed cells, utilization
     - 172,475 cells, 53% (38,352 um2)
     - not recorded

Synthesis took 4 minutes, global placement 9 min 45 s and the placement repair 12 minutes
(``repair_timing -setup`` on the worst 5% of endpoints: 3,618 cells resized, 140 buffers).

The violating endpoints after the repair lie in the record intake (3,734), the ACK buffer (822)
and the range walker (815), with 35 in the loss detector and 12 elsewhere (``report_place.tcl``
with an endpoint count by unit, ideal clocks without the leaf budget: -68.2 ps, TNS -145,056 ps).
The worst path runs from ``u_range_walker.stage4_conn[0]`` through about 35 cells to
``u_record_intake.g_conn[5].held_q[31]``, 1,120.5 ps of data against 1,052.4 ps required. The
repairs put more logic between the walker's stages and the intake's per-connection slot state
than the RTL of 28a1138 had there, and the placed TNS is 17 times run 027's.

The tree stage
--------------

The stage stopped with DPL-0036: the tree builder put the fabric-clock buffer
``clkbuf_1_1__f_hclk`` at the centre of its sinks, at (150.0, 98.5) um, 29 um inside the SRAM
row (69.3 to 158.5 um), beyond the legalizer's reach of 100 rows. Since b9f7921 the tree stage
moves such buffers to the nearer long edge of the row before its legalization. Given run 036's
post-tree database, that step moved two buffers and the legalizer then placed every cell
(session check, not a flow run).
