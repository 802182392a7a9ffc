Channel members stacked below the mouth
=======================================

Run 031 asks whether the router's hot spots of run 027 go away when the bank-channel logic is
not legalized into the top of each channel. After iteration 4, 7,697 of run 027's 8,195
violations lay in the 10 um squares at the tops of the four channels (y 150 to 160 um), and its
placed database had the top 5 um of the outer channels filled to 54% and 61% of their area, with
5% to 20% further down (an OpenROAD count of cell area in 5 um slices of run 027's databases).
Global placement leaves each pair's logic outside its channel under a hard blockage, and
``flow/bank_channels.tcl`` sent every member without an SRAM pin to the nearer end, so the logic
that global placement had put north of the bank row piled up at the channel's top.

The trial stacks those members from the nearer end, below the 5 um mouth, at 25% of the
channel's area (``RETX_CHANNEL_DENSITY=0.25``, 5b040ed with that setting; the run used the same
algorithm in a working copy), in the order of their distance from the row. Everything else is run
027: run 023's netlist, the floorplan and I/O placement of run 027, global placement onwards at 4
threads, then global routing without the repair after it (8 threads) and detailed routing capped
after iteration 1 (11 threads) for the route, while a copy of the tree stage ran the repair after
global routing at 4 threads for timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 (stacked at 0.25)
     - Run 027 (nearer end)
   * - Top 5 um of channels 0 and 3 after the tree
     - 6% and 7% of their area; the stack at y 130 to 150 um at 28% to 33%
     - 54% and 61% (after global routing)
   * - Setup after placement repair
     - -99.1 ps (TNS -31,837 ps)
     - -51.6 ps (TNS -8,400 ps)
   * - Setup after the tree's hold repair
     - -377.6 ps (TNS -384,467 ps)
     - -336.7 ps (TNS -310,784 ps)
   * - Global route, before its repair
     - overflow 0, 2,177,738 um; setup -474.9 ps (TNS -737,056 ps)
     - overflow 0, 2,146,203 um; setup -405.8 ps (TNS -538,330 ps)
   * - Detailed routing, iteration 0
     - 100,474 violations
     - 102,205
   * - Iteration 1
     - 33,211 violations
     - 34,182

The two runs start from the same I/O placement and the same global placement settings, so the
stacking is the only change (its global placement ended before the scan-output buffers of
c59826a), but the repair at placement takes different moves on a different
start and its result varies by tens of picoseconds; the setup figures do not separate the two.
The global-route wire length grew by 31,535 um (1.5%), about what moving some 3,000 members by
10 um each gives.

The route decides it. The violations of iteration 1 (``5_route_drc.rpt``, binned in 10 um
squares) lie on the stacks: 1,674 and 1,164 in channel 0 at y 140 to 150 and 130 to 140 um, 1,310
and 1,219 in channels 1 and 2, 891 and 611 in channel 3, with only 462 of the 31,070 left in the
four squares at the channel tops. In channel 0's stack 154 of 2,838 involve a supply net; most
are end-of-line keep-outs and shorts on M2 and M3 between signal nets. The hot spots follow the
pair logic wherever it sits, which points at the wiring from that logic to the SRAM pins along
the channel's facing edges and out of the channel, not at the mouth alone. ``RETX_CHANNEL_DENSITY``
stays in the flow with default 0, which gives run 027's locations (checked by a checksum of every
instance location after the step, equal for the old and new script at 0).

The copy's repair after global routing was stopped unfinished: at its iteration 1,960 it read
-203.5 ps (TNS -471,548 ps), where run 027's repair read -189.6 ps at the same point and ended at
-153.9 ps.
