Bank channels kept through the tree stage
=========================================

Run 022 kept each of the four channels between facing bank pairs for that pair's own logic
during placement, and cut setup TNS on global-route parasitics by a factor of eight, but the tree
stage did not know the regions. Run 024 takes run 022's placed database through the tree stage
and global routing with the regions kept. Before each legalization of the tree stage (the one
after clock tree synthesis, the one after ``repair_design`` and the one after hold repair),
``flow/bank_channels.tcl`` adds a new cell in a channel to the pair's group when all its loads are
that pair's SRAMs or members, and moves any other cell in the bank row to the nearest place
outside it. Flops in a channel get gate copies and leaf drivers of their own
(``leaf_groups`` in ``flow/cts_setup.tcl``), so that the SRAM clock drivers and read-gate copies
can join their pair. All of it is behind ``RETX_BANK_CHANNELS``, which is 0 by default. With the
switch at 0, the tree setup on run 019's placement printed the same counts as run 019 (302
gates, 3,493 copies, 213 leaf drivers, 344 trunk buffers).

Every run used 4 threads, the flow's route-stage cell list, no repair after global routing, and
the global-route probe of run 022 (SS libraries, global-route parasitics). Run 019 is the same
netlist without regions. Two further trials (a) gave each channel's leaf drivers cluster buffers
of their own, and (b) also a level-1 trunk buffer of their own in the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 024
     - Trial (a)
     - Trial (b)
   * - Setup after the tree, flow report
     - -291.2 ps
     - -408.3 ps (TNS -792,524)
     - -451.3 ps
     - -451.3 ps
   * - Hold after the tree, hold buffers
     - +9.9 ps, 5,421
     - +9.2 ps, 4,872
     - +9.7 ps, 5,723
     - +9.1 ps, 5,643
   * - Insertion and skew after the tree (estimate)
     - 150.0 to 346.9 ps, 196.9 ps
     - 150.3 to 391.8 ps, 241.4 ps
     - 151.1 to 366.9 ps, 215.8 ps
     - 151.1 to 365.1 ps, 214.0 ps
   * - Global-route overflow, wire
     - 0, 2,135,328 um
     - 0, 2,158,891 um
     - 0, 2,144,051 um
     - 0, 2,151,040 um
   * - Setup on global-route parasitics
     - -584.6 ps (TNS -2,763,010 ps, 12,239 endpoints)
     - -501.4 ps (TNS -906,894 ps, 9,982)
     - -530.5 ps (TNS -959,053 ps, 10,489)
     - -521.2 ps (TNS -1,153,898 ps, 10,586)
   * - Hold on global-route parasitics
     - -46.3 ps (60 endpoints)
     - +18.4 ps (none)
     - -9.0 ps (1)
     - -3.2 ps (2)
   * - Insertion and skew on global-route parasitics
     - 259.3 to 524.0 ps, 264.7 ps
     - 266.0 to 493.5 ps, 227.5 ps
     - 276.9 to 471.6 ps, 194.6 ps
     - 265.4 to 460.6 ps, 195.1 ps
   * - Cells in a channel not of its pair
     - 13,385
     - none of 3,957
     - none of 3,824
     - none of 3,801
   * - Tree stage, global route
     - 16 min, 26 min at 14 threads
     - 15 min, 41 min
     - 22 min, 42 min
     - 23 min, 48 min

The regions cut TNS on global-route parasitics to a third and clear the hold misses there, but the
tree stage itself reads worse. The trunk's cuts mix channel leaf drivers with cells beside the row,
so 14 trunk buffers of run 024 had to leave the channels, and their nets cross the row (up to
125 um). Trials (a) and (b) cure that and take about 30 ps off insertion and skew, but load the
level-1 buffer above them (84 ps at global route against about 30 ps for the others), and their
larger hold repair costs setup. The committed version is run 024's.

In all three the worst path on global-route parasitics ends on a gate-copy enable of the range
walker's job gate and runs through seven buffers that placement repair put on a widely spread
enable net, so it has nothing to do with the channels.

Not done: detailed routing of the channel ends; the repair after global routing, whose
legalization in the stock global-route script has no hook to keep the regions; a full run with the
switch set. Each figure rests on one run. The channel counts come from scratch scripts outside the
flow, and no check of the project counts them.
