// detector cases

// One ack-eliciting record on each of the chosen connections, handed in a few cycles apart in a
// random order within one time unit, so that their PTO deadlines are equal. Nothing is acknowledged,
// and the PTO losses must come lowest connection first on cc_ and on rbd_. With a backlog, one-beat
// frames of connection `busy` keep the loss detector evaluating while the records come, so that short
// deadlines pass before the connections are armed.
task automatic equal_pto_deadlines(int chosen[$], int initial_rtt, int busy, int backlog);
  int order[$];
  int expected[$];
  int descriptors[$];
  longint expiries;
  longint lost[$];
  longint start;
  int gap;

  if (backlog > 0) begin
    send_records(busy, backlog, 0);
    wait_units(2);
  end
  configure(initial_rtt, 1, 0);
  rbd_percent = 0;
  order = chosen;
  order.shuffle();
  expected = chosen;
  expected.sort();
  foreach (expected[i])
    lost.push_back(builder_next[expected[i]]);

  // start right after a time unit begins, so that every record gets the same rec_time
  start = now;
  while (now == start)
    step(1);
  for (int i = backlog; i > 0; i--)
    queue_beat(busy, 1, 1, builder_next[busy] - i, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  gap = 1;
  foreach (order[i]) begin
    directed_records.push_back('{rec: make_record(order[i], builder_next[order[i]]++, 1), not_before: cycle + gap,
                                 rebuilt: 0});
    gap += pick(1, 6 / order.size());
  end
  while (directed_records.size() > 0 || offering)
    step(1);
  foreach (expected[i])
    if (model.record_at(expected[i], lost[i]).send_time != model.record_at(expected[0], lost[0]).send_time)
      fail("bench: records of the equal-deadline case crossed a time unit");

  loss_order.delete();
  loss_watch = 1;
  expiries = model.counters.pto_expiries;
  for (int i = 0; i < 8 * 600 && model.counters.pto_expiries < expiries + chosen.size(); i++)
    step(1);
  loss_watch = 0;
  if (model.counters.pto_expiries != expiries + chosen.size())
    fail($sformatf("%0d PTO expiries on connections %s, expected %0d", model.counters.pto_expiries - expiries,
                   list_text(order), chosen.size()));
  if (loss_order != expected)
    fail($sformatf("equal PTO deadlines of connections %s, handed in as %s (INITIAL_RTT %0d, %0d frames ahead): losses came as %s",
                   list_text(expected), list_text(order), initial_rtt, backlog, list_text(loss_order)));

  // the descriptors, taken under the usual configuration so that the rebuilt packets wait for their ACK
  configure(40, 4, 8);
  descriptor_log.delete();
  descriptor_log_on = 1;
  rbd_percent = 100;
  for (int i = 0; i < 3000 && descriptor_log.size() < chosen.size(); i++)
    step(1);
  descriptor_log_on = 0;
  foreach (descriptor_log[i])
    descriptors.push_back(descriptor_log[i].conn);
  if (descriptors != expected)
    fail($sformatf("equal PTO deadlines of connections %s, handed in as %s (INITIAL_RTT %0d, %0d frames ahead): descriptors came as %s",
                   list_text(expected), list_text(order), initial_rtt, backlog, list_text(descriptors)));
  for (int i = 0; i < 3000 && (handshakes.size() != 0 || rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  wait_units(4);
  foreach (expected[i])
    ack_span(expected[i], lost[i], builder_next[expected[i]] - 1, 0);
  settle(50);
endtask

// A five-beat frame of connection c whose first beat transfers `offset` edges after the edge at which
// the time base reaches c's PTO deadline. The deadline was armed by the one ack-eliciting record, just
// below the frame's largest and past its loss delay, so the frame's evaluation must declare it lost by
// the time threshold and PTO_EXPIRIES must not move. From the edge after the first beat the frame
// holds the deadline off, and an expiry can only start from a flag registered before that edge, two
// edges after the time base reached the deadline. For a first beat up to one edge after that, the
// model is told that the deadline is not due before the frame, so that the bench sends it.
task automatic frame_at_pto_deadline(int c, int offset);
  longint base;
  longint deadline;
  longint reached;
  longint expiries;
  longint rebuilt;

  // an RTT of two units, so that the loss delay is GRANULARITY (4 units)
  send_records(c, 1, 1);
  wait_units(2);
  ack_span(c, builder_next[c] - 1, builder_next[c] - 1, 0);
  settle(20);

  base = builder_next[c];
  send_records(c, 8, 0);
  send_records(c, 1, 1);
  deadline = model.deadline_low[c];
  while (now < deadline - 3)
    step(1);
  send_records(c, 1, 0);
  while (now < deadline - 1)
    step(1);

  // the negedge at which the time base becomes the deadline, sampled at the edge after it
  reached = cycle + 1;
  while ((reached + 1) % 8 != 0)
    reached++;
  while (cycle < reached + offset - 1)
    step(1);
  if (offset >= 0)
    model.deadline_low[c] = deadline + 1;
  expiries = model.counters.pto_expiries;
  queue_beat(c, 1, 0, base + 9, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  for (int i = 0; i < 3; i++)
    queue_beat(c, 0, 0, base + 9, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  queue_beat(c, 0, 1, base + 9, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  wait_beats();
  settle(40);
  if (model.counters.pto_expiries != expiries)
    fail($sformatf("bench: PTO expiry on conn %0d beside the frame at offset %0d", c, offset));
  reg_expect(12'h09C, 32'(model.counters.pto_expiries), $sformatf("PTO_EXPIRIES after a frame %0d edges from the deadline", offset));

  // acknowledge the rebuilt packet of the lost record
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  rebuilt = builder_next[c] - 1;
  wait_units(2);
  ack_span(c, rebuilt, rebuilt, 0);
  settle(20);
endtask

// A loss deadline of connection c that falls due just as a frame of c opens. Records a and a + 1 wait
// below the largest acknowledged a + 2, both sent in one time unit, and five newer records follow. The
// frame's first beat names a + 7 and `middle` further beats keep the connection lookup busy, so that
// an expiry started before the hold-off may read the ring with the largest already raised, a and a + 1
// then lying 7 and 6 below it. The last beat is held back until that expiry has reported. Whichever
// largest the expiry reads, both records are below it and past the loss delay, so its report must
// carry both. The largest of each frame is ACK-only, so that no RTT sample moves the loss delay.
task automatic loss_deadline_in_open_frame(int c, int offset, int middle);
  longint a;
  longint deadline;
  longint reached;
  longint rebuilt;
  longint start;
  bit early;

  // ACK-only numbers below the case, for the later pairs of the frame
  clear_quiet(c);
  send_records(c, 14, 0);
  wait_units(1);
  ack_span(c, 0, 13, 0);
  settle(20);

  // records a and a + 1 in one time unit
  start = now;
  while (now == start)
    step(1);
  a = builder_next[c];
  for (int i = 0; i < 3; i++)
    directed_records.push_back('{rec: make_record(c, builder_next[c]++, i < 2), not_before: 0, rebuilt: 0});
  while (directed_records.size() > 0 || offering)
    step(1);
  wait_units(1);
  ack_span(c, a + 2, a + 2, 0);
  settle(20);
  deadline = model.deadline_low[c];
  if (model.mode[c] != DEADLINE_LOSS || deadline != model.record_at(c, a).send_time + model.loss_delay(c) ||
      model.record_at(c, a + 1).send_time != model.record_at(c, a).send_time)
    fail($sformatf("bench: conn %0d has no loss deadline from pn %0d and %0d", c, a, a + 1));
  while (now < deadline - 4)
    step(1);
  send_records(c, 4, 1);
  send_records(c, 1, 0);
  while (now < deadline - 1)
    step(1);

  // the first beat at `offset` edges after the time base reaches the deadline
  reached = cycle + 1;
  while ((reached + 1) % 8 != 0)
    reached++;
  while (cycle < reached + offset - 1)
    step(1);
  model.deadline_low[c] = deadline + 1;
  queue_beat(c, 1, 0, a + 7, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  queue_beat(c, 0, 0, a + 7, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  queue_beat(c, 0, 0, a + 7, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  queue_beat(c, 0, 0, a + 7, 0, 1, '{3, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  for (int i = 0; i < middle; i++)
    queue_beat(c, 0, 0, a + 7, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  wait_beats();
  model.deadline_low[c] = deadline;

  // an expiry that started ahead of the frame reports before the frame can end
  for (int i = 0; i < 100 && model.in_flight(c, a); i++)
    step(1);
  early = !model.in_flight(c, a);
  if (early && model.in_flight(c, a + 1))
    fail($sformatf("conn %0d: loss deadline beside an open frame (first beat %0d edges after it) lost pn %0d but not pn %0d",
                   c, offset, a, a + 1));
  note($sformatf("open-frame expiry, first beat at %0d, %0d middle beats: %s", offset, middle,
                 early ? "expiry first" : "frame first"));
  queue_beat(c, 0, 1, a + 7, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
  wait_beats();
  settle(40);

  // acknowledge what is left and the rebuilt packets
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  rebuilt = builder_next[c] - 1;
  wait_units(2);
  ack_span(c, a + 3, rebuilt, 0);
  settle(20);
endtask

// A GRANULARITY write started `lag` cycles before the first ack-eliciting record of a cleared
// connection c is offered, so that it reaches the core around the record's acceptance and its PTO
// arming. With INITIAL_RTT 100 and MAX_ACK_DELAY 0, a connection without a sample has a PTO of
// 100 + 200 units whether GRANULARITY is `earlier` or `later` (both at most 200). The loss must
// therefore come 300 units after the record's time, and within 100 cycles of the time base reaching
// that deadline.
task automatic granularity_write_at_arming(int c, logic [31:0] earlier, logic [31:0] later, int lag);
  ahb_request request;
  longint pn;
  longint deadline;
  longint reached;
  longint expiries;
  longint rebuilt;

  clear_quiet(c);
  configure(100, earlier, 0);
  rbd_percent = 0;
  pn = builder_next[c];
  directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: cycle + lag, rebuilt: 0});
  request = request_of(12'h014, 1, later);
  bench_state::ahb_queue.push_back(request);
  while (directed_records.size() > 0 || offering)
    step(1);
  ahb_wait(request);
  if (request.error || request.aborted)
    fail("AHB write of 014 got ERROR");
  model.granularity = later;
  deadline = model.record_at(c, pn).send_time + 300;
  if (model.deadline_low[c] != deadline)
    fail($sformatf("bench: conn %0d PTO deadline %0d, expected %0d", c, model.deadline_low[c], deadline));

  expiries = model.counters.pto_expiries;
  reached = -1;
  for (int i = 0; i < 8 * 600 && model.counters.pto_expiries == expiries; i++) begin
    if (reached < 0 && now >= deadline)
      reached = cycle;
    step(1);
  end
  if (model.counters.pto_expiries == expiries)
    fail($sformatf("conn %0d: no PTO loss within 600 units of the record (GRANULARITY %0d to %0d, lag %0d)",
                   c, earlier, later, lag));
  else if (reached >= 0 && cycle - reached > 100)
    fail($sformatf("conn %0d: PTO loss at time %0d, %0d cycles after its deadline %0d (GRANULARITY %0d to %0d, lag %0d)",
                   c, now, cycle - reached, deadline, earlier, later, lag));

  // acknowledge the rebuilt packet
  configure(40, 4, 8);
  rbd_percent = 100;
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  rebuilt = builder_next[c] - 1;
  wait_units(2);
  ack_span(c, rebuilt, rebuilt, 0);
  settle(20);
endtask

// The loss deadline of record p of c passes while the walker is held. With rel_ready low, 24
// acknowledged records of `held` fill the pointer queue, and frames of the next `fillers`
// connections then fill the walker's job queue, so the expiry's mark waits. A GRANULARITY write
// from 60 to 240 lands during that wait. Whichever value the expiry took, p must be lost once the
// walker runs again, or else by its record time plus 240 units under a loss deadline re-armed with
// the new value. Descriptors wait until then, because the model keeps the old value for p and must
// not arm the rebuilt packet's PTO with it.
task automatic granularity_write_in_commit(int c, int held, int fillers);
  longint p;
  longint deadline;
  longint stop;
  longint rebuilt;

  clear_quiet(c);
  configure(40, 60, 0);
  rbd_percent = 0;
  send_records(held, 24, 1);
  for (int k = 1; k <= fillers; k++)
    send_records(held + k, 2, 1);
  p = builder_next[c];
  send_records(c, 2, 1);
  wait_units(2);
  ack_span(c, p + 1, p + 1, 0);
  settle(20);
  deadline = model.record_at(c, p).send_time + 60;
  if (model.mode[c] != DEADLINE_LOSS || model.deadline_low[c] != deadline)
    fail($sformatf("bench: conn %0d deadline %s %0d, expected a loss deadline at %0d", c, model.mode[c].name(),
                   model.deadline_low[c], deadline));

  // hold the walker past the deadline
  hot_limit = 3000;
  rel_percent = 0;
  ack_span(held, builder_next[held] - 24, builder_next[held] - 1, 0);
  step(60);
  for (int k = 1; k <= fillers; k++)
    ack_span(held + k, builder_next[held + k] - 2, builder_next[held + k] - 1, 0);
  while (now < deadline)
    step(1);
  step(80);
  reg_write(12'h014, 32'd240);
  step(20);
  rel_percent = 100;

  stop = model.record_at(c, p).send_time + 240 + 13;
  while (model.in_flight(c, p) && now < stop)
    step(1);
  if (model.in_flight(c, p))
    fail($sformatf("conn %0d: pn %0d still in flight %0d units after its record, its loss deadline passed while the walker was held and GRANULARITY went from 60 to 240",
                   c, p, now - model.record_at(c, p).send_time));
  model.granularity = 240;
  hot_limit = 130;
  rbd_percent = 100;

  // acknowledge the rebuilt packet
  for (int i = 0; i < 3000 && (model.lost_list[c].size() != 0 || handshakes.size() != 0 ||
                               rebuilt_ready.size() != 0 || offering); i++)
    step(1);
  rebuilt = builder_next[c] - 1;
  wait_units(2);
  ack_span(c, rebuilt, rebuilt, 0);
  settle(20);
  directed_setup();
endtask

task automatic run_faults_detector();
  int fresh[$];
  int holding[$] = '{0, 1, 5};

  directed_setup();

  // a frame's hold-off of its connection's PTO expiry, the first beat swept around the deadline
  for (int offset = -2; offset <= 1; offset++)
    frame_at_pto_deadline(30, offset);

  // Equal PTO deadlines, each round on connections without an RTT sample. Only connection 31 keeps
  // the detector busy, with ACK-only records that give no sample.
  for (int c = 0; c < connections - 1; c++)
    if (!(c inside {1, 3, 4, 5, 10, 12, 15, 30}))
      fresh.push_back(c);
  fresh.shuffle();
  equal_pto_deadlines('{4, 12}, pick(100, 150), connections - 1, 0);
  for (int round = 0; round < 4; round++) begin
    int chosen[$];
    repeat (pick(2, 5))
      chosen.push_back(fresh.pop_front());
    equal_pto_deadlines(chosen, (chosen.size() > 3) ? 2 : pick(1, 2), connections - 1, pick(1, 2));
  end
  first_arming_order(10, 3, '{1, 5});

  // the same hold-off on a low connection and on two that the arming order case has used
  foreach (holding[i])
    for (int offset = -2; offset <= 1; offset++)
      frame_at_pto_deadline(holding[i], offset);

  run_cases_intake();

  // a loss deadline due as a frame opens, read with the frame's largest
  directed_setup();
  for (int offset = -1; offset <= 3; offset++)
    loss_deadline_in_open_frame(3, offset, 4);

  // a GRANULARITY write between a record's acceptance and its PTO arming, swept over that window
  for (int lag = 0; lag <= 9; lag++)
    granularity_write_at_arming(20, 150, 1, lag);

  // GRANULARITY write during a held mark
  drain(20000);
  granularity_write_in_commit(21, 24, 3);

  drain(20000);
  check_byte_sums();
  check_counters();
endtask
