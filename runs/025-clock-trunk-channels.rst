Clock trunk kept out of the bank channels
=========================================

Run 019's routed tree read 538.8 ps of insertion and 238.3 ps of skew at SS, and its global-route
parasitics already gave 521.7 and 222.6 ps, so the trials of run 025 were judged at global route.
The longest insertion was at the bank read registers (``g_bank[2].read_fields[85]``, 524.0 ps).
On its path the level-2 and level-1 trunk buffers and the cluster buffer stood inside the SRAM
row. Over the row M6 is the only horizontal clock layer and carries the straps, so the router
took their sideways nets round the south end of the row: the cluster net was 155 um long for a
62 um span and the level-1 net 189 um for 78 um. Those stages grew from 12 to 73 ps, 8 to 59 ps
and 11 to 35 ps against the estimate. The path also crossed the row three times, with level 4 at
the row's top edge and level 3 at its bottom edge.

Two sign-off ``clocks`` misses had causes of their own. The fabric clock's tree builder gave the 16
AHB address registers two leaf nets of eight, and one BUFx24 drove a flop 148 um away
(``address[5]``, 241.9 ps of clock-pin slew at SS on global-route parasitics). The six late port
registers (``u_ack_buffer.head_conn[0..5]``) stood in the channel between banks 6 and 7 and their
cluster buffer in the channel between banks 4 and 5, so the leaf net crossed two SRAMs sideways
(76 ps routed, 230 ps of slew).

The tree setup now does the following (``flow/cts_channels.tcl``):

- No trunk buffer stands in a channel or over a row macro, and a leaf driver in a channel is
  reached from the channel's mouth, so clock wires inside the row run only along a channel.
- A set of sinks on both sides of the row is cut along the row's middle line.
- A cluster with more than ``RETX_CLUSTER_SIZE`` (16) leaf drivers is split between two cluster
  buffers.
- A leaf driver whose flops lie on both sides of a row macro gets a copy for the far side.
- The fabric clock's gates get copies at their flops, as the core clock's do, and the tree
  builder is given only the ``hclk`` root net.

All trials started from run 019's placed database at 4 threads, with the flow SDC of d84e127.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 025
   * - Insertion and skew at SS, tree stage estimate
     - 346.9 and 81.2 ps
     - 338.4 and 69.9 ps
   * - Insertion and skew at SS, global-route parasitics
     - 521.7 and 222.6 ps
     - 382.3 and 88.0 ps
   * - Same at TT and FF, global-route parasitics
     - 445.5/208.2 and 408.6/203.2 ps
     - 312.6/80.2 and 277.9/78.1 ps
   * - Bank read registers at SS, global-route parasitics
     - 350.3 to 524.0 ps
     - 325.3 to 361.2 ps
   * - Port registers outside the 55.55 ps window, SS and TT
     - 3 (+90.0 ps) and 1
     - none (worst -40.3 ps)
   * - Largest register clock-pin slew at TT, global-route parasitics
     - 240.5 ps (fabric clock)
     - 40.0 ps (core clock), 25.3 ps on the fabric clock
   * - Setup after the tree's hold repair, WNS and TNS
     - -291.2 ps, -188,742 ps
     - -228.5 ps, -103,898 ps
   * - Hold after the tree, hold buffers
     - +9.9 ps, 5,421
     - +9.6 ps, 5,272
   * - Trunk buffers, levels above the leaf drivers
     - 344, 7
     - 472, 7
   * - Global-route overflow, wire
     - 0, 2,135,328 um
     - 0, 2,130,077 um

Insertion at global route still misses the 350 ps target, and skew the 80 ps one. The tree-stage
estimate reads 35 to 45 ps low even without detours, because the upper trunk nets of about
150 um take 20 to 37 ps on global-route parasitics against 10 to 15 ps estimated, so a tree that
passes at the tree stage fails after routing. Three trials with nearly the same trunk read
372.5, 373.1 and 382.3 ps at global route. The latest sinks are now intake pool registers that
placement put in the channel between banks 0 and 1.

The number of trunk levels follows the count of leaf drivers (4,027 against 4,096 for three
levels of four), and a version that added 97 more copies went to eight levels and 1,368 trunk
buffers. A wider rule on the upper trunk nets was not tried. Run 019's tree stage ran from an
older flow SDC without the ``scan_en`` max delay, so its setup and hold figures are not an
exact control. Nothing of run 025 was detailed-routed or put through sign-off, and the setting
has not been run together with ``RETX_BANK_CHANNELS=1``.
