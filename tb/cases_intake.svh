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
endtask
