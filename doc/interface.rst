=========================
retx_slice interface
=========================

This is what the slice's neighbours and the testbench see at its ports and
registers. The specification explains the rules behind it. Widths are given
for ``CONNECTIONS`` = 64, and ``rec_ring_full`` follows the parameter. The
budget is the external input or output delay on the named clock in the
``func`` mode. In ``shift`` every port has 3.0 ns on its domain's 100 MHz
clock. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF.

Ports
=====

Send records and time base (west)
---------------------------------

=====================  ===  ===========  =====  ======  =================================================
name                   dir  width        clock  budget  meaning
=====================  ===  ===========  =====  ======  =================================================
``rec_valid``          in   1            core   450 ps  a record is offered
``rec_ready``          out  1            core   450 ps  the intake buffer has room
``rec_conn``           in   6            core   450 ps  connection
``rec_pn``             in   62           core   450 ps  packet number
``rec_time``           in   32           core   450 ps  send time, in time-base units
``rec_size``           in   16           core   450 ps  packet size in bytes
``rec_buffer``         in   24           core   450 ps  payload-buffer pointer
``rec_frame_offset``   in   16           core   450 ps  frame-descriptor offset
``rec_ack_eliciting``  in   1            core   450 ps  the packet is ack-eliciting
``rec_ring_full``      out  CONNECTIONS  core   450 ps  bit c: connection c has 24 or more places used
``time_now``           in   32           core   450 ps  NIC time base, one step every eight core cycles
=====================  ===  ===========  =====  ======  =================================================

Rebuild descriptors (west)
--------------------------

=====================  ===  =====  =====  ======  ===================================================
name                   dir  width  clock  budget  meaning
=====================  ===  =====  =====  ======  ===================================================
``rbd_valid``          out  1      core   450 ps  a descriptor is presented
``rbd_ready``          in   1      core   450 ps  the builder takes it
``rbd_conn``           out  6      core   450 ps  connection
``rbd_buffer``         out  24     core   450 ps  payload-buffer pointer of the lost packet
``rbd_frame_offset``   out  16     core   450 ps  its frame-descriptor offset
``rbd_size``           out  16     core   450 ps  its size in bytes
``rbd_pn``             out  62     core   450 ps  new packet number, sampled 6 edges after the handshake
``rbd_pn_length``      out  2      core   450 ps  encoded length in bytes minus one, with ``rbd_pn``
=====================  ===  =====  =====  ======  ===================================================

ACK beats (east)
----------------

=====================  ===  =====  =====  ======  ===================================================
name                   dir  width  clock  budget  meaning
=====================  ===  =====  =====  ======  ===================================================
``ack_valid``          in   1      core   550 ps  a beat is offered
``ack_ready``          out  1      core   550 ps  the ACK buffer takes a beat
``ack_conn``           in   6      core   550 ps  connection
``ack_first``          in   1      core   550 ps  first beat of a frame
``ack_last``           in   1      core   550 ps  last beat of a frame
``ack_count``          in   3      core   550 ps  number of (gap, range) pairs, 1 to 4
``ack_largest``        in   62     core   550 ps  largest acknowledged (first beat)
``ack_delay``          in   32     core   550 ps  ACK delay in time-base units (first beat)
``ack_gap``            in   64     core   550 ps  four 16-bit gaps, pair 0 in [15:0]
``ack_range``          in   64     core   550 ps  four 16-bit ranges, pair 0 in [15:0]
=====================  ===  =====  =====  ======  ===================================================

Pointer release and byte reports (south)
----------------------------------------

=====================  ===  =====  =====  ======  ===================================================
name                   dir  width  clock  budget  meaning
=====================  ===  =====  =====  ======  ===================================================
``rel_valid``          out  2      core   500 ps  lanes presented: 2'b00, 2'b01 or 2'b11
``rel_ready``          in   1      core   500 ps  the NIC takes every presented lane
``rel_buffer``         out  48     core   500 ps  lane 0 in [23:0], lane 1 in [47:24]
``cc_valid``           out  1      core   500 ps  a byte report is presented
``cc_ready``           in   1      core   500 ps  congestion control takes it
``cc_conn``            out  6      core   500 ps  connection
``cc_acked_bytes``     out  24     core   500 ps  bytes newly acknowledged (ack-eliciting records)
``cc_lost_bytes``      out  24     core   500 ps  bytes declared lost
=====================  ===  =====  =====  ======  ===================================================

AHB-Lite slave (north)
----------------------

=====================  ===  =====  ======  ========  ==============================================
name                   dir  width  clock   budget    meaning
=====================  ===  =====  ======  ========  ==============================================
``hclk``               in   1      fabric  clock     fabric clock, 300 MHz
``hresetn``            in   1      fabric  1,330 ps  fabric reset, synchronous, active low
``hsel``               in   1      fabric  1,330 ps  slave select
``haddr``              in   12     fabric  1,330 ps  byte address
``htrans``             in   2      fabric  1,330 ps  transfer type
``hwrite``             in   1      fabric  1,330 ps  write
``hsize``              in   3      fabric  1,330 ps  transfer size (only word acts)
``hburst``             in   3      fabric  1,330 ps  burst type (ignored)
``hprot``              in   4      fabric  1,330 ps  protection (ignored)
``hwdata``             in   32     fabric  1,330 ps  write data
``hready``             in   1      fabric  1,330 ps  previous transfer complete on the bus
``hreadyout``          out  1      fabric  1,330 ps  this slave's transfer complete
``hrdata``             out  32     fabric  1,330 ps  read data
``hresp``              out  1      fabric  1,330 ps  0 OKAY, 1 ERROR
=====================  ===  =====  ======  ========  ==============================================

Clock, reset and scan (north)
-----------------------------

=====================  ===  =====  ===========  ======  ==============================================
name                   dir  width  clock        budget  meaning
=====================  ===  =====  ===========  ======  ==============================================
``core_clk``           in   1      core         clock   core clock, 900 MHz
``core_rst_n``         in   1      core         450 ps  core reset, synchronous, active low
``scan_en``            in   1      core         450 ps  scan shift enable, 0 in ``func``, 1 in ``shift``
``scan_in``            in   17     core, [16]   450 ps  chain inputs, chains 0 to 15 on ``core_clk``,
                                   on fabric            chain 16 on ``hclk``
``scan_out``           out  17     core, [16]   450 ps  chain outputs, as ``scan_in``
                                   on fabric
=====================  ===  =====  ===========  ======  ==============================================

``scan_out`` is tied low in the RTL, and the flow's scan insertion connects the
chains.

Handshakes
==========

Every port is registered. An output comes straight from a flop, and an input
goes into a flop with at most one level of enable or select logic in front. No
path runs from an input to an output without a flop.

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both 1. Once a valid is 1, it stays 1 and its data stays stable until
the transfer. The slice keeps this rule on ``rbd_``, ``rel_`` and ``cc_``, and
the builder and the parser must keep it on ``rec_`` and ``ack_``. A ready
output may be 1 while the matching valid is 0. The one exception is a
descriptor withdrawn by a clear of its connection, whose ``rbd_valid`` falls
without a transfer (see Where requests meet).

``rec_ready`` depends only on the four-record intake buffer. Ring space is
shown per connection by ``rec_ring_full``. Offered one every two cycles, as in
the sustained workload, records are never held off. Offered every cycle,
records are taken four in five cycles while the walker reads none of the banks
that they go to; while it does, ``rec_ready`` can be low longer.

The ACK buffer takes one beat per cycle until its four-beat register FIFO is
full. Further beats pass through the single-port SRAM, two words each, so the
buffer then takes at least one beat in every four cycles, and ``ack_ready``
stays low for longer only when the overflow SRAM (128 beats) is nearly full.

``rec_ring_full[c]`` is 1 while used = (next_pn - base) + queued is 24 or
more. It reflects a record transferred at edge e no later than edge e+3. It
falls once used is below 24, no later than 11 edges after the pointer of the
last freed record is presented on ``rel_``, or the descriptor of a lost one on
``rbd_``.

``rbd_pn`` and ``rbd_pn_length`` of a descriptor transferred at edge h are
driven from edge h+5 to edge h+6 and sampled by the builder at edge h+6. At
other times their values mean nothing. The number counts every record of the
connection transferred at or before edge h. The length is the shortest of 1 to
4 bytes for that number against the largest acknowledged (RFC 9000, appendix
A).

On ``rel_`` lane 0 is filled first, so ``rel_valid`` is never 2'b10. A transfer
takes every presented lane. Pointers of one source leave in the order they were
freed, lane 0 before lane 1. A presented pair is never widened from one lane to
two while it waits. The pointers on ``rel_`` are those of acknowledged and
retired records, refused records, records released by a clear, and
descriptors discarded or withdrawn by a clear. The pointer of a lost record
never appears on ``rel_``. It leaves on ``rbd_buffer`` in the record's
descriptor, and the builder hands the same pointer back in the rebuilt
packet's record.

On ``cc_`` there is one report at the end of every accepted ACK frame that
newly acknowledges an ack-eliciting record or declares a record lost. The
losses of the frame's own time-threshold check are in that report. The reports
of (connection, 0, lost bytes) that the loss detector sends on its own are
those of expired deadlines, one for every expiry that declares a loss. Dropped
frames, frames that change no bytes, quiet retires, refusals and clears give
none.

``rec_ready``, ``ack_ready``, ``rbd_valid``, ``rel_valid`` and ``cc_valid``
fall at the first edge that samples ``core_rst_n`` low, and a transfer at that
edge is dropped. They stay 0 while the reset lasts. ``rec_ready`` and
``ack_ready`` rise after the first edge that samples the pin high, so the first
transfer can complete at the next edge. ``hreadyout`` and ``hresp`` are set
from the ``hresetn`` pin in the same way, so that ``hreadyout`` is 1 and
``hresp`` is 0 during a fabric reset.

Reset lengths: ``core_rst_n`` low for at least 16 ``core_clk`` edges, and
``hresetn`` low for at least 4 ``hclk`` edges.

Builder's contract
==================

The transmit builder drives ``rec_`` and takes ``rbd_``. The slice relies on
the following, and the testbench's builder keeps it.

* It hands in one record per sent packet, with records of one connection in
  increasing packet-number order.
* It numbers a new packet of connection c only while it sees
  ``rec_ring_full[c]`` low, and has at most four numbered packets of c whose
  records it has not yet handed in.
* It numbers the new packets of c consecutively, so that each gets one more
  than the highest number it has used for c or been given for c on ``rbd_``.
  A skipped number widens the window's span by a place that the ring-full
  headroom does not count, so a skip breaks the contract and the record after
  it may be refused.
* It takes a descriptor of connection c only when every packet of c that it
  has numbered has had its record handed in, at the handshake edge at the
  latest.
* After taking a descriptor of c at edge h it numbers no packet of c until it
  has sampled ``rbd_pn`` at edge h+6. The rebuilt packet's record carries that
  number and the pointer that came on ``rbd_buffer``.
* It stops using a connection before the connection is cleared, and from the
  ``CLEAR`` write on it hands in no record of that connection and takes no
  descriptor of it.
* ``rec_time`` comes from the same time base as ``time_now``, and is at most
  2^30 units before ``time_now`` at the record's transfer.

A record that breaks the window (connection out of range, connection being
cleared, a number below the next one whose slot is not pending for it, or a
number that would make used exceed 32) is refused, counted in
``RECORDS_REFUSED``, and its pointer released on ``rel_`` at once.

Parser's contract
=================

The receive parser drives ``ack_``.

* A frame is one or more beats of one connection, sent in a row with no beat of
  another frame in between. The first beat has ``ack_first`` and the last
  ``ack_last``, and a one-beat frame has both.
* ``ack_largest`` and ``ack_delay`` are read from the first beat only.
  ``ack_delay`` is already scaled to time-base units.
* ``ack_count`` is 1 to 4. The first beat's pair 0 is the First ACK Range and
  its gap is ignored. Every later pair follows RFC 9000, section 19.3.1.
* Gaps and ranges are saturated at 0xFFFF.
* The first beat of a frame transfers no earlier than the third edge after the
  transfer on ``rec_`` of the record that its ``ack_largest`` names. A record
  counts for ACK processing (the drop test below, and marking) only from that
  edge. A real ACK comes a round trip after its packet, far later than that.

A frame is dropped whole and counted in ``ACK_FRAMES_DROPPED`` when its
connection is ``CONNECTIONS`` or above, when its connection is being cleared,
or when ``ack_largest`` is at or above the connection's next packet number at
the first beat. A frame whose ``ack_largest`` names a record transferred less
than three edges before its first beat is dropped in the same way, as above
the highest number sent.

Registers
=========

Registers are 32 bits wide and word aligned at ``haddr[11:0]``. Every NONSEQ
or SEQ transfer gets one wait state, because the decode works on registered
inputs. ID, CONNECTIONS and STATUS live on the fabric side and answer after it,
and an unmapped address then gets the two-cycle ERROR response. Every other
register lives in the core domain and is reached through a four-phase request
and acknowledge crossing, with ``hreadyout`` low for further wait states. Their
number is not fixed (about five), and nothing may depend on it.

================  =====================  ======  ==========  ====================================================
address           name                   access  reset       fields
================  =====================  ======  ==========  ====================================================
0x000             ID                     RO      0x52545831  identification ("RTX1")
0x004             CONNECTIONS            RO      parameter   the ``CONNECTIONS`` parameter
0x008             STATUS                 RO      0           [0] ``core_ready``: the core is out of reset
                                                             (synchronised)
0x010             MAX_ACK_DELAY          RW      2812500     [23:0] peer's maximum ACK delay (25 ms), upper
                                                             bits read 0
0x014             GRANULARITY            RW      112500      [31:0] timer granularity (1 ms)
0x018             INITIAL_RTT            RW      37462500    [31:0] RTT before the first sample (333 ms)
0x020             CLEAR                  WO      none        [5:0] connection to clear (reads 0)
0x024             CLEAR_STATUS           RO      0           [0] busy, [13:8] last connection accepted by CLEAR
0x030             RTT_SELECT             RW      0           [5:0] connection shown at 0x034 to 0x044
0x034             SMOOTHED_RTT           RO      0           [31:0] smoothed RTT of the selected connection
0x038             RTT_VARIANCE           RO      0           [31:0] its RTT variance
0x03C             MIN_RTT                RO      0           [31:0] its minimum RTT
0x040             LATEST_RTT             RO      0           [31:0] its latest RTT
0x044             RTT_VALID              RO      0           [0] its first sample has been taken
0x080             RECORDS_ACCEPTED       RO      0           [31:0] records accepted
0x084             RECORDS_REFUSED        RO      0           [31:0] records refused
0x088             ACK_FRAMES             RO      0           [31:0] ACK frames accepted
0x08C             ACK_FRAMES_DROPPED     RO      0           [31:0] ACK frames dropped
0x090             PACKETS_ACKED          RO      0           [31:0] records newly acknowledged (eliciting or not)
0x094             PACKETS_LOST           RO      0           [31:0] records declared lost (packet threshold,
                                                             time threshold or PTO)
0x098             DESCRIPTORS_SENT       RO      0           [31:0] ``rbd_`` handshakes
0x09C             PTO_EXPIRIES           RO      0           [31:0] PTO expiries that declared a loss
================  =====================  ======  ==========  ====================================================

Times are in time-base units (8.89 ns). Counters wrap at 2^32. The
configuration, counters, RTT_SELECT and CLEAR_STATUS return to their reset
values at a core reset, and a fabric reset leaves them alone. The synchroniser
of ``core_ready`` is not reset, so after a fabric reset alone ``core_ready``
keeps the core's level. STATUS then reads 1 and core-domain accesses get OKAY.

A write to MAX_ACK_DELAY, GRANULARITY or INITIAL_RTT acts from the next RTT
update or deadline computed. Armed deadlines keep their value.

PTO_EXPIRIES counts each PTO expiry that declares a record lost, including one
whose record a CLEAR of its connection then takes over. It does not count an
expiry whose record an ACK frame or a clear has marked first, nor an expiry
that re-arms and declares nothing.

Access rules:

* A transfer acts when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are
  sampled together. Each beat of a burst is handled as a single transfer.
* An unmapped address gets the two-cycle ERROR response. An address that is
  not a multiple of four is unmapped, whatever the transfer's size.
* A transfer to a mapped address with ``hsize`` other than word gets OKAY,
  writes nothing and reads 0. IDLE and BUSY transfers get OKAY with no effect.
* A write to a read-only register gets OKAY and has no effect.
* An access to a core-domain register gets ERROR when ``core_ready`` is 0 as it
  starts, or falls while it waits.
* A CLEAR write while ``CLEAR_STATUS.busy`` is 1, or with a connection at or
  above ``CONNECTIONS``, gets ERROR and has no effect.
* The RTT registers read the selected connection's word afresh at each read,
  and read 0 before its first sample or for a connection at or above
  ``CONNECTIONS``.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free and what each order gives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - Walker read, intake write and detector, requeue or retire read on one
       bank in one cycle
     - The walker reads first, then the intake writes, then the others. A
       waiting intake write stays in the intake buffer.
   * - A new record whose number maps onto a slot that is not free (or pending
       for exactly that number)
     - The record is refused. The old record is never overwritten, because a
       slot is free only after the walker has read it.
   * - A record of connection c and an ``rbd_`` handshake of c at the same
       edge
     - The record counts first, and the descriptor gets the next number after
       it.
   * - A descriptor taken while a record of the same connection waits in the
       intake buffer
     - The record was counted at its transfer, so the descriptor's number is
       above it.
   * - A record of c transferred after an ``rbd_`` handshake of c and before
       ``rbd_pn`` is sampled
     - Forbidden by the builder's contract. The slice does not detect it, and
       a number may then be used twice.
   * - Two ``rbd_`` handshakes at consecutive edges
     - Numbers in handshake order, sampled at h+6 and h+7.
   * - An ACK's update of the largest acknowledged and an ``rbd_`` handshake
       of the same connection within six edges of each other
     - Order free. The length is computed against the largest before or after
       that ACK. Both are correct, because a smaller largest can only give a
       longer encoding.
   * - A record of c transferred at edge e and the first beat of an ACK of c
       at edge e, e+1 or e+2
     - The record does not count for that frame. A frame whose
       ``ack_largest`` names it is dropped as above the highest number sent,
       and a beat before e+3 does not mark it. From e+3 on the record counts,
       and the walker reads it only after its bank write.
   * - Two frames of one connection back to back
     - In order. The second sees the first's status, largest acknowledged and
       RTT through the estimator's bypass.
   * - Beats of two frames
     - Never interleaved (parser's contract).
   * - An ACK and a time-threshold or PTO loss on one record in one cycle
     - The ACK wins: the record is acknowledged, not lost.
   * - A late ACK for a record already declared lost, or for its number after
       the slot is reused
     - Ignored for that record. Its pointer leaves once, in its descriptor,
       and its bytes are counted once, as lost.
   * - A frame's packet threshold and a waiting loss deadline of the same
       connection
     - The frame is handled first, and the deadline is re-armed from its
       result. A deadline does not expire from the edge after the transfer of
       the frame's first beat until the frame's evaluation, however long the
       frame waits in the ACK buffer.
   * - Two frames of one connection, the first leaving ack-eliciting records
       in flight just below its largest acknowledged
     - The first frame's time threshold is checked with its own time, largest
       acknowledged and RTT before the second frame marks anything.
   * - Several connections' deadlines expiring in one cycle
     - The lowest-numbered connection is served first, the others in later
       cycles.
   * - A frame evaluation, an expired deadline and the arming of a
       connection without a deadline, all waiting for the loss detector
     - They take turns, the kind served last going to the back.
   * - An ack-eliciting record accepted while its connection has a PTO
       deadline
     - The deadline register is left as it is. The PTO loss is still declared
       no earlier than the record's send time plus the PTO, because the
       expiry re-arms while the newest record in flight is not yet due.
   * - ACK read-modify-write, loss detector and AHB RTT read on the
       connection-state port
     - The ACK first, then the loss detector (at least one cycle in every
       four), then the AHB read.
   * - An AHB RTT read and an ACK's RTT update of the same connection
     - Order free. The read returns the whole word from before or after the
       update, never a mix. Reads of two fields in two accesses may straddle
       an update.
   * - A counter increment and an AHB read of that counter
     - Order free. The read returns the value before or after the increment.
   * - A lost record above its connection's base, or a lost record and a
       full rebuild queue
     - The walker goes on. The lost bytes are reported at once, and the
       record waits. It is queued once it is at the base and the queue has
       room, so the descriptors of a connection leave in ascending order of
       the lost records' numbers. Losses found by the loss detector always
       wait a few cycles in this way.
   * - A walker write to the rebuild queue and a requeue of a waiting record
       in one cycle
     - The walker's record enters the queue. The requeue tries again in a
       later cycle.
   * - CLEAR of c and traffic of c
     - From the cycle the clear reaches the core until it completes, records
       of c are refused and ACK frames of c are dropped. Traffic of other
       connections goes on.
   * - CLEAR of c while an ACK frame of c is open (its first beat has left
       the ACK buffer)
     - The rest of the frame is dropped up to its ``ack_last``. The frame
       stays counted in ``ACK_FRAMES`` and is not counted in
       ``ACK_FRAMES_DROPPED``.
   * - CLEAR of c while an ACK frame of c is still in the ACK buffer
     - The frame is dropped whole and counted in ``ACK_FRAMES_DROPPED``.
       ``busy`` stays 1 until the frame has left the ACK buffer and the
       walker.
   * - CLEAR of c while the walker handles records of c
     - From the cycle the clear reaches the core, the walker releases them
       quietly on ``rel_``. There are no bytes, no ``PACKETS_ACKED`` or
       ``PACKETS_LOST`` counts, no ``cc_`` report, no RTT sample and no
       deadline change, and no descriptor of c is queued.
   * - CLEAR of c while a descriptor of c is presented on ``rbd_``
     - The descriptor is withdrawn. ``rbd_valid`` falls without a handshake
       and the descriptor's pointer is released on ``rel_``. The builder has
       stopped using c, so it does not take the descriptor.
   * - CLEAR of c and descriptors of c in the rebuild queue
     - Entries queued before the clear are discarded as they reach the head
       of the queue, which is the entry behind the descriptor presented on
       ``rbd_`` (pointer released, nothing sent). ``busy`` stays 1 until the
       last has left.
   * - CLEAR written while ``busy`` is 1
     - ERROR, no effect.
   * - A record of c and the quiet retire at the base of c
     - The record is handled first. The retire is re-checked against the new
       used count.
   * - An ACK mark and the quiet retire of one ACK-only record
     - Order free. The record is either acknowledged (counted in
       ``PACKETS_ACKED``) or retired (not counted), and its pointer leaves
       once.
   * - Refused-record pointers, walker pointers and pointers of discarded
       descriptors on ``rel_``
     - Order free between the sources. Each keeps its own order.
   * - A frame's report and a detector report on ``cc_``
     - In the order the two were formed. Neither is merged into the other.
   * - An AHB access to a core-domain register during a core reset
     - ERROR. A write that was waiting when the reset began may or may not
       have reached its register, which the reset clears in either case.
   * - An AHB access during a fabric reset
     - None takes place. ``hreadyout`` is 1 and ``hresp`` 0.
   * - A core-domain access in flight when ``hresetn`` falls
     - The handshake is abandoned. A write takes effect whole or not at all.
   * - A transfer on a core port at the first edge that samples
       ``core_rst_n`` low
     - It is dropped with the rest of the state. No transfer completes at a
       later edge of the reset.
