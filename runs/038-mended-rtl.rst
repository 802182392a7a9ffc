Layout of the RTL with the clear, count and arming mends
=========================================================

Run 038 lays out the RTL of 1bffa37 with the flow's defaults, as run 037 did for 2b1a445, from
synthesis at 8 threads (``make grt FLOW_THREADS=8``). Its RTL adds the four mends of this round
(the intake's queued count, the clear that waits for buffered frames, the detector's arming lead
and the walker's frame sums), the walker's parity bit in place of ``job_largest_other`` and the
detector's job kind kept binary. The bench changes after 1bffa37 (01d4caf) touch no RTL.

Synthesis, placement and the tree
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038 (RTL of 1bffa37)
     - Run 037 (RTL of 2b1a445)
   * - Cells after synthesis
     - 168,997 (35,416 um2, 19.2% sequential)
     - 166,195 (35,156 um2)
   * - Setup at SS before the placement repair (leaf budget included)
     - -412.7 ps (9,350 endpoints)
     - -372.6 ps (7,625 endpoints)
   * - Setup at SS after the placement repair
     - -152.1 ps (TNS -319,854 ps, 6,890 endpoints)
     - -149.0 ps (TNS -95,647 ps, 3,313 endpoints)
   * - Setup and hold at SS after the tree and its hold repair
     - -382.1 ps (TNS -946,923 ps), hold +9.6 ps, 4,727 hold buffers
     - -290.8 ps (TNS -492,058 ps), hold +9.2 ps, 4,913 hold buffers
   * - Stage times (global placement, placement repair, tree)
     - 9 min 37 s, 16 min 21 s, 10 min 21 s
     - 9 min 17 s, 21 min, 32 min

The worst endpoint after the placement repair is again the enable of the walker's report clock
gate. The failing endpoints after the repair, grouped by register in a report session on a copy of
the placed database with the flow's derates and leaf budget (the same session on run 037's placed
database gives its -95,647 ps):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 038 (count, TNS ns, worst ps)
     - Run 037 (count, TNS ns, worst ps)
     - Main startpoint in run 038
   * - intake ``held_q``
     - 1,013, -49.4, -131.7
     - 895, -23.1, -79.6
     - walker ``stage4_conn`` (597), detector ``kind`` (242)
   * - intake ``aux_q``
     - 990, -44.1, -121.2
     - 801, -22.5, -74.4
     -
   * - intake ``next_pn_q``
     - 1,376, -42.9, -94.9
     - 63, -1.8, -43.9
     - walker ``stage4_conn``
   * - ACK buffer ``entry``
     - 904, -40.6, -93.8
     - 28, -0.3, -20.7
     - walker ``stage4_conn``
   * - intake ``in_flight_q``
     - 952, -36.7, -109.5
     - 635, -15.7, -64.3
     -
   * - walker ``job``
     - 214, -19.1, -127.0
     - 212, -11.2, -74.2
     - walker ``job``
   * - intake ``span_q``
     - 192, -17.5, -114.1
     - 80, -1.8, -63.7
     - intake ``stage2_high_plus``

The worst path into the ACK buffer (-93.8 ps, 30 cells) runs from the walker's stage-4 connection
through a per-connection decode and a chain of five OA21 gates to the buffer's pop, and then
through four placement buffers that fan the pop out to the 2,048 entry flops (about 240 ps). That
path was in run 037 as well, 73 ps shorter; the walker diff of the mends adds no term to it,
so the difference lies with placement and the repair, which works on the worst 5% of endpoints.
The intake's span registers gained the queued-record term of the count mend, about 50 ps on their
worst path. The detector's job kind, now binary, decodes one gate later into the marks that reach
the slot flags.

``runs/038-placed.png`` is the placed design (``flow/picture.py``). The logic of each bank pair is
packed at the top of its channel, as in runs 027 and 037, where 11,413 of run 037's 12,162 router
markers lay (y 148 to 155 um, inside the channels, below the macro tops at 155.28 um).

Two paths that run 037 met are new failures here: into the enable of each connection's next-number
clock gate (-99.0 ps from the intake's ``stage2_high_plus``, +74.9 ps in run 037) and into the
next-number registers themselves (-94.9 ps from the walker's ``stage4_conn``, +6.6 ps in run 037).
The nets on both paths are synthesis names, and the RTL term that lengthened them has not been
traced. The clear mend adds an unregistered compare of the walker's port connection to the intake's
clear completion, and the count mend adds the forwarded queued count to the window check; both lie
near these paths and are the first to look at.

Gate-level simulation of the synthesized netlist of 1bffa37 (``signoff run --only gatesim`` on a
copy of the project whose final database is the synthesized one) passed 24 of 24 items, so the
flops of the arming mend that have no reset are not seen to matter from random starts.

Global routing
--------------

The global-route stage took 1 h 50 min at 8 threads, 60 minutes of it in the setup and hold
repair. The global route has no overflow after 13 extra rounds (2,351,866 um, 60.4% of M2 and
47.9% of M3 used; run 037: 2,193,825 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 037
   * - Slew repair after global routing
     - 585 nets, 1,069 buffers
     - 243 nets, 431 buffers
   * - Setup at the start of the timing repair
     - -545.9 ps (11,646 endpoints)
     - -422.4 ps (8,183 endpoints)
   * - Setup at the end of the timing repair (its own report)
     - -353.0 ps (11,352 endpoints, TNS of the endpoints -1,417,357 ps)
     - -170.1 ps (7,177 endpoints)
   * - Hold after the repair
     - -18.4 ps (TNS -45.2 ps), no hold buffer inserted (RSZ-0064)
     - met, 1,050 hold buffers

The repair did not converge. From its 180th move to its last (1,875 cells resized, 90 buffers)
the worst slack stayed between -380.0 and -450.4 ps and the worst endpoint went round the copies of
the intake's next-number and slot clock gates, its write-pool gate and the walker's tag gate; it
ended at -353.0 ps. Run 037's repair reached -240.8 ps in its first 140 moves. The worst hold
endpoint is a scan input (``u_record_intake.g_conn[14].next_pn_q[56]/SI``), which the repair left
alone to keep setup. Run 038 was not detail-routed: at -353 ps the route would read worse than run
037's, and the timing paths above need work in the RTL first.
