====================
Design review
====================

Before any design work the plan was reviewed by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults they
could show with a failing case. A second review later did the same for the
rules of the window, the packet numbers and the loss detector. Rows R1 to R11
come from the first review and S1 to S6 from the second. Rows M1 to M3 are the
counterexamples that the Murphi protocol models found (Protocol models,
section Counterexamples). Every fix below is in the specification. Later
changes to the architecture get the same treatment before they are built.

The last column names the testbench run (``+test=`` on the bench), the model
or the run record that covers each row, and "planned" marks what does not
exist yet. Every bench run named here passes. Coverage and mutants run in
CI with the bench, and the mutant bar is not met yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Rebuilds were numbered when queued. Connection 9 loses 190 to 193,
       which take 200 to 203 in the queue, and the builder then also sends a
       new packet as 200.
     - serious
     - One counter per connection, read at the ``rbd_`` handshake. The builder
       takes a descriptor only when it has handed in every record it numbered.
     - ``+test=rebuild``, a descriptor taken with and right after a record
       of its connection, and connections that keep sending while the queue
       is held. The scoreboard checks unique, rising numbers in every run
   * - R2
     - Connection 3 has 100 to 131 in flight and offers 132, which lands on
       slot 4 still holding 100. Overwriting leaks a pointer, and holding
       ``rec_ready`` stalls all connections.
     - serious
     - ``rec_ring_full`` per connection, a window that counts queued
       descriptors, and refusal (counted, pointer released) of a record that
       breaks it.
     - ``+test=window``, a ring filled to the limit, a window holding queued
       rebuilds, records for a full window, a stale number and a repeated
       one, and a repeated number on every slot of every connection. Message
       model, no deadlock with the queue full
   * - R3
     - After power-up or scan the connection-state word holds random RTTs, and
       a deadline behind a closed clock gate misses the synchronous reset and
       fires.
     - serious
     - Reset registers say which SRAM words hold data, the first sample writes
       the whole word, and every gate enable includes the reset.
     - ``+test=reset_core`` and ``+test=reset_both``, resets in mid-traffic
       and a core reset with deadlines armed, after which nothing fires and
       the first ACK takes a first sample. Sign-off gate-level simulation
       from random starts (planned)
   * - R4
     - Of packets 30 to 40, 35 is dropped. The walk reads only acknowledged
       slots, so 35 is never lost, and a loss at the end of a burst never gets
       a deadline.
     - serious
     - The walk covers acknowledged and packet-threshold slots, and hands the
       detector the oldest send time still in flight below the largest.
     - ``+test=loss``, a drop inside a range, a drop at the end of a burst
       caught by the time threshold, and a two-beat frame
   * - R5
     - A lone packet is lost at 9/8 RTT before the peer's delayed ACK,
       ACK-only records loop through rebuilds, and an ACK above the highest
       number sent marks everything.
     - serious
     - Only ack-eliciting records below the largest can be lost. Others retire
       quietly. An ACK above the highest number sent is dropped and counted.
     - ``+test=loss``, a lone packet acknowledged late, ACKs above the
       highest number sent with saturated fields, and ACK-only records under
       either threshold. ``+test=window``, a pure-ACK download
   * - R6
     - At one beat per four cycles each buffered beat costs four SRAM
       accesses, so a backlog never drains, and ACKs at full rate leave the
       loss detector no cycle on the connection-state port.
     - serious
     - A four-beat register FIFO ahead of the ACK SRAM, a guaranteed
       detector cycle on the connection-state port, and the largest
       acknowledged in registers.
     - ``+test=workload``, a frame every 8 cycles with one range a beat, so
       beats back to back, after a loss burst. Frames faster than the loss
       detector's jobs (at least 10 cycles each) queue behind it (the
       specification, section Deadlines)
   * - R7
     - With ``scan_en`` held at 1 in the flow, no timing passes through the
       gates, so shift paths between gated flops get no hold repair (-6 ps at
       FF).
     - serious
     - ``scan_en`` stays free in the flow's constraints, and only the
       sign-off constraints of each mode fix it.
     - Scan shift simulation through every chain, and sign-off hold at FF
       in ``shift`` (planned)
   * - R8
     - With status written back into the records, a one-range ACK of 31
       packets finishes its writes in cycle 21, past the 10-cycle turnaround.
     - serious
     - Status in registers, a whole range marked in one cycle, records
       written once and only read.
     - ``+test=workload``, ``ack1_release_cycles`` on short and 32-packet
       ranges (10 cycles), and ``bench_ack1_cycles`` as a bound on the RTT
       write from the ports. The current RTL writes the RTT 18 edges after
       the beat (the specification, section ACK turnaround)
   * - R9
     - A 64-packet ACK with 28 losses needs 56 accesses to one queue port in
       40 cycles, and the queue fills.
     - serious
     - Entries without the number, even and odd entries in two macros, the
       number drawn at the handshake.
     - ``+test=rebuild``, loss-heavy four-range ACKs on many connections
       with ``rbd_ready`` high, then held low until the queue is full
   * - R10
     - A sheet model of the M1 to M7 grid drops 31 to 55 mV at the stock M6
       density, against 21 mV allowed.
     - serious risk
     - M6 and M7 straps at 15 to 20% per net, and the drop analysed with the
       real bumps at the floorplan stage before RTL freeze.
     - Floorplan-stage drop analysis with the real bumps, named in the run
       records (planned). Sign-off drop check (planned)
   * - R11
     - The bank row takes 194 um of 270, and the west column left has about
       4,800 um2 of rows against 3,900 um2 of intake logic before growth.
     - minor
     - Per-connection state moves to the north band, and the west column
       keeps the ports, intake buffer and renumberer.
     - Placement density map of the first placed run, in the run records
       (planned)
   * - S1
     - A download fills the ring of connection 5 with ACK-only records, which
       nobody acknowledges, and the flag then forbids even the probe. All data
       packets or all ACKs dropped gives the same hang.
     - serious
     - ACK-only records at the base of a ring with 24 or more places used
       retire quietly. A PTO declares the oldest data record lost, and its
       rebuild is the probe.
     - ``+test=window`` (passes), a pure-ACK download of 4,200 records on
       connection 23, a full window on connection 24 whose ACKs are all
       lost, recovered by four PTOs, and ACK-only records that stay in
       flight while the base walks over 16 to 23 skipped numbers below them
   * - S2
     - Connection 5's next number is 100. The builder hands in the record of
       100 at edge 0 and takes the waiting descriptor at edge 1, which still
       shows 100, so two packets go out as 100.
     - serious
     - ``rbd_pn`` is presented 6 edges after the handshake, once every earlier
       record is counted, and the builder numbers nothing of that connection
       in between.
     - ``+test=rebuild`` (passes), a record and a descriptor of one
       connection at the same and at adjacent edges, on connections 0 to 2.
       The scoreboard checks unique, rising numbers in every run
   * - S3
     - With 31 places used, a record's flag arrives after the builder has
       numbered one more packet, which is refused and its data lost. A
       handshake at 32 ends the reservation before the rebuilt record comes.
     - serious
     - The flag rises at 24 with a latency of 3 edges and the builder's
       4-cycle rule, leaving room for 7 more. The handshake turns the
       reservation into a pending slot.
     - ``+test=window`` (passes), records handed in four cycles after every
       low flag until the ring of connection 20 is full, with the flag checked
       three edges after the 24th place. ``+test=workload`` counts refusals in
       ``bench_record_stall_cycles`` (0)
   * - S4
     - With 0 to 31 in flight, an ACK of 31 alone loses 0 to 28 and leaves
       29 and 30 in flight. The rebuilds get 33 to 61, and 61 lands on the
       slot of live packet 29.
     - serious
     - The window bounds the span from the oldest non-free slot to the next
       number, plus queued descriptors, at 32.
     - ``+test=rebuild`` (passes), full windows of connections 6 to 27 of
       which an ACK of four single numbers loses most while the two just
       below the largest stay in flight. Message and pipeline models, window
       within its limit
   * - S5
     - The queue fills with a descriptor at its head that the builder cannot
       send, the walker stops on the next loss, and the ACK that would free the
       head waits behind it, on every connection.
     - serious
     - The walker never waits for the queue. Lost bytes are reported at once,
       and the record stays in its slot until the queue has room.
     - ``+test=rebuild`` (passes), 22 connections losing most of a full
       window with ``rbd_ready`` held low until the queue is full, and ACKs
       of two other connections completing beside it. Message model, and the
       pipeline model, no deadlock
   * - S6
     - Hardware connection 5 is reused for a new connection starting at 0,
       but keeps next number 5,001, the old largest and the old RTT, so new
       packets look lost.
     - serious
     - A per-connection ``CLEAR`` command with a busy status, releasing held
       pointers and discarding queued descriptors.
     - ``+test=rebuild`` (passes), a clear of connection 30 with descriptors
       queued behind those of connection 31, a clear while busy (ERROR), and
       reuse from 0 with a first RTT sample. ``+test=registers`` (passes),
       clears of connections 0 to 7 after RTT samples, whose RTT registers
       then read 0 until a new first sample. Message model
   * - M1
     - One connection with a 4-slot ring and a 2-entry queue, PTOs only.
       Records 0 and 1 are lost and fill the queue, and 2 is lost and waits.
       After the builder takes 3 and 4, the loss of 3 is queued ahead of the
       older 2, used reaches 5 against a limit of 4, and rebuild number 6
       lands on the live slot of 2. An ACK-only record at the base does the
       same with no full queue.
     - serious
     - A lost record is queued only at its connection's base, so the
       descriptors of a connection leave in ascending order of their numbers.
       Detector losses always pass through lost-waiting. Quiet retire also
       applies while the connection has a waiting record.
     - Message and pipeline models. The full-size bench case, 21 waiting
       losses of one connection behind a full queue, is written among the
       test inputs, and its run is planned
   * - M2
     - Record 1 is lost and the ``CLEAR`` write arrives while the walker holds
       it. The walker queues it with the new epoch, the entry is never
       discarded, and ``CLEAR_STATUS.busy`` stays 1.
     - serious
     - From the cycle the clear reaches the core the walker releases the
       connection's records quietly, an open frame is dropped to its last
       beat, and a presented descriptor is withdrawn.
     - Message model. The full-size bench case, a clear landing 0 to 40
       cycles after a loss-heavy ACK, is written among the test inputs, and
       its run is planned
   * - M3
     - The builder numbers 1, 3 and 5, skipping 0, 2 and 4. Each skip widens
       the span, which the headroom below the ring-full flag does not count,
       and record 5 is refused although every record came on a low flag.
     - serious
     - The builder numbers the new packets of a connection consecutively. A
       skip breaks the contract and its record may be refused.
     - Message model. The full-size bench case, eight records each after a
       skipped number within the flag's latency, is written among the test
       inputs, and its run is planned
