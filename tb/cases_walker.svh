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

task automatic run_faults_walker();
  directed_setup();

  // queueing order within one frame
  walker_frame_order(0, 12, '{0, 1, 0, 0}, '{6, 3, 0, 0}, 2, '{4, 5}, "frame over 0 to 12");
  walker_frame_order(1, 18, '{0, 0, 0, 0}, '{18, 0, 0, 0}, 1, '{}, "frame over 0 to 18");

  drain(20000);
  check_byte_sums();
  check_counters();
endtask
