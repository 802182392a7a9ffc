// walker cases

// Pointers and descriptors as they transfer, for the order and single-release checks
bit          walker_watch = 0;
logic [23:0] walker_released[$];
int          walker_descriptor_conn[$];
logic [23:0] walker_descriptor_buffer[$];

always @(posedge core_clk) begin
  if (walker_watch) begin
    if (rel_ready && rel_valid[0])
      walker_released.push_back(rel_buffer[23:0]);
    if (rel_ready && rel_valid[1])
      walker_released.push_back(rel_buffer[47:24]);
    if (rbd_valid && rbd_ready) begin
      walker_descriptor_conn.push_back(int'(rbd_conn));
      walker_descriptor_buffer.push_back(rbd_buffer);
    end
  end
end

task automatic walker_watch_start();
  walker_released.delete();
  walker_descriptor_conn.delete();
  walker_descriptor_buffer.delete();
  walker_watch = 1;
endtask

function automatic int walker_release_count(logic [23:0] buffer);
  int count = 0;
  foreach (walker_released[i])
    if (walker_released[i] == buffer)
      count++;
  return count;
endfunction

// Records of c handed in `gap` cycles apart, waiting until the last has transferred
task automatic walker_send_paced(int c, int count, bit eliciting, int gap);
  for (int i = 0; i < count; i++)
    directed_records.push_back('{rec: make_record(c, builder_next[c]++, eliciting), not_before: cycle + gap * i,
                                 rebuilt: 0});
  while (directed_records.size() > 0 || offering)
    step(1);
endtask

// The descriptors of c seen on rbd_ must carry exactly `expected`, in that order
task automatic walker_expect_descriptors(int c, logic [23:0] expected[$], int limit, string what);
  logic [23:0] seen[$];
  for (int i = 0; i < limit; i++) begin
    seen.delete();
    foreach (walker_descriptor_conn[j])
      if (walker_descriptor_conn[j] == c)
        seen.push_back(walker_descriptor_buffer[j]);
    if (seen.size() >= expected.size())
      break;
    step(1);
  end
  if (seen.size() != expected.size()) begin
    fail($sformatf("%s: conn %0d gave %0d of %0d descriptors in %0d cycles", what, c, seen.size(), expected.size(),
                   limit));
    return;
  end
  foreach (expected[i])
    if (seen[i] != expected[i]) begin
      fail($sformatf("%s: descriptor %0d of conn %0d carries buffer %06h, expected %06h (lost records in ascending order)",
                     what, i, c, seen[i], expected[i]));
      return;
    end
endtask

// A lost record left waiting while the requeue takes an older run of its connection. The frame's
// first beat acknowledges 37, 29 to 32 and 23 to 24, its second beat 21, so the packet threshold
// loses 25 to 28, 33 and 34 while 35 and 36 stay in flight. The caller sets a long granularity,
// which keeps the time threshold away from 35 and 36, whose loss would visit the connection again.
task automatic walker_wait_in_grant(int c, int pause);
  logic [23:0] expected[$];
  longint lost[$];
  send_records(c, 24, 1);
  wait_units(4);
  ack_span(c, 0, 23, 0);
  settle(40);
  walker_send_paced(c, 14, 1, 2);
  step(pause);
  lost = '{25, 26, 27, 28, 33, 34};
  foreach (lost[i])
    expected.push_back(model.record_at(c, lost[i]).buffer);
  walker_watch_start();
  queue_beat(c, 1, 0, 37, 0, 3, '{0, 3, 3, 0}, '{0, 3, 1, 0}, 0);
  queue_beat(c, 0, 1, 37, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  wait_beats();
  walker_expect_descriptors(c, expected, 600, $sformatf("wait in the requeue's lookup (pause %0d)", pause));
  walker_watch = 0;
  settle(40);
  ack_span(c, 35, 36, 0);
  settle(40);
endtask

// An ACK-only record p at the base, then p+1 to p+22 two cycles apart and a frame over p to p+5
// six cycles later. Record p+23 brings used to 24 `offset` cycles after the beat, so the quiet
// retire of p meets the frame's mark. Either may take p, once.
task automatic walker_retire_beside_mark(int c, int offset);
  longint p;
  logic [23:0] buffer;
  logic [31:0] acked;
  longint acked_before;
  p = builder_next[c];
  send_records(c, 1, 0);
  buffer = model.record_at(c, p).buffer;
  walker_send_paced(c, 22, 1, 2);
  walker_watch_start();
  acked_before = model.counters.packets_acked;
  if (offset < 0) begin
    step(6 + offset);
    send_records(c, 1, 1);
    step(-offset - 1);
    queue_beat(c, 1, 1, p + 5, 0, 1, '{0, 0, 0, 0}, '{5, 0, 0, 0}, 0);
    wait_beats();
  end else begin
    step(5);
    queue_beat(c, 1, 1, p + 5, 0, 1, '{0, 0, 0, 0}, '{5, 0, 0, 0}, 0);
    wait_beats();
    step(offset);
    send_records(c, 1, 1);
  end
  settle(40);
  walker_watch = 0;
  if (walker_release_count(buffer) != 1)
    fail($sformatf("retire beside a mark (offset %0d): pointer %06h of conn %0d pn %0d released %0d times", offset,
                   buffer, c, p, walker_release_count(buffer)));
  ack_span(c, p + 6, p + 23, 0);
  settle(40);

  // The order is free, so PACKETS_ACKED counts p or not
  reg_read(12'h090, acked);
  if (longint'(acked) == model.counters.packets_acked + 1 && model.counters.packets_acked - acked_before == 23)
    model.counters.packets_acked++;
  else if (longint'(acked) == model.counters.packets_acked - 1 && model.counters.packets_acked - acked_before == 24)
    model.counters.packets_acked--;
endtask

// Records 0 to `top` of a fresh connection and one frame over them; `lost` are left out of its
// ranges and fall to the packet threshold. Every acknowledged pointer leaves once, the largest's
// first and the others in ascending order, and the descriptors follow the lost numbers upward.
task automatic walker_frame_order(int c, longint top, longint gaps[4], longint ranges[4], int pairs,
                                  longint lost[$], string what);
  logic [23:0] buffers[$];
  logic [23:0] expected_release[$];
  logic [23:0] expected_descriptors[$];
  logic [23:0] order[$];
  bit is_lost[longint];
  send_records(c, int'(top) + 1, 1);
  step(10);
  foreach (lost[i])
    is_lost[lost[i]] = 1;
  for (longint pn = 0; pn <= top; pn++)
    buffers.push_back(model.record_at(c, pn).buffer);
  expected_release.push_back(buffers[top]);
  for (longint pn = 0; pn < top; pn++)
    if (!is_lost.exists(pn))
      expected_release.push_back(buffers[pn]);
  foreach (lost[i])
    expected_descriptors.push_back(buffers[lost[i]]);
  walker_watch_start();
  queue_beat(c, 1, 1, top, 0, pairs, gaps, ranges, 0);
  wait_beats();
  walker_expect_descriptors(c, expected_descriptors, 400, what);
  settle(40);
  walker_watch = 0;
  foreach (walker_released[i])
    foreach (buffers[j])
      if (walker_released[i] == buffers[j])
        order.push_back(walker_released[i]);
  foreach (buffers[j])
    if (walker_release_count(buffers[j]) > 1)
      fail($sformatf("%s: pointer of pn %0d released %0d times", what, j, walker_release_count(buffers[j])));
  if (order != expected_release) begin
    string text;
    text = "";
    foreach (order[i])
      foreach (buffers[j])
        if (order[i] == buffers[j])
          text = {text, $sformatf(" %0d", j)};
    fail($sformatf("%s: pointers left as pn%s, expected the largest first, then ascending", what, text));
  end
endtask

// Connection `high` holds 23 ACK-only records, and a 24th retires its base. The builder numbers the
// next record at the flag's first low sample and hands it in at once, while frames of `other` hold
// the housekeeping lookup back, so the record is counted at the edges between the grant and the
// end of a housekeeping visit that finds nothing to do. Connection `low` reaches 24 meanwhile and
// is visited next. The new base of `high` must still be retired and its flag must fall.
task automatic walker_retire_beside_lookup(int low, int high, int other, int frames, int ack_at);
  longint t0;
  longint fall;
  bit seen_high;
  longint gaps[4];
  longint ranges[4];
  logic [23:0] buffer;
  gaps = '{0, 0, 0, 0};
  ranges = '{3, 0, 0, 0};
  send_records(other, 4, 1);
  send_records(low, 23, 0);
  send_records(high, 23, 0);
  step(30);
  buffer = model.record_at(high, builder_next[high] - 22).buffer;
  walker_watch_start();
  t0 = cycle + 2;
  fall = -1;
  seen_high = 0;
  while (cycle < t0 + 80) begin
    if (cycle == t0)
      directed_records.push_back('{rec: make_record(high, builder_next[high]++, 0), not_before: 0, rebuilt: 0});
    if (cycle == t0 + 12)
      directed_records.push_back('{rec: make_record(low, builder_next[low]++, 0), not_before: 0, rebuilt: 0});
    if (cycle == t0 + ack_at)
      for (int f = 0; f < frames; f++)
        queue_beat(other, 1, 1, builder_next[other] - 1, 0, 1, gaps, ranges, 0);
    if (rec_ring_full[high])
      seen_high = 1;
    if (seen_high && fall < 0 && !rec_ring_full[high]) begin
      fall = cycle;
      directed_records.push_back('{rec: make_record(high, builder_next[high]++, 0), not_before: 0, rebuilt: 0});
      flag_kept[directed_records[directed_records.size() - 1].rec.buffer] = 1;
    end
    step(1);
  end
  walker_watch = 0;
  if (fall < 0)
    fail($sformatf("retire beside a lookup (frames %0d at %0d): rec_ring_full[%0d] never fell", frames, ack_at,
                   high));
  else if (walker_release_count(buffer) != 1 || rec_ring_full[high])
    fail($sformatf("retire beside a lookup (frames %0d at %0d): ACK-only base of conn %0d released %0d times, rec_ring_full %0d",
                   frames, ack_at, high, walker_release_count(buffer), rec_ring_full[high]));
  drain(20000);
endtask

// Connection `a` loses records while the rebuild queue is full, so they wait, and one more record
// of `a` is handed in `offset` cycles after the frame, which sends the housekeeping to `a` while the
// queue has no room. Then the builder takes the queue down and nothing else moves on the slice
// (no frame, no record, no deadline due). Every lost record of `a` must still be queued, in order.
// The queue has no room from 514 entries on: 509 in the macros, four read ahead and one on rbd_.
task automatic walker_wait_on_full_queue(int a, int offset);
  logic [23:0] expected[$];
  int filled;
  int c;
  send_records(a, 8, 1);
  rbd_percent = 0;
  filled = 0;
  c = 0;
  while (filled < 514) begin
    int count;
    if (c == a)
      c++;
    count = (514 - filled > 20) ? 23 : 514 - filled + 3;
    send_records(c, count, 1);
    wait_units(4);
    ack_span(c, builder_next[c] - 3, builder_next[c] - 1, 0);
    settle(20);
    filled += count - 3;
    c++;
  end
  for (longint pn = builder_next[a] - 8; pn < builder_next[a] - 3; pn++)
    expected.push_back(model.record_at(a, pn).buffer);
  walker_watch_start();
  ack_span(a, builder_next[a] - 3, builder_next[a] - 1, 0);
  step(offset);
  send_records(a, 1, 1);
  settle(40);
  rbd_percent = 100;
  walker_expect_descriptors(a, expected, 5000, $sformatf("wait on a full queue (offset %0d)", offset));
  walker_watch = 0;
  drain(40000);
endtask

// Frames of `others` connections wait in the ACK buffer behind the loss detector's evaluations, since
// each leaves the record below its largest in flight. One frame of c over its records 0 to 5 joins
// them just before a CLEAR of c, and the builder hands in new records 0 to 7 of c as soon as
// CLEAR_STATUS shows the clear done. The old frame must be dropped whole, and no new record may leave
// on rel_.
task automatic walker_clear_behind_frames(int c, int others, int rounds);
  longint gaps[4];
  longint ranges[4];
  logic [23:0] fresh[$];
  longint frames_before;
  longint acked_before;
  longint frames_total;
  logic [31:0] accepted;
  logic [31:0] dropped;
  gaps = '{0, 0, 0, 0};
  ranges = '{0, 0, 0, 0};
  clear_quiet(c);
  send_records(c, 6, 1);
  for (int k = 0; k < others; k++)
    send_records(k, 2, 1);
  wait_units(4);
  for (int r = 0; r < rounds; r++)
    for (int k = 0; k < others; k++)
      queue_beat(k, 1, 1, builder_next[k] - 1, 0, 1, gaps, ranges, 0);
  wait_beats();

  // The model takes a frame at its transfer, so its counts for the frame of c are taken back
  frames_before = model.counters.ack_frames;
  acked_before = model.counters.packets_acked;
  queue_beat(c, 1, 1, 5, 0, 1, gaps, '{5, 0, 0, 0}, 0);
  wait_beats();
  model.counters.ack_frames = frames_before;
  model.counters.packets_acked = acked_before;
  model.counters.ack_frames_dropped++;
  clear_quiet(c);

  walker_watch_start();
  send_records(c, 8, 1);
  for (longint pn = 0; pn < 8; pn++)
    fresh.push_back(model.record_at(c, pn).buffer);

  // wait until every frame has left the ACK path
  frames_total = model.counters.ack_frames + model.counters.ack_frames_dropped;
  for (int i = 0; i < 100; i++) begin
    reg_read(12'h088, accepted);
    reg_read(12'h08C, dropped);
    if (longint'(accepted) + longint'(dropped) >= frames_total)
      break;
  end
  settle(40);
  walker_watch = 0;
  foreach (fresh[pn])
    if (walker_release_count(fresh[pn]) != 0)
      fail($sformatf("clear behind %0d frames: new record %0d of conn %0d released by a frame from before the clear",
                     others * rounds, pn, c));
  ack_span(c, 0, 7, 0);
  settle(40);
endtask

// A frame of `a` in five beats of one pair each (its top 29 to 25, then gap 0 and range 4 four
// times) and a CLEAR of `a` that reaches the core while the frame is open. The write is handed to
// the bus just after a fabric edge and the first beat `offset` core cycles after that edge, or the
// write -offset cycles later. `spacing` idle cycles between the beats let the walker finish each
// beat before the next arrives. The frame is dropped from the clear on, and the next frame, of `b`,
// must report its own bytes alone. With `settled`, records 0 to 24 of `a` are acknowledged before
// the frame, so the clear finds no record of `a` left to walk, and `b` holds three records of which
// the top two are acknowledged. The frame of `b` then opens with a beat that marks nothing (its
// largest again) and takes the third record in its second beat. The caller sets a long granularity
// for this, which keeps the time threshold off that third record while it waits.
task automatic walker_clear_in_frame(int a, int b, int spacing, int offset, bit settled);
  longint gaps[4];
  longint ranges[4];
  longint top;
  longint own_bytes;
  longint seen_before;
  longint acked_model;
  longint lost_model;
  int own_count;
  logic [31:0] acked_before;
  logic [31:0] lost_before;
  logic [31:0] acked_after;
  logic [31:0] lost_after;
  string what;

  what = $sformatf("clear of conn %0d in its frame (spacing %0d, offset %0d)", a, spacing, offset);
  if (settled)
    what = {what, " with settled records"};
  clear_quiet(a);
  hold_descriptor_conn = a;
  send_records(a, 30, 1);
  step(40);
  if (settled) begin
    ack_span(a, 0, 24, 0);
    send_records(b, 3, 1);
    step(40);
    ack_span(b, builder_next[b] - 2, builder_next[b] - 1, 0);
    settle(40);
  end
  reg_read(12'h090, acked_before);
  reg_read(12'h094, lost_before);
  acked_model = model.counters.packets_acked;
  lost_model = model.counters.packets_lost;

  // five beats and the clear
  top = builder_next[a] - 1;
  gaps = '{0, 0, 0, 0};
  ranges = '{4, 0, 0, 0};
  @(bench_state::fabric_edge);
  fork
    begin
      step((offset > 0) ? offset : 0);
      for (int k = 0; k < 5; k++) begin
        queue_beat(a, k == 0, k == 4, top, 0, 1, gaps, ranges, 0);
        bench_state::beats[bench_state::beats.size() - 1].idle_after = (k == 4) ? 0 : spacing;
      end
    end
    begin
      step((offset < 0) ? -offset : 0);
      clear_quiet(a);
    end
  join
  hold_descriptor_conn = -1;
  wait_beats();

  // the next frame, of b
  if (settled) begin
    top = builder_next[b] - 1;
    own_bytes = model.record_at(b, top - 2).size;
    own_count = 1;
    seen_before = acked_seen[b];
    ranges = '{0, 0, 0, 0};
    queue_beat(b, 1, 0, top, 0, 1, gaps, ranges, 0);
    queue_beat(b, 0, 1, top, 0, 1, gaps, ranges, 0);
    wait_beats();
  end else begin
    send_records(b, 4, 1);
    own_bytes = 0;
    for (longint pn = builder_next[b] - 4; pn < builder_next[b]; pn++)
      own_bytes += model.record_at(b, pn).size;
    own_count = 4;
    step(40);
    seen_before = acked_seen[b];
    ack_span(b, builder_next[b] - 4, builder_next[b] - 1, 0);
  end
  settle(40);
  if (acked_seen[b] - seen_before != own_bytes)
    fail($sformatf("%s: conn %0d reported %0d acked bytes for its next frame, expected %0d", what, b,
                   acked_seen[b] - seen_before, own_bytes));

  // Records of a walked before the clear reaches the core count, the rest not, so the model takes
  // the counts that the slice shows
  reg_read(12'h090, acked_after);
  reg_read(12'h094, lost_after);
  if (acked_after - acked_before < own_count || acked_after - acked_before > own_count + 25 ||
      lost_after - lost_before > 25)
    fail($sformatf("%s: PACKETS_ACKED rose by %0d and PACKETS_LOST by %0d, expected %0d to %0d and at most 25", what,
                   acked_after - acked_before, lost_after - lost_before, own_count, own_count + 25));
  model.counters.packets_acked = acked_model + longint'(acked_after - acked_before);
  model.counters.packets_lost = lost_model + longint'(lost_after - lost_before);
endtask

// Frames of `count` connections from `first` on end while cc_ready is held low, so their reports
// queue behind the one presented. Each must come out unchanged once congestion control takes them.
task automatic walker_reports_held(int first, int count);
  longint low[$];

  for (int c = first; c < first + count; c++) begin
    low.push_back(builder_next[c]);
    send_records(c, 3, 1);
  end
  wait_units(4);
  cc_percent = 0;
  for (int k = 0; k < count; k++)
    ack_span(first + k, low[k], low[k] + 2, 0);
  step(40 * count);
  if (!cc_valid)
    fail($sformatf("reports held: cc_valid low with %0d frames done and cc_ready held low", count));
  cc_percent = 100;
  settle(40);
endtask

task automatic run_faults_walker();
  directed_setup();

  // queueing order within one frame
  walker_frame_order(0, 12, '{0, 1, 0, 0}, '{6, 3, 0, 0}, 2, '{4, 5}, "frame over 0 to 12");
  walker_frame_order(1, 18, '{0, 0, 0, 0}, '{18, 0, 0, 0}, 1, '{}, "frame over 0 to 18");

  drain(20000);

  // A wait written while the requeue looks its connection up. The configuration changes only
  // with every connection drained, so that no deadline armed before the change is left.
  configure(40, 4000, 8);
  for (int pause = 6; pause <= 14; pause += 2)
    walker_wait_in_grant(2 + (pause - 6) / 2, pause);
  drain(20000);

  // quiet retire and ACK mark on one ACK-only record
  configure(40, 400, 8);
  for (int offset = -4; offset <= 27; offset++)
    walker_retire_beside_mark(8 + (offset + 4) % 24, offset);
  drain(20000);

  // a record at the grant edge of a housekeeping visit that finds nothing
  directed_setup();
  for (int frames = 4; frames <= 6; frames++)
    for (int ack_at = 10; ack_at <= 14; ack_at++)
      walker_retire_beside_lookup(8, 9, 10, frames, ack_at);

  // records left waiting by a full queue, with the builder's drain the last event on the slice
  directed_setup();
  configure(40, 4000, 8);
  for (int offset = 0; offset <= 12; offset += 4)
    walker_wait_on_full_queue(CONNECTIONS - 1, offset);

  // a frame of a connection still in the ACK buffer when the connection's clear completes
  walker_clear_behind_frames(20, 19, 3);

  // a clear that cuts a frame short, with the beats back to back and spread out
  directed_setup();
  drain(20000);
  for (int offset = 1; offset <= 4; offset++)
    walker_clear_in_frame(2, 3, 0, offset, 0);
  drain(20000);
  configure(40, 4000, 8);
  for (int offset = 0; offset >= -36; offset -= 6)
    walker_clear_in_frame(2, 3, 12, offset, 1);
  drain(20000);

  directed_setup();
  drain(20000);

  // reports behind a held cc_ready
  walker_reports_held(10, 4);
  drain(20000);
  check_byte_sums();
  check_counters();
endtask
