// fabric register cases

// A core-register write whose data phase meets a fabric reset. hresetn is sampled low at data-phase
// edge `data_edge` (1 is the first) and for three edges after, and the master, being in reset, drives
// `junk` on hwdata from that edge on.
task automatic write_meets_fabric_reset(logic [11:0] address, logic [31:0] value, logic [31:0] junk,
                                        int data_edge);
  ahb_request request;

  request = new(address, 1, value);
  bench_state::ahb_queue.push_back(request);
  while (!request.started)
    @(bench_state::fabric_edge);
  for (int i = 1; i < data_edge; i++)
    @(bench_state::fabric_edge);
  if (request.done)
    fail($sformatf("bench: write of %03h ended before its data-phase edge %0d", address, data_edge));

  @(negedge hclk);
  hresetn = 1'b0;
  hwdata = junk;
  repeat (4) begin
    @(negedge hclk);
    hwdata = junk;
  end
  hresetn = 1'b1;
endtask

// The register holds its old value or the written one after the torn write, never the junk
task automatic register_after_torn_write(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                                         logic [31:0] junk, int data_edge);
  logic [31:0] previous;
  logic [31:0] after;

  reg_read(address, previous);
  write_meets_fabric_reset(address, value, junk, data_edge);
  reg_read(address, after);
  if (after != previous && after != (value & mask))
    fail($sformatf("register %03h reads %08h after a write of %08h met a fabric reset at data-phase edge %0d (was %08h, bus junk %08h)",
                   address, after, value, data_edge, previous, junk));
endtask

task automatic torn_register_writes();
  logic [31:0] value;

  // MAX_ACK_DELAY at its default, the reset at the first data-phase edge
  register_after_torn_write(12'h010, 32'h00FF_FFFF, 32'h0012_3456, 32'h00AB_CDEF, 1);
  register_after_torn_write(12'h018, 32'hFFFF_FFFF, 32'h0000_4321, 32'hFFFF_0000, 1);
  register_after_torn_write(12'h030, 32'h0000_003F, 32'd3, 32'd37, 1);

  // the reset at each of the first data-phase edges
  for (int data_edge = 1; data_edge <= 4; data_edge++)
    register_after_torn_write(12'h014, 32'hFFFF_FFFF, 32'h0000_1000 + 32'(data_edge), 32'h7000_0000 + 32'(data_edge),
                              data_edge);

  // the model follows whatever took effect, though nothing runs until the set-up below writes them again
  reg_read(12'h010, value);
  model.write_max_ack_delay(value);
  reg_read(12'h014, value);
  model.granularity = value;
  reg_read(12'h018, value);
  model.initial_rtt = value;
endtask

// A CLEAR of an idle connection torn by a fabric reset must not become a clear of the busy connection
// that the bus names in reset
task automatic torn_clear(int busy_conn, int idle_conn, int data_edge);
  logic [31:0] previous;
  logic [31:0] after;

  reg_read(12'h024, previous);
  write_meets_fabric_reset(12'h020, 32'(idle_conn), 32'(busy_conn), data_edge);
  reg_read(12'h024, after);
  if (after[13:8] == 6'(busy_conn) && previous[13:8] != 6'(busy_conn)) begin
    fail($sformatf("CLEAR of connection %0d met a fabric reset at data-phase edge %0d and cleared connection %0d (CLEAR_STATUS %08h)",
                   idle_conn, data_edge, busy_conn, after));
  end else if (after != previous) begin
    // the whole write took effect
    model.clear_start(idle_conn);
    builder_next[idle_conn] = 0;
    highest_number[idle_conn] = -1;
  end
  repeat (200) begin
    if (!after[0])
      break;
    reg_read(12'h024, after);
  end
  if (after[0])
    fail("CLEAR_STATUS.busy never fell after a torn CLEAR");
  model.clear_end(idle_conn);
  step(100);
endtask

// CLEAR of a number at or above CONNECTIONS: ERROR, CLEAR_STATUS unchanged and nothing released,
// while connection c holds records and has descriptors queued
task automatic clear_out_of_range(int c);
  logic [31:0] previous;
  logic [31:0] after;
  longint low;
  int numbers[$];

  rbd_percent = 0;
  low = builder_next[c];
  send_records(c, 10, 1);
  wait_units(4);
  ack_span(c, low + 4, low + 9, 0);
  settle(40);

  numbers = '{32, 37, 63};
  foreach (numbers[i]) begin
    if (numbers[i] < connections)
      continue;
    reg_read(12'h024, previous);
    ahb_expect(12'h020, 1, 32'(numbers[i]), 1, $sformatf("CLEAR of connection %0d", numbers[i]));
    reg_read(12'h024, after);
    if (after != previous)
      fail($sformatf("CLEAR_STATUS %08h after a CLEAR of connection %0d, was %08h", after, numbers[i], previous));
    repeat (200) begin
      if (!after[0])
        break;
      reg_read(12'h024, after);
    end
    step(400);
  end

  // the last connection is still in range
  clear_quiet(connections - 1);
  rbd_percent = 100;
endtask

// Lost records of c leave four descriptors in the rebuild queue behind a held rbd_ when c is
// cleared. The clear must discard them, release their pointers on rel_ and finish.
task automatic clear_with_queued_descriptors(int c);
  longint low;

  rbd_percent = 0;
  low = builder_next[c];
  send_records(c, 8, 1);
  wait_units(4);
  ack_span(c, low + 4, low + 7, 0);
  settle(40);
  clear_quiet(c);
  rbd_percent = 100;
endtask

task automatic run_faults_fabric();
  torn_register_writes();
  directed_setup();

  send_records(5, 8, 1);
  for (int data_edge = 1; data_edge <= 4; data_edge++)
    torn_clear(5, 9, data_edge);
  clear_out_of_range(5);

  run_cases_rtt();
  drain(20000);

  // clears with descriptors queued
  for (int c = 0; c < connections; c++)
    clear_with_queued_descriptors(c);
  drain(20000);
  check_byte_sums();
  check_counters();
endtask
