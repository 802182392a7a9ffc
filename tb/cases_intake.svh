// record intake cases

// The bench's own count of used for one connection, followed every cycle. The slice's base stands at
// or above the lowest slot that the bench has not yet seen freed (its pointer on rel_, or the lost
// record's descriptor on rbd_), and moves at most one slot a cycle, so used is at most next_pn minus
// that base, plus the lost record while it is queued. The flag may be 1 only with 24 or more in the
// last three edges.
longint      ring_base;
longint      ring_lost_pn;
logic [23:0] ring_lost_buffer;
bit          ring_lost_queued;
longint      ring_used[$];

function automatic void ring_follow(int c);
  slot_t  slot;
  longint used;
  longint most;

  if (rbd_valid && int'(rbd_conn) == c && rbd_buffer == ring_lost_buffer)
    ring_lost_queued = 1;
  if (ring_base < model.next_pn[c]) begin
    slot = model.slots[c][ring_base % SLOTS];
    if (slot.state == SLOT_FREE || slot.rec.pn != ring_base || (ring_base == ring_lost_pn && ring_lost_queued))
      ring_base++;
  end

  used = model.next_pn[c] - ring_base;
  if (ring_base > ring_lost_pn && model.pointers.exists(ring_lost_buffer))
    used++;
  ring_used.push_back(used);
  if (ring_used.size() > 4)
    void'(ring_used.pop_front());
  most = 0;
  foreach (ring_used[i])
    if (ring_used[i] > most)
      most = ring_used[i];
  if (rec_ring_full[c] && most < FULL_MARK)
    fail($sformatf("rec_ring_full[%0d] is 1 with at most %0d places used", c, most));
endfunction

// Twenty records of c, then one frame that acknowledges all but the seventeenth, which the packet
// threshold loses. While the base moves up over the freed slots one a cycle, `count` records follow
// one a cycle from `delay` cycles after the frame, and the lost record's descriptor, queued once the
// base reaches it, is taken with the last of them at the earliest.
task automatic ring_full_during_advance(int c, int delay, int count);
  longint base;
  longint wanted[$];

  base = builder_next[c];
  send_records(c, 20, 1);
  wait_units(4);

  ring_base = base;
  ring_lost_pn = base + 16;
  ring_lost_buffer = model.record_at(c, base + 16).buffer;
  ring_lost_queued = 0;
  ring_used.delete();
  hold_descriptor_conn = c;
  queue_beat(c, 1, 1, base + 19, 0, 2, '{0, 0, 0, 0}, '{2, 15, 0, 0}, 0);
  for (int t = 0; t < delay + count + 40; t++) begin
    if (t == delay) begin
      for (int i = 0; i < count; i++)
        directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: 0, rebuilt: 0});
      hold_descriptor_conn = -1;
    end
    step(1);
    ring_follow(c);
  end

  // acknowledge everything, the rebuilt packet too
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  wait_units(2);
  ackable(c, 0, wanted);
  queue_frame(c, wanted, 0, 4, 0, 0);
  wait_beats();
  settle(40);
endtask

task automatic run_cases_intake();
  // ring full while the base moves over freed slots, the records swept against the frame
  for (int delay = 0; delay <= 24; delay += 2)
    ring_full_during_advance(15, delay, 10);

  // lost records queued from the base, alone and while the builder fills the window
  queued_from_base(15, 0);
  queued_from_base(15, 1);

  // an ACK-only record that becomes the base when the lost record below it is queued
  quiet_retire_after_queue(1);
endtask

// Connection c, cleared, gets records 0 to 26, all ack-eliciting but record 1, each sent 2^20 units
// before it is handed in, with INITIAL_RTT 2^28 units, GRANULARITY 1 and MAX_ACK_DELAY 0, so that no
// loss delay or PTO runs out during the case. One beat acknowledges 3 and 2: the packet threshold
// loses record 0, which is queued from the base while no descriptor of c is taken, and record 1, two
// below the largest, stays in flight. It is then the ACK-only record at the base with 27 places used,
// so it must be retired quietly: its pointer on rel_, with no descriptor for it.
task automatic quiet_retire_after_queue(int c);
  longint wanted[$];
  logic [23:0] ack_only;
  logic [23:0] lost;
  int waited;

  drain(20000);
  clear_quiet(c);
  configure(32'h1000_0000, 1, 0);
  directed_age = 1 << 20;
  for (int i = 0; i < 27; i++)
    directed_records.push_back('{rec: make_record(c, builder_next[c]++, i != 1), not_before: 0, rebuilt: 0});
  ack_only = directed_records[directed_records.size() - 26].rec.buffer;
  lost = directed_records[directed_records.size() - 27].rec.buffer;
  hold_descriptor_conn = c;
  while (directed_records.size() > 0 || offering)
    step(1);
  step(8);

  queue_beat(c, 1, 1, 3, 0, 1, '{0, 0, 0, 0}, '{1, 0, 0, 0}, 0);
  wait_beats();
  waited = 0;
  while (model.pointers.exists(ack_only) && waited < 600) begin
    step(1);
    waited++;
  end
  if (model.pointers.exists(ack_only))
    fail($sformatf("quiet retire after a queueing: ACK-only pn 1 of conn %0d not released %0d cycles after the frame",
                   c, waited));
  if (!model.pointers.exists(lost) || !(rbd_valid && int'(rbd_conn) == c && rbd_buffer == lost))
    fail($sformatf("quiet retire after a queueing: lost pn 0 of conn %0d is not the descriptor presented", c));
  hold_descriptor_conn = -1;

  // acknowledge everything, the rebuilt packet too, then the usual set-up
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  wait_units(2);
  ackable(c, 0, wanted);
  queue_frame(c, wanted, 0, 4, 0, 0);
  wait_beats();
  settle(40);
  drain(20000);
  directed_age = 0;
  directed_setup();
endtask

// Twenty records of c, one every two cycles, then one frame that acknowledges the top three, so the
// packet threshold loses the other seventeen. They are queued from the base, two a cycle, while no
// descriptor of c is taken, and each leaves the span as it joins the queued count, so used does not
// rise. Without `fill` no record follows, used stays at 20 or below and the flag must stay low. With
// it the builder numbers a packet at every low sample of the flag from the frame on and hands it in
// three cycles later. Each of those records must be taken, and the flag may be 1 only once the case
// has handed in 24 records or more.
task automatic queued_from_base(int c, bit fill);
  longint base;
  longint wanted[$];
  int numbered;
  int samples_high;
  int early_high;
  longint early_used;

  if (model.used_upper(c) != 0)
    fail($sformatf("queued from the base: conn %0d starts with %0d places used", c, model.used_upper(c)));
  base = builder_next[c];
  for (int i = 0; i < 20; i++)
    directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: cycle + 2 * i, rebuilt: 0});
  while (directed_records.size() > 0 || offering)
    step(1);
  step(5);

  hold_descriptor_conn = c;
  queue_beat(c, 1, 1, base + 19, 0, 1, '{0, 0, 0, 0}, '{2, 0, 0, 0}, 0);
  wait_beats();

  numbered = 0;
  samples_high = 0;
  early_high = 0;
  early_used = 0;
  for (int t = 0; t < 60; t++) begin
    if (rec_ring_full[c]) begin
      samples_high++;
      if (model.next_pn[c] - base < FULL_MARK) begin
        early_high++;
        early_used = model.next_pn[c] - base;
      end
    end else if (fill && numbered < 16 && numbered_unsent(c) < 4) begin
      directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: cycle + 3, rebuilt: 0});
      flag_kept[directed_records[directed_records.size() - 1].rec.buffer] = 1;
      numbered++;
    end
    step(1);
  end
  if (early_high != 0)
    fail($sformatf("queued from the base (fill %0d): rec_ring_full[%0d] is 1 at %0d samples with at most %0d places used",
                   fill, c, early_high, early_used));
  if (fill && samples_high == 0)
    fail($sformatf("queued from the base: rec_ring_full[%0d] never rose", c));
  reg_expect(12'h084, 32'(model.counters.records_refused), "RECORDS_REFUSED after records queued from the base");
  hold_descriptor_conn = -1;

  // acknowledge everything, the rebuilt packets too
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  wait_units(2);
  ackable(c, 0, wanted);
  queue_frame(c, wanted, 0, 4, 0, 0);
  wait_beats();
  settle(40);
endtask
