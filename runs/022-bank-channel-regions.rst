Bank channels kept for their own pair
=====================================

On run 017's global route, about 2,425 signal nets routed 1.5 to 3.4 times their Steiner length,
and most of them touch the four 15.12 um channels between facing bank pairs. M1 to M4 are blocked
over the SRAMs and M6 carries the grid's straps, so a net that leaves a cell in a channel
sideways has to go round the row. Placement and its repair had put through logic and repair
buffers in the channels. Giving those nets back their Steiner length in the timer took run 017
from -368.5 to -220.3 ps on global-route parasitics, and TNS from -893,212 to -205,644 ps, so
the detours carry most of the gap between the tree stage and global routing. The clock accounted
for about 1% of that TNS gap, and ``set_wire_rc -signal`` matched the layers that global routing
used (0.174 against 0.173 fF/um).

Run 022 tried keeping each channel for its own pair. The channels stay hard-blocked during global
placement. After it, each channel becomes an exclusive region for the pair's read registers,
read gates and ``read_issued`` flags and for every cell whose loads are only the pair's SRAMs or
cells already in the group (about 750 to 990 cells per pair). Before each legalization a new cell
in a channel joins the pair if it serves that pair alone and is moved out of the row otherwise.
Both placements were judged without a tree, on the same probe: SS libraries, ideal clocks with
the 100 ps leaf budget, the flow's global-route layer settings, clock nets left unrouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019's placement
     - Run 022
   * - Setup on placement parasitics
     - -22.8 ps (TNS -144 ps, 21 endpoints)
     - -45.9 ps (TNS -16,839 ps, 1,534 endpoints)
   * - Setup on global-route parasitics
     - -388.1 ps (TNS -1,352,007 ps, 8,444 endpoints)
     - -258.7 ps (TNS -162,101 ps, 3,639 endpoints)
   * - Global-route overflow, wire
     - 0, 1,881,711 um
     - 0, 1,901,887 um
   * - Nets over 1.5 times Steiner (and 20 um longer)
     - 2,683, of them 2,285 with a pin in a channel
     - 801, of them 333 with a pin in a channel
   * - Cells in the channels not of the pair
     - about 11,600
     - none
   * - Placement repair
     - 831 s at 14 threads
     - 2,214 s at 4 threads

The change cuts TNS on global-route parasitics by a factor of eight, at the cost of longer wires
from the read registers, which now stand beside their SRAM pins, and more placement repair. The
variant's worst global-route path runs from the walker to an SRAM address input of bank 1 through
weak cells with 340 to 450 ps of slew rather than round a channel.

It did not go into the flow. The tree stage places the SRAM clock drivers and read-gate copies in
the channels, and its legalizations and the repair after global routing would have to keep the
regions too. None of that has been written or run, and detailed routing of the channel ends,
through which every SRAM net of a pair now enters, has not been tried. Placing the regions during
global placement failed first (GPL-0304, then DPL-0036 on 435 cells, and -558.5 ps before
repair), which is why they are made after it. The scripts came into the flow with run 024,
behind ``RETX_BANK_CHANNELS``.
