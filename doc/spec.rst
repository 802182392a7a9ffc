=============================
retx_slice specification
=============================

The retransmission scheduler slice keeps a record of every packet that the
transmit builder sends on its connections and walks every decoded ACK frame
against those records. From that walk it frees the payload buffers of
acknowledged packets, reports acknowledged and lost bytes to congestion
control, keeps each connection's RTT estimate, and hands the builder a rebuild
descriptor for every packet that must go out again under a new packet number.
Loss is declared by the packet and time thresholds of QUIC loss recovery
(RFC 9002, sections 5 and 6). The SmartNIC carries eight slices, each with 64
hardware connections.

A typical life of a packet looks like this. The builder sends packet 100 of
connection 9 and hands its record to the slice. The record goes into the
ring of connection 9, in slot 100 mod 32 = 4. Some time later the parser
delivers an ACK frame for connection 9 whose range covers 100. The slice marks
slot 4 acknowledged, reads the record back, puts its buffer pointer on the
release port and adds its size to the acknowledged bytes of the frame's report.
Had 100 been left out while 103 was acknowledged, the slice would have declared
it lost, reported its size as lost bytes and queued a descriptor so that the
builder sends its frames again as a new packet, say 131.

The slice is one flat hardened block, ``retx_slice``, on ASAP7 with the
seven-layer stack (M1 to M7). The connection count is the parameter
``CONNECTIONS``. It was planned at 64 and may be set from 32 to 64 after the
first synthesis. That synthesis gave 235,979 cells at 64 and 138,815 at 32,
so it is set to 32, the value nearest the planned 50,000 cells. The macros keep
their full size whatever it is, and every rate in this document holds across
that range.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 16 36

   * - clock
     - port
     - functional
     - scan shift
     - serves
   * - core clock
     - ``core_clk``
     - 900 MHz (1,111 ps)
     - 100 MHz
     - everything but the AHB-Lite slave
   * - fabric clock
     - ``hclk``
     - 300 MHz (3,333 ps)
     - 100 MHz
     - the AHB-Lite slave, its fabric-side registers and the fabric half of
       the register crossing

The two clocks are asynchronous in both modes. Setup uncertainty is 30 ps and
hold uncertainty 8 ps on both, in both modes. The modes are ``func`` and
``shift``, and every constraint file, sign-off entry and script uses these
names. The sign-off constraints of ``shift`` hold ``scan_en`` at 1 by case
analysis and those of ``func`` hold it at 0. There is no capture mode in the
sign-off set.

Both resets are synchronous and active low, ``core_rst_n`` on the core clock
and ``hresetn`` on the fabric clock. Each is registered at its port like any
other input, so the rest of the domain sees it one edge late. The ready and
valid outputs and the fabric side's crossing request act on the pin itself, as
the next section describes.

Reset timing at the ports
-------------------------

Call *r* the first edge of a domain's clock at which its reset pin is sampled
low. The ready and valid outputs of the domain are cleared from the reset pin
itself (the one level of logic allowed in front of a port flop), so they fall
at edge r. A transfer at edge r is dropped with the rest of the state, and no
port of the domain accepts a transfer at a later edge while the reset lasts.

Call *q* the first edge at which the reset pin is sampled high again.
``rec_ready`` and ``ack_ready`` rise after edge q, so the first transfer can
complete at edge q+1. The testbench tests an access at exactly that edge.

While the core is in reset, ``rec_ready``, ``ack_ready``, ``rbd_valid``,
``rel_valid`` and ``cc_valid`` are 0. On the fabric side ``hreadyout`` and
``hresp`` are set from the ``hresetn`` pin in the same way, so while the fabric
side is in reset ``hreadyout`` is 1 and ``hresp`` is 0. The crossing's request
is also held low from the pin, so a core-register access whose data phase
meets edge r never reaches the core. The AHB-Lite master, which shares that
reset, makes no transfer then.

A core reset alone
------------------

Every core register returns to its reset value, the configuration registers
included. No SRAM word is trusted afterwards. The slot status, the first-sample
flags and the queue pointers are reset registers and say which words hold
data, so the slice never reads stale records, RTT values or descriptors. Every
deadline is off, every counter is 0 and every connection's next packet number
is 0.

A core reset releases no buffer pointer. The NIC must treat every buffer it
handed in before the reset as free again.

The fabric side keeps working. ``STATUS.core_ready`` falls, and any access to a
register in the core domain gets an ERROR response, whether it starts during
the reset or was waiting for the core when ``core_ready`` fell. A write that
was waiting when the reset began may or may not have reached its register, but
the reset returns that register to its default in either case.

A fabric reset alone
--------------------

The core keeps running with its configuration, counters and traffic. A register
access in flight across the crossing is abandoned. Its request and data are
held stable while the request is high, so a write takes effect whole or not at
all. After its reset the fabric side waits until the core's acknowledge is low
before it starts a new request.

Both resets together behave as each alone.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum
     - reason
   * - ``core_rst_n``
     - low for 16 ``core_clk`` edges
     - 16 edges are 17.8 ns, more than five fabric periods. One edge is the
       port register and one the ``core_ready`` flop, and the fabric side's
       two-flop synchroniser then needs the low level for up to three fabric
       periods (10 ns, nine core edges) to be sure to see it, so that any
       access in progress ends with ERROR. Every core flop is cleared at the
       first edge of internal reset, because every clock-gate enable includes
       the reset.
   * - ``hresetn``
     - low for 4 ``hclk`` edges
     - The request flop is cleared from the pin at the first edge. The
       remaining fabric periods (10 ns, nine core edges) let the core's
       synchroniser see the request fall and lower its acknowledge, so the
       first access after the reset starts a clean handshake.

The synchronisers of the crossing are not reset. The minimum lengths above
flush them, which also settles them at power-up.

Ports
=====

Every port is registered. An output comes straight from a flop, and an input
goes into a flop with at most one level of enable or select logic in front. A
ready input may act as the load enable of its output register and of the valid
logic behind it, and nothing else may. There is no combinational path from an
input to an output. The interface specification gives every port, the handshake
rules and the contracts of the builder and the parser. The table below is the
summary.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - interface
     - prefix
     - edge
     - clock, budget
     - contents
   * - send records (in)
     - ``rec_``
     - west
     - core, 450 ps
     - one record per sent packet, and ``rec_ring_full`` (one bit a
       connection)
   * - time base (in)
     - ``time_``
     - west
     - core, 450 ps
     - ``time_now``, the NIC time base that also stamps ``rec_time``
   * - rebuild descriptors (out)
     - ``rbd_``
     - west
     - core, 450 ps
     - connection, buffer, frame offset and size, then the new packet number
       and its encoded length
   * - ACK beats (in)
     - ``ack_``
     - east
     - core, 550 ps
     - one beat of a decoded ACK frame, with up to four (gap, range) pairs
   * - pointer release (out)
     - ``rel_``
     - south
     - core, 500 ps
     - up to two freed buffer pointers a cycle
   * - byte reports (out)
     - ``cc_``
     - south
     - core, 500 ps
     - acknowledged and lost bytes of one connection
   * - AHB-Lite slave
     - ``h``
     - north
     - fabric, 1,330 ps
     - configuration, counters, RTT read-out and the clear command
   * - clock, reset and scan
     -
     - north
     - core, 450 ps
     - ``core_clk``, ``core_rst_n``, ``scan_en``, 17 scan chains

In scan shift every port has a 3.0 ns budget on its domain's 100 MHz clock.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF.

Time base
---------

``time_now`` advances by one every eight core cycles (8.89 ns). Every time in
the slice is 32 bits wide in that unit: send time, RTT, ACK delay (which the
parser has already scaled) and deadlines. Times are compared modulo 2^32, so a
deadline D has expired when (now - D), read as a signed 32-bit number, is zero
or positive. The base wraps every 38.2 s, so any interval the slice compares
must stay below 2^31 units (19.1 s). The probe timeout is saturated at 2^30
units (9.5 s) for that reason. An ACK frame's time is the value of
``time_now`` at the edge where its first beat transfers.

Memories
========

All twelve memories are the platform's single-port macros at their full size,
each behind a wrapper (``sram_256x128``, ``sram_64x256``, ``sram_256x64``) that
also takes its clock-gate and hold-buffer needs. They have no write mask and a
218 ps clock-to-output in their only view, which is typical, and sign-off
derates it by 10% to 240 ps. Every SRAM output is therefore registered beside
its macro with no logic in front. A read during a write returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - use
     - macro
     - count
     - organisation
   * - record banks
     - ``fakeram_256x128``
     - 8
     - bank = pn[2:0], address = conn * 4 + pn[4:3], so each connection has
       a ring of 32 slots, four in each bank
   * - ACK buffer
     - ``fakeram_256x128``
     - 1
     - overflow of a four-beat register FIFO, two words a beat (128 beats)
   * - connection state
     - ``fakeram7_64x256``
     - 1
     - one word a connection
   * - rebuild queue
     - ``fakeram_256x64``
     - 2
     - one 512-entry FIFO, even entries in one macro and odd in the other, so
       one is written while the other is read

The platform ships no model for ``fakeram7_64x256``. The project writes its own
behavioural model, and the sign-off configuration names it.

Records and status
==================

A record is written once by the intake and only read afterwards. Its status
lives in registers beside the occupancy map, so that a whole range can be
marked in one masked register write without touching the banks.

.. table:: Record word (record banks)

   ===========  ======================================
   bits         field
   ===========  ======================================
   [31:0]       low 32 bits of the packet number
   [63:32]      send time (``rec_time``)
   [79:64]      size in bytes
   [103:80]     payload-buffer pointer
   [119:104]    frame-descriptor offset
   [120]        ack-eliciting flag
   [127:121]    zero
   ===========  ======================================

.. table:: Connection-state word

   ===========  ======================================
   bits         field
   ===========  ======================================
   [31:0]       smoothed RTT
   [63:32]      RTT variance
   [95:64]      minimum RTT
   [127:96]     latest RTT
   [255:128]    zero
   ===========  ======================================

.. table:: Rebuild-queue entry

   ===========  ==============================================================
   bits         field
   ===========  ==============================================================
   [5:0]        connection
   [29:6]       payload-buffer pointer
   [45:30]      frame-descriptor offset
   [61:46]      size
   [62]         the connection's clear epoch when the entry was queued
   [63]         zero
   ===========  ==============================================================

The new packet number and its length are not stored, because they are only
chosen at the handshake (see Packet numbers).

.. table:: ACK-buffer words (one beat)

   ====  ===========  ======================================
   word  bits         field
   ====  ===========  ======================================
   0     [61:0]       ``ack_largest``
   0     [93:62]      ``ack_delay``
   0     [99:94]      ``ack_conn``
   0     [100]        ``ack_first``
   0     [101]        ``ack_last``
   0     [104:102]    ``ack_count``
   0     [127:105]    zero
   1     [63:0]       ``ack_gap``
   1     [127:64]     ``ack_range``
   ====  ===========  ======================================

Slot status
-----------

Every slot of every ring is in one of the states below. A slot becomes free
only after the walker has read its record, so a record is never overwritten
before its pointer and size have been taken.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning
   * - free
     - holds nothing
   * - pending
     - its number was handed out on ``rbd_`` and the rebuilt packet's record
       has not arrived yet
   * - in flight
     - holds a record, with its ack-eliciting flag kept beside the status
   * - acknowledged
     - acknowledged, waiting for the walker to read it
   * - lost
     - declared lost, waiting for the walker to read it
   * - retire
     - to be retired quietly (pointer released, no bytes, no rebuild),
       waiting for the walker
   * - lost, waiting
     - lost and read, but not yet queued, because it is not at the base or
       the queue has no room. Its descriptor is queued later from the record

The eight states fit in three bits a slot, with the ack-eliciting flag folded
into the in-flight code.

Per connection the slice keeps the next packet number (one more than the
highest number accepted in a record or handed out on ``rbd_``), the largest
acknowledged (62 bits and a valid bit), the number of its queued descriptors,
the window base (the oldest number whose slot is not free, or the next number
when there is none), the first-sample flag, the deadline with its mode, the
PTO count and the clear epoch.

Window and ring full
====================

Slots follow packet numbers, so the window rule has to bound the span of
numbers rather than the count of records. For each connection

   used = (next_pn - base) + queued

where queued is the number of its descriptors in the rebuild queue. The slice
keeps used at 32 or below. Because every number from base to next_pn - 1 then
lies within 32 of the base, a new number never maps onto a slot that holds a
live record.

A lost record is queued only when it is at its connection's base. Its slot
then becomes free and the base moves past it while queued grows by one, so the
record is counted once, first in the span and then as queued, and used does
not rise. Its place stays counted as queued until the ``rbd_`` handshake. At
the handshake the number is taken from the counter, so next_pn grows by one
while queued falls by one and used stays the same. The rebuilt packet's slot
is then pending until its record arrives. A descriptor therefore never waits
for ring space, and the queue drains whenever the builder is ready.

The base rule is what keeps the count right. A record queued from above the
base would free a slot inside the span without moving the base, so used would
grow by one for every such record. The protocol models found exactly this
(Protocol models, section Counterexamples). With the base held by a waiting
record, or by an ACK-only record in flight, losses above it that were queued
first pushed used past the limit, and a rebuild number then landed on the live
slot at the base. Queueing waiting records oldest first does not prevent it,
because a fresh loss can take a free queue entry ahead of an older waiting
record. The rule has a visible result: the descriptors of one connection leave
in ascending order of the lost records' numbers.

``rec_ring_full[c]`` is 1 while used is 24 or more, which leaves 8 places of
headroom for records that the builder numbered before it saw the flag. The flag
reflects a record transferred at edge e no later than edge e+3 (port register
at e, window count at e+1, compare at e+2, output register at e+3). It falls
once used is below 24, no later than 11 edges after the pointer of the last
freed record is presented on ``rel_``, or the descriptor of a lost one on
``rbd_``, because the base moves up one slot a cycle over the freed slots.

The builder numbers a new packet of connection c only while it sees
``rec_ring_full[c]`` low, and has at most four numbered packets of c whose
records it has not yet handed in. At most seven records can then follow the
one that brought used to 24 (at most three numbered before it was handed in,
and one on each low sample from e to e+3), and the ring still has room for all
of them. The headroom counts records, so this holds only because the builder
skips no number (see Packet numbers).

Worked example
--------------

Connection 7 has base 100, next_pn 122 and one queued descriptor, so used is
23 and the flag is low. The walker reads none of its banks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - e
     - record 122 transfers, used becomes 24
   * - e+3
     - ``rec_ring_full[7]`` rises (the builder samples it low one last time
       here)
   * - e+4
     - the builder samples the flag high and numbers nothing more for
       connection 7
   * - e+1 to e+7
     - records 123 to 128, numbered on low samples, transfer at e+1, e+2,
       e+3, e+5, e+6 and e+7 and are accepted, used becomes 30
       (``rec_ready`` is low for edge e+4, because the intake takes four
       records in five cycles)
   * - later
     - the descriptor is taken on ``rbd_`` and gets number 129, used stays 30
       (span 30, queued 0)

Number 129 maps to slot 1, while the live numbers 100 to 128 occupy slots 4 to
31 and 0, so the slot is free. Had the slice counted records instead of
the span, the second review's case S4 (see the design review) would have
reused a live slot.

Accepting and refusing records
------------------------------

A record is refused when any of the following holds:

* its connection is ``CONNECTIONS`` or above,
* its connection is being cleared,
* its number is below next_pn and its slot is not pending for exactly that
  number,
* accepting it would make used exceed 32, that is pn - base + 1 + queued > 32
  for a number at or above next_pn.

A refused record leaves the ring untouched. Its buffer pointer is released on
``rel_`` at once and ``RECORDS_REFUSED`` counts it. A builder that keeps its
contract never sees a refusal.

Otherwise the record is accepted. Its slot becomes in flight and next_pn
becomes max(next_pn, pn + 1). The bank write follows from the four-record
intake buffer, and ``rec_ready`` reflects only that buffer. Records of one
connection arrive in increasing number order. A record numbered above next_pn
skips a number and breaks the builder's contract. The slice accepts it if the
window allows, but the skipped number widens the span, so this or a later
record of the connection may be refused.

Quiet retire of ACK-only records
--------------------------------

When the slot at the base holds an in-flight record that is not
ack-eliciting, that record is retired quietly while used is 24 or more, and
also while the connection has any record in lost-waiting. The walker reads it,
releases its pointer, and frees the slot with no bytes and no rebuild. This
repeats until neither condition holds. A connection that only sends ACK
packets (a download) therefore settles at a used count near 24 and never
blocks, although its flag may rise and fall. The second condition keeps an
ACK-only record at the base from holding back, by the base rule, the requeue
of a loss above it.

Packet numbers
==============

Every connection has one packet-number counter. A rebuilt packet gets its
number at the ``rbd_`` handshake, after every record of that connection
transferred at or before the handshake edge has been counted. Then next_pn
grows by one, the slot of the new number becomes pending, and queued falls by
one.

The descriptor fields (``rbd_conn``, ``rbd_buffer``, ``rbd_frame_offset``,
``rbd_size``) are valid with ``rbd_valid`` and transfer at the handshake edge
h. ``rbd_pn`` and ``rbd_pn_length`` follow later, because the record of a
packet that the builder numbered just before the handshake may still be in the
port register. The slice drives them from edge h+5 to edge h+6, and the builder
samples them at edge h+6. Outside that window their values mean nothing.
Descriptors taken at h and h+1 give their numbers at h+6 and h+7, in order.

.. table:: Example (connection 5, next_pn 100, a descriptor waiting)

   ======  ====================================================================
   edge    event
   ======  ====================================================================
   0       the builder hands in the record of new packet 100
   1       the builder takes the descriptor (``rbd_valid`` and ``rbd_ready``)
   1 to 6  the builder numbers no packet of connection 5
   6       ``rbd_pn`` = 101 and ``rbd_pn_length`` = 0 are driven
   7       the builder samples 101, and may number connection 5 again, from 102
   ======  ====================================================================

Without the delay the builder would read 100 at edge 1 and send two different
packets as 100, which QUIC forbids (RFC 9000, section 12.3) and which also
reuses the packet's encryption nonce.

The builder keeps its side of the contract in three rules. It numbers the
new packets of connection c consecutively, so that each gets one more than the
highest number it has used for c or been given for c on ``rbd_``. It
takes a descriptor of c only when every packet of c that it has numbered has
had its record handed in, at the handshake edge at the latest. It numbers no
packet of c from edge h until it has sampled ``rbd_pn`` at h+6. So no number is
used twice, and the numbers of a connection on the wire only rise.

The first rule exists because the window bounds the span of numbers while the
headroom below the ring-full flag counts records. Every skipped number widens
the span by one place. The message model showed two skips within the flag's
latency taking the spare place, so that a record of a builder that kept the
other rules was refused (Protocol models, section Counterexamples). The
builder therefore cannot use the skipped numbers that RFC 9000, section 21.4,
suggests against optimistic ACKs.

The rebuilt packet's record carries the number given on ``rbd_pn`` and the
same buffer pointer that the descriptor carried on ``rbd_buffer``. The pointer
of a lost record leaves the slice in its descriptor and never on ``rel_``.

Encoded length
--------------

The slice picks the shortest packet-number encoding of RFC 9000, appendix A,
against the largest acknowledged as it is when the number is taken. With
num_unacked = pn - largest, or pn + 1 when nothing has been acknowledged, the
length is the smallest n from 1 to 4 with num_unacked < 2^(8n-1), and 4 when
none fits. ``rbd_pn_length`` is n - 1.

==========  ====================  ===========  =====  =================
pn          largest acknowledged  num_unacked  bytes  ``rbd_pn_length``
==========  ====================  ===========  =====  =================
101         none                  102          1      0
300         none                  301          2      1
5,030       5,000                 30           1      0
0xAC5C02    0xABE8B3              29,519       2      1
9,000,000   none                  9,000,001    4      3
==========  ====================  ===========  =====  =================

ACK frames
==========

A frame is one or more beats of one connection. The first beat has
``ack_first`` set and carries ``ack_largest`` and ``ack_delay``, and the last
has ``ack_last`` set (a one-beat frame has both). Each beat carries
``ack_count`` (1 to 4) pairs in ``ack_gap`` and ``ack_range``, pair 0 in bits
[15:0]. The first beat's pair 0 is the First ACK Range, whose gap is ignored,
and covers [largest - range, largest]. Every later pair, in this beat and the
following ones, continues from the smallest number of the previous range
(RFC 9000, section 19.3.1):

   next_largest = previous_smallest - gap - 2, covering [next_largest - range, next_largest]

For example, a frame with largest 131, First ACK Range 2 and a second pair
(gap 0, range 1) acknowledges 129 to 131 and 126 to 127, and leaves 128 out.

The parser saturates gaps and ranges at 0xFFFF. That is exact here, because the
window never reaches more than 31 below the largest acknowledged of an accepted
frame, and every number further down lies outside it. Ranges that reach below 0
or below the window are cut.

A frame is dropped as a whole and counted in ``ACK_FRAMES_DROPPED``, with no
other effect, when its connection is ``CONNECTIONS`` or above, when its
connection is being cleared, or when ``ack_largest`` is at or above next_pn at
its first beat. The last case is an acknowledgement of a number the slice never
sent, which RFC 9000, section 13.1, treats as an error.

A record counts for ACK processing from the third edge after its transfer on
``rec_``. A record transferred at edge e counts for the drop test of a frame
whose first beat transfers at edge e+3 or later, and it can be marked by a beat
that transfers at e+3 or later. A frame whose ``ack_largest`` names a record
transferred less than three edges before the first beat is dropped as above
the highest number sent. A real ACK follows its packet by a round trip, far
more than three cycles, so the parser's contract rules this case out.

Each beat marks every in-flight slot whose number lies in one of its ranges
as acknowledged, whether the record is ack-eliciting or not. Pending, free and
other slots are left alone. At the first beat the largest acknowledged becomes
max(largest, ``ack_largest``).

At the last beat the packet threshold applies (next section), and the records
just below the largest that are still in flight are read for their send times.
In a multi-beat frame the packet threshold and the re-arm of the deadline wait
for that beat.

The frame gives an RTT sample when the slot of ``ack_largest`` held that number
in flight when the first beat marked it, and at least one record newly
acknowledged by the first beat is ack-eliciting (RFC 9002, section 5.1). The
latest RTT is the frame's time minus the send time of the largest, as an
unsigned 32-bit difference.

The walker reads every acknowledged, lost and retired record, the largest
first and then in ascending order of packet number. It reads two in a cycle
when the next two numbers are both to be read, since they lie in banks of
different parity, and the largest goes beside the oldest record when their
parities differ. In a frame of several beats, the records that each beat marks
are walked as one job in that order, beat after beat. The walker releases the
pointers of acknowledged and retired records on ``rel_`` in the same order
(lane 0 before lane 1 within a transfer) and sums the sizes. The pointer
of a lost record goes into its descriptor instead (see Packet numbers). The
acknowledged bytes are the sizes of the newly acknowledged ack-eliciting
records, and the lost bytes the sizes of the records declared lost. A record
that is not ack-eliciting releases its pointer only. At the end of the frame
one report (connection, acknowledged bytes, lost bytes) goes out on ``cc_`` if
either sum is non-zero. The 24-bit fields hold the worst case of 32 records of
65,535 bytes (2,097,120).

A frame that newly acknowledges any record sets the connection's PTO count
back to 0.

Loss detection
==============

The slice follows RFC 9002, section 6.1, restricted as follows. Only an
ack-eliciting record numbered below the largest acknowledged can be declared
lost, by either threshold.

* Packet threshold: at the last beat of a frame, every in-flight
  ack-eliciting record with pn + 3 <= largest becomes lost.
* Time threshold: an in-flight ack-eliciting record below the largest becomes
  lost once (now - send time) >= loss_delay.

A record that is not ack-eliciting is never declared lost. The peer does not
acknowledge such packets on their own, so they are retired quietly instead
(pointer released, no lost bytes, no rebuild). At a frame's last beat every
such record in flight with pn + 3 <= largest is retired, and at a loss deadline
every such record in flight below the largest is retired, whatever its age.
The same retire applies at the base of a nearly full ring (see Window and ring
full).

The one exception is the probe timeout. RFC 9002, section 6.2, sends a probe
at a PTO without declaring anything lost, but a probe needs a new packet
number, which a full ring cannot give. So at a PTO the slice declares the
oldest in-flight ack-eliciting record of the connection lost, even above the
largest acknowledged, and its rebuild serves as the probe.

Deadlines
---------

Every connection has one deadline register with a mode: off, loss (time
threshold) or PTO. It is set as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - deadline
   * - last beat of a frame
     - If ack-eliciting records below the largest remain in flight (at most
       two), mode loss, deadline = oldest such send time + loss_delay. Else, if
       any ack-eliciting record is in flight, mode PTO, deadline = send time of
       the newest such record + PTO. Else off.
   * - accepted ack-eliciting record
     - If the mode is not loss, mode PTO, deadline = ``rec_time`` + PTO.
   * - loss deadline reached
     - The ring's in-flight ack-eliciting records below the largest are read,
       and each with (now - send) >= loss_delay becomes lost. Every in-flight
       record below the largest that is not ack-eliciting is retired,
       whatever its age. Then the deadline is re-armed as after a frame.
   * - PTO deadline reached
     - The oldest in-flight ack-eliciting record becomes lost and
       ``PTO_EXPIRIES`` counts the expiry (interface, Registers). The PTO
       count grows by one, and the deadline is re-armed as PTO from now with
       the new count, or off when nothing ack-eliciting is in flight.
   * - clear, reset
     - off

The time threshold of the records just below the largest, at a frame's last
beat, is checked with the frame's time and the RTT as this frame has updated
it, in the order of RFC 9002, appendix A.7, which updates the RTT before it
looks for lost packets. The losses of this check are in the frame's own report
on ``cc_``. Losses declared at an expired deadline give a report of their own,
(connection, 0, lost bytes), on ``cc_`` at once. Every record that the detector
declares lost passes through lost-waiting, and its descriptor is queued a few
cycles later (see Rebuild queue).

Expired deadlines are compared against a registered copy of the time base, and
their expired flags are registered. The lowest-numbered expired connection is
selected in one cycle. A loss is declared no earlier than the time base
reaching the deadline and, with the walker idle and no other job waiting,
within 100 core cycles of it. Each job served first adds its job time, and an
expiry also waits behind every lower-numbered expiry that falls due meanwhile.

A frame takes precedence over the deadline that it replaces. From the edge
after the transfer of its first beat on ``ack_`` until the loss detector has
evaluated it, a frame holds off the expiry of its connection's deadline, so an
expiry never acts on a deadline that a frame accepted earlier has already
moved. The frame's own
time-threshold check uses the largest acknowledged of that frame, and a later
frame of the same connection marks nothing until that check is done.

The loss detector has one engine, which serves three kinds of job: the
evaluation at the end of every accepted frame, an expired deadline, and the
arming of a connection that had no deadline. The kinds take turns, the kind
served last going to the back, so no kind waits behind a stream of another.
Arming goes round the connections from the last one armed. A connection that
waits for its arming counts as expired from its record time plus GRANULARITY
plus MAX_ACK_DELAY, the shortest PTO that it can have, and its expiry job then
arms it, so deadlines due together are served lowest-numbered first even when
arming lags. The sum is the one in force when the record is accepted, and the
PTO still runs from the record time. If a second write comes while a connection
still waits with the sum from before the first, records accepted meanwhile keep
the first write's sum until that connection is armed.
A job takes at least 10 core cycles, and longer when it has to wait for the
connection lookup, a bank, the connection-state SRAM or the walker, each of
which serves other requests ahead of the detector (see Port claims). A
connection that already has a PTO deadline keeps it when a new ack-eliciting
record arrives, since the deadline can then only be early. When it expires,
the engine reads the newest ack-eliciting record in flight and re-arms to that
record's send time plus the PTO, declaring nothing and counting nothing,
unless that time has also passed. The ports see the same losses at the same
times as with a deadline moved at every record.

The engine evaluates at most one frame in 10 cycles, and fewer while other
jobs take their turns or a job waits for a port. At most eight frames
wait for their evaluation. Frames that come faster wait at the end of the
walker's mark stage and then in the ACK buffer, and their releases and reports
come later by the same amount. The sustained workload sends a frame every 16
to 32 cycles, and a frame every 8 cycles for 1,200 cycles after a loss burst.

Two cases show why the PTO loss is needed (the second review's case S1). A
connection whose 32 data packets are all dropped, or whose ACKs are all
dropped, never gets an ACK, so neither threshold applies. Its PTO fires, the
oldest packet is rebuilt under a new number, and the peer's ACK of that probe
restarts the normal rules. A connection that sends only ACK packets never
fills, because of the quiet retire.

RTT estimate
============

The estimator follows RFC 9002, section 5, in integer arithmetic on time
units. Intermediate sums are 35 bits wide and every result is truncated to 32
bits.

On the first sample of a connection (first-sample flag clear) the whole
connection-state word is written::

   min      = latest
   smoothed = latest
   rttvar   = latest >> 1

and the flag is set. On every later sample::

   min      = min(min, latest)
   d        = min(ack_delay, MAX_ACK_DELAY)
   adjusted = (latest >= min + d) ? latest - d : latest
   rttvar   = (3 * rttvar + |smoothed - adjusted|) >> 2
   smoothed = (7 * smoothed + adjusted) >> 3

The comparison uses the updated minimum, and rttvar uses the old smoothed
value. Every sample also stores its latest RTT in the word. Before the first sample the loss rules use smoothed = ``INITIAL_RTT``,
rttvar = ``INITIAL_RTT`` >> 1 and latest = 0, while the RTT registers read 0.
From the estimate::

   m          = max(smoothed, latest)
   loss_delay = max(m + (m >> 3), GRANULARITY)
   PTO        = (smoothed + max(4 * rttvar, GRANULARITY) + MAX_ACK_DELAY) * 2^pto_count

with pto_count from 0 to 6 (saturating) and PTO saturated at 2^30.

.. table:: Example of one update (defaults for the configuration)

   =============  =================================================
   quantity       value (time units)
   =============  =================================================
   before         smoothed 2,000,001, rttvar 500,000, min 1,800,000
   sample         latest 2,250,000 (20 ms), ``ack_delay`` 200,000
   adjusted       2,250,000 >= 1,800,000 + 200,000, so 2,050,000
   rttvar         (1,500,000 + 49,999) >> 2 = 387,499
   smoothed       (14,000,007 + 2,050,000) >> 3 = 2,006,250
   loss_delay     m = 2,250,000, so 2,531,250
   PTO (count 0)  2,006,250 + 1,549,996 + 2,812,500 = 6,368,746
   =============  =================================================

With the defaults and no sample yet, loss_delay is 42,145,312 units (375 ms)
and the first PTO is 115,200,000 units (1.024 s).

Rebuild queue
=============

The rebuild queue is one 512-entry FIFO across the two ``sram_256x64``
macros, even entries in one and odd in the other, so one macro is written
while the other is read. An ACK over 64 numbers with 28 losses needs 28 writes
and, with the builder ready, 28 reads, which the two macros serve in parallel.

The walker never waits for the queue. A lost record that is at its
connection's base when the walker reads it is queued at once if the queue has
room. Any other lost record goes to lost-waiting. It keeps its slot and its
pointer and stays counted in the window, and its lost bytes are reported at
once all the same. A waiting record is read again and queued when it is at
the base and the queue has room. The walker completes each read in the cycle
after it, whatever the queue holds, and only one record a cycle enters the
queue, the walker's ahead of the requeue's. Without lost-waiting a queue full
of descriptors that the builder cannot send (its congestion window is closed)
would stop the walker, and with it the ACKs that would reopen that window, on
every connection (the second review's case S5).

For example, connection 5 has 20 to 43 in flight while the queue is full, and
an ACK of 43 alone loses 20 to 40. All 21 lost records wait. As entries free
up, 20 is queued first because it holds the base, then 21, and so on up to 40,
whatever other connections' losses take the entries in between.

Per-connection clear
====================

A hardware connection is reused for a new QUIC connection, whose numbers start
at 0. Writing its number to the ``CLEAR`` register removes every trace of the
old one without touching the other connections. A connection is cleared only
after the builder has stopped using it, so from the clear on the builder hands
in no record of it and takes no descriptor of it.

From the cycle the clear reaches the core until it completes, the slice
refuses records and drops ACK frames of that connection. A frame is open once
its first beat has left the ACK buffer. A frame of the connection that is open
when the clear reaches the core is dropped up to its ``ack_last`` and stays
counted in ``ACK_FRAMES``. A frame that is still in the ACK buffer then is
dropped whole and counted in ``ACK_FRAMES_DROPPED``. The walker releases the
connection's records quietly on ``rel_``, whether they are in flight,
acknowledged, lost, retired or lost-waiting. A quiet release reports no bytes,
counts nothing in ``PACKETS_ACKED`` or ``PACKETS_LOST``, sends no ``cc_``
report, takes no RTT sample and leaves the deadline alone. This holds as well
for a record that the walker was already handling when the clear arrived, so
no descriptor of the old connection is queued after the clear. The slice
forgets pending numbers and discards every descriptor of the connection that
was queued before the clear, releasing its pointer on ``rel_``. It then resets
next_pn to 0, the largest acknowledged to none, queued to 0, the first-sample
flag, the deadline to off and the PTO count to 0.

A descriptor of the connection that is already presented on ``rbd_`` is
withdrawn. ``rbd_valid`` falls without a handshake, and the descriptor's
pointer is released on ``rel_``. This is the one case in which a valid falls
without a transfer, and it is safe because the builder has stopped taking
descriptors of that connection.

Queue entries carry a one-bit epoch that toggles with each clear of their
connection, so an entry queued before the clear is recognised and discarded as
it reaches the head of the queue, which is the entry behind the descriptor
presented on ``rbd_``. ``CLEAR_STATUS.busy`` is 1 from the write until the last
such entry has left the queue and the state above is reset. It also stays 1
until every ACK frame of the connection that has transferred on ``ack_`` has
left the ACK buffer and the walker, so each such frame meets the clear in
progress and is dropped. A parser that goes on sending frames of the connection
therefore keeps the clear busy.

A ``CLEAR`` write while busy, or of a number at or above ``CONNECTIONS``, gets
an ERROR response and has no effect.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - ``record_intake``
     - Takes up to four records in five cycles while the range walker reads
       none of their banks, decides accept or refuse,
       keeps the per-connection window state and slot status, writes accepted
       records to their banks through a four-record buffer, and drives
       ``rec_ring_full``.
   * - ``record_banks``
     - The eight banks, each with its arbiter, read register and field
       extraction in its own channel.
   * - ``ack_buffer``
     - Buffers beats in a four-beat register FIFO with the SRAM as overflow,
       drops frames above the highest number sent, and turns the ranges into a
       32-bit acknowledged mask against the window in one stage.
   * - ``range_walker``
     - Marks acknowledged and packet-threshold slots in the status registers
       in one cycle, both masks formed without reading the banks, then reads
       those records two a cycle for sizes, pointers and the largest's send
       time, and hands the loss detector the oldest send time still in flight
       below the largest.
   * - ``rtt_estimator``
     - The RTT update in two stages as a read-modify-write of the
       connection-state SRAM, with a bypass for back-to-back frames of one
       connection.
   * - ``loss_detector``
     - One deadline register and comparator per connection, registered expired
       flags, the one-cycle selection, the time-threshold scan and the PTO
       loss. It has a guaranteed cycle on the connection-state port.
   * - ``renumberer``
     - Queues descriptors, draws the number at the handshake and picks its
       length.
   * - ``release_report``
     - The pointer FIFO (32 entries) and the report FIFO (16 entries) toward
       the south edge.
   * - ``ahb_registers``
     - The AHB-Lite slave, fabric-side registers, the request and acknowledge
       crossing, and the core-side configuration and counters.
   * - wrappers
     - ``clock_gate`` (the kit's ICG), ``sync_2ff`` and the three SRAM
       wrappers.

The range comparison works on slot masks in registers, so the banks carry no
write-back traffic. Each bank's 128-bit read bus ends in its own read register
and field extraction, and only narrow fields (size, pointer, frame offset,
send time) travel on to the walker and the renumberer.

ACK turnaround
--------------

The requirements fix the turnaround of a one-range ACK at 10 cycles from its
registered input to the record status and the connection's RTT updated.
Counted from the cycle in which the beat sits in the input register (cycle 0),
the planned pipeline is:

======  ====================================================
cycle   step
======  ====================================================
0       beat in the input register
1       register FIFO, connection-state read
2       acknowledged and packet-threshold masks, the largest's record read
        ahead of every other bank request
3 to 5  status registers marked, the largest's send time and pointer out of
        the read register
6 to 7  RTT update, two stages, with a bypass for back-to-back frames
8       connection-state write
======  ====================================================

Marking does not wait for the walk, so the schedule holds whatever the range
covers. The largest's pointer leaves the read register with its send time and
goes straight to the release FIFO.

The current RTL does not follow this schedule, and it misses the RTT part of
the requirement. It marks the record status in cycle 4 to 5 and puts the
largest's pointer on ``rel_`` 10 edges after the beat's transfer, but it
writes the connection-state word 18 edges after it, or 20 when a loss
detector read holds the port. The walker delivers the largest's send time
only at edge 9, and the estimator then reads the connection state, computes
for five cycles and writes. To bring the write to cycle 8, the estimator has
to read the connection state in cycle 1, the walker has to read the largest's
record with priority in cycle 2, and the update has to run in the two stages
above with its bypass.

The write is not visible at the ports, so the testbench bounds it from above.
It selects the ACK's connection in ``RTT_SELECT`` and reads an RTT register
until the new value shows, and ``bench_ack1_cycles`` is the core edge of that
response counted from the beat's transfer (37 to 41 in the workload run,
about 19 edges after the write). The release of the largest's pointer, with
``rel_ready`` high and the release FIFO empty, is printed as
``ack1_release_cycles``. The exact edge of the write comes from ``make
ack1-write``, which runs the workload with a probe inside the RTL.

Releases and reports follow at two records a cycle. An ACK whose four ranges
span 64 numbers touches at most 32 slots in the window, so 16 cycles of walking
plus the same latency fit well within the 40 cycles that the requirements allow
(``bench_ack64_cycles``, measured to the transfer of the frame's ``cc_``
report).

Port claims
-----------

Every bank is single-ported. The walker's reads have first claim, then intake
writes, then the reads of the loss detector, the waiting-descriptor requeue and
the quiet retire. The walker's two reads in a cycle go to an even and an odd
bank, and since a ring has only four slots in each bank, one frame's walk reads
a given bank at most four times. An intake write therefore waits a few cycles
at most, the four-record intake buffer absorbs the wait, and records at one
every two cycles never stall (``bench_record_stall_cycles`` = 0).

The connection-state port serves the ACK's read-modify-write first, then the
loss detector's guaranteed cycle (at least one in every four), then RTT reads
from the register interface. The loss detector reads the connection's RTT in
every job, so its wait for this port adds to the job time.

The ACK buffer takes one beat per cycle until its four-beat register FIFO is
full. Further beats pass through the single-port SRAM, two words each, so the
buffer then takes at least one beat in every four cycles, and ``ack_ready``
stays low for longer only when the overflow SRAM (128 beats) is nearly full.

Hazards
=======

The order of events where requests meet on one slot, bank, counter or port is
given in full in the interface specification. The rules that make the protocol
safe are these:

* A slot that is acknowledged cannot take a new record before the walker has
  read the old one, because the slot stays non-free and the window rule refuses
  a number that maps onto it.
* Two frames of one connection back to back are processed in order, and the
  second sees the first's status, largest acknowledged and RTT through the
  estimator's bypass.
* An ACK and a time-threshold or PTO loss that meet on one record in one cycle
  resolve in favour of the ACK. A record once lost is never acknowledged later,
  so a late ACK for it releases nothing twice and counts no bytes twice.
* A descriptor taken while a record of the same connection is in the intake
  buffer counts that record, because its number is drawn only after every
  record transferred up to the handshake has been counted, whether or not its
  bank write is done.
* With the window at 32 and rebuilds queued, the descriptors still drain,
  because the handshake moves a place from queued to pending without changing
  used.
* A lost record is queued only from its connection's base, so it is counted
  once in the window and the descriptors of a connection leave in number
  order (see Window and ring full).
* A clear that arrives while the walker is handling records of its connection
  takes those records over, and they are released quietly rather than queued
  (see Per-connection clear).
* The builder skips no packet number, because the headroom below the ring-full
  flag counts records and not numbers (see Packet numbers).
* A record counts for ACK processing from the third edge after its transfer,
  and a time-threshold loss is written only if the record is still in flight
  in the cycle of the write.

Two Murphi models check these rules and are run by ``make model`` outside CI.
The message model takes records, ACK frames, deadlines, descriptors and the
clear as atomic events in every order, and it checks ownership of slots,
pointers and numbers, the order of numbers and freedom from deadlock. It runs
at one connection with a ring of four slots, because a two-connection model
did not finish in five minutes. The pipeline model steps the intake, the
walker, the loss detector and the renumberer one edge at a time with the bank
priorities and delays of this specification. Both pass. The queue order at
the base, the clear during a walk and the skipped numbers above are the three
counterexamples that the models found. What the models leave out, notably
contention between connections for the shared queue, data values, the resets
and the register crossing, is listed in Protocol models, section What the
models leave out.

Clock gating, scan and power intent
===================================

Every register group with an enable sits behind a ``clock_gate`` in the RTL:
per connection for the deadline and window state, per pipeline stage elsewhere.
The aim is at least 90% of flops gated, and an idle slice (no records, no ACKs,
deadlines armed) drawing at most 15% of its full-load standard-cell power. The
testbench prints the idle and full-load windows of its sustained workload
(``load_start_ns`` to ``load_end_ns`` and ``idle_start_ns`` to
``idle_end_ns``), and the ratio is measured from their activity.

Each gate's test enable is ``scan_en``. Its enable includes the domain's reset,
so that a synchronous reset reaches every gated flop, including a deadline
whose gate would otherwise stay closed.

Scan uses the kit's scan flop (``SDFH``, with a QN output only), which the
project's own script swaps in on the database. There are 16 chains on the core
clock and one on the fabric clock (chain 16), stitched by location. No chain
ends on the first stage of a synchroniser. The flow's constraints leave
``scan_en`` free through clock-tree synthesis and hold repair, so that shift
paths between flops behind different gates get their hold repair. Only the
sign-off constraints of each mode fix it by case analysis.

Flops are LVT. Clock buffers are LVT, or SLVT where the 350 ps insertion cap
needs it, because one ICG level costs about 50 ps at the slow corner. SLVT
elsewhere comes only from timing repair, and all SLVT together stays at or
below 28% of cells.

The block has one supply pair (VDD and VSS) with no power domains and no
retention. The SRAMs share it.

Floorplan
=========

The outline is a 3:2 rectangle, wider than tall. Its size is set by 50%
utilization of the scan-inserted netlist, counting cells and macros, and it is
fixed at RTL freeze.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 9 x ``fakeram_256x128`` (16.72 x 84.0 um)
     - 12,640 um2
   * - 1 x ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1,556 um2
   * - 2 x ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1,404 um2
   * - standard cells, scan-inserted (planning figure)
     - about 8,600 um2
   * - total
     - about 24,200 um2
   * - core at 50% utilization
     - about 48,400 um2, so 270 x 180 um at 3:2

The standard-cell figure is a plan until the first scan-inserted netlist gives
the real one, and the outline follows that netlist at RTL freeze. The first
scan-inserted netlist at 32 connections has 17,574 um2 of cells, which gives a
die of 321.2 by 214.1 um at 50%, so the sizes below that rest on 270 by 180 um
are to be redone at RTL freeze.

::

    north: AHB-Lite, core_clk, resets, scan
   +------------------------------------------------------------------------+
   | ahb_registers, counters   per-connection window, status, deadlines     |
   |                           loss_detector                                |
   | rebuild | B0 >|< B1   B2 >|< B3   B4 >|< B5   B6 >|< B7 |  ACK buffer  |
   |  queue  |    read        read        read        read    |  ack_buffer  |
   | renum-  |        record banks, centred vertically        |  input regs  |
   | berer,  |                                                |              |
   | intake  |  range_walker, release_report, rtt_estimator   |  conn SRAM   |
   +------------------------------------------------------------------------+
    west: rec_, time_, rbd_        south: rel_, cc_              east: ack_

The eight record banks form one row across the middle of the die, in facing
pairs. Every bank has its pins on one edge (M4). The even bank of each pair is
mirrored so that its pins face its odd partner across a common channel of
about 15 um, which holds both banks' read registers, field extraction and hold
buffers. The row is 8 x 16.72 + 4 x 15 = 194 um wide and 84 um tall.

The ACK buffer stands near the east edge with its pins toward the walker, next
to the ACK port registers. The two rebuild-queue macros stack near the west
edge with their pins toward the renumberer, next to the ``rbd_`` ports. The
connection-state SRAM sits in the south-east corner beside the RTT estimator
and the walker, because the ten-cycle turnaround runs through all three.

The per-connection registers (window state, slot status and deadlines) fill the
north band. The west column beside the rebuild queue has about 4,800 um2 of
rows, enough only for the port registers, the intake buffer and the
renumberer, so those stay there.

Macros are placed by script from their instance names, on the placement grid,
with halos and with soft blockages in the channels that the placer would
crowd. Pin groups are placed by script on their edges in the order of the port
table.

Stack, power grid and bumps
===========================

The NIC program dropped M8 and M9. A build-time script copies the platform
outside the flow's tree and removes V7, M8, V8 and M9 from its technology LEF,
track set-up, RC set-up and global-route adjustments. Signals route on M2 to
M7, and the kit's DRC and LVS decks run unchanged. The GDS must hold no shape
on V7, M8, V8 or M9.

The grid has rails on M1 and M2 and straps on M5, M6 and M7, with stacked vias
between. A sheet estimate with 38.5 mW of SRAM and 20 mW of cells gives a 3%
drop only with M6 and M7 straps at 15 to 20% of each layer per net, so that is
the starting density. The drop is analysed with the real bump list at the
floorplan stage, before RTL freeze, and the signal tracks left on M6 and M7
over the bank row are counted in the same step.

The package's bumps lie on a 40 um grid with VDD and VSS alternating as a
checkerboard. Over 270 by 180 um that is 6 or 7 columns by 4 or 5 rows,
depending on the grid's offset, each bump an M7 source point. A script that
reads the die size writes the bump list into the sign-off configuration. The
drop limit is 3% of the supply per rail at the typical corner (21 mV at
0.70 V), with the SRAM powers of the requirements, which are estimates:

.. table:: SRAM power for the drop analysis (estimates)

   =====================  =======  =====  =======
   macro                  each     count  total
   =====================  =======  =====  =======
   ``fakeram_256x128``    3.5 mW   9      31.5 mW
   ``fakeram7_64x256``    3.0 mW   1      3.0 mW
   ``fakeram_256x64``     2.0 mW   2      4.0 mW
   =====================  =======  =====  =======

Clock trees
===========

The core-clock tree enters at the middle of the north edge and is built by the
flow's own script rather than the tree builder. Every flop and SRAM clock pin
sits behind exactly one leaf driver: a clock gate for gated flops, a buffer for
each group of ungated flops and one beside each SRAM. A clock gate drives at
most 16 flops within 25 um, and copies of it (same clock, enable and test
enable) drive the rest of its flops. A balanced trunk from a root buffer under
the clock pin splits the leaf drivers into parts of equal count, so every leaf
driver sits at the same depth. Clock wires are estimated on M5 and M6, where
they route. The tree is built for at most 350 ps of insertion and 80 ps of skew
at the slow corner. The fabric tree is small and separate, built by the tree
builder.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - figure and margin
   * - core clock period
     - 1,111 ps at SS, 0.63 V, 100 C, about 12 to 14 gate levels of LVT
       between flops
   * - input and output budgets
     - 450 ps (west), 550 ps (east) and 500 ps (south) of 1,111 ps, leaving 661,
       561 and 611 ps inside the block. AHB-Lite 1,330 ps of 3,333 ps
   * - SRAM read
     - 240 ps derated clock-to-output, so every SRAM output goes straight into
       a flop beside its macro
   * - time base fan-out
     - ``time_now`` is registered at its port and copied into four registers,
       each driving 16 of the 64 deadline comparators
   * - expired selection
     - a 64-input priority select from registered flags, one cycle
   * - range to mask
     - 62-bit numbers are compared once a beat, then 6-bit offsets
   * - placed timing before RTL freeze
     - within 5% of the period (55 ps) at the slow corner with scan flops,
       clock gates, 5% OCV and uncertainty in
   * - per-connection flops
     - about 272 a connection (next number 62, largest 63, span 6, queued 6,
       first-sample 1, deadline and mode 34, PTO count 3, epoch 1, slot status
       96), 17,400 at 64 connections. As ``SDFH`` flops (0.36 um2) that is
       about 6,300 um2, three quarters of the cell-area plan, so the
       cell area is the first figure to watch at synthesis
   * - scan chains
     - about 20,000 core flops (estimate from the field widths and FIFOs)
       over 16 chains, some 1,300 flops a chain, or 13 us a load at 100 MHz
   * - macro pins
     - 269 pins on a bank's 84 um edge, one every 0.31 um on M4 (pitch
       0.048 um)
   * - block pins
     - 383 on the west edge and 235 on the east (180 um each, one every
       0.47 um and 0.77 um), 107 on the south and 132 on the north (270 um)
   * - M6 and M7 over the bank row
     - 1,312 M6 tracks across its 84 um height and 3,031 M7 tracks across its
       194 um width (pitch 0.064 um), of which straps take 30 to 40% at 15 to
       20% per net
   * - IR drop
     - 3% per rail, 21 mV at 0.70 V, with 38.5 mW of SRAM (estimates)
   * - byte-report fields
     - 24 bits against a worst case of 2,097,120 bytes a report
   * - counters
     - 32 bits, wrapping
   * - connection count
     - ``CONNECTIONS`` is set after the first synthesis, from 32 to 64, to the
       value whose cell count comes nearest 50,000
