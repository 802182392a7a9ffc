// Self-checking top-level testbench of retx_slice

`timescale 1ns/1ps

module retx_slice_tb;

  import retx_model_pkg::*;

  localparam int HOT_GUARD = 12;
  localparam int RECORD_GUARD = 2;
  localparam longint WATCHDOG_CYCLES = 20000;

  // clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock runs slightly off three core periods so that the phase between the domains drifts.
  initial begin
    #0.37;
    forever #1.67 hclk = ~hclk;
  end

  // ports
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  logic rec_valid = 1'b0;
  wire rec_ready;
  logic [5:0] rec_conn = '0;
  logic [61:0] rec_pn = '0;
  logic [31:0] rec_time = '0;
  logic [15:0] rec_size = '0;
  logic [23:0] rec_buffer = '0;
  logic [15:0] rec_frame_offset = '0;
  logic rec_ack_eliciting = 1'b0;
  wire [63:0] rec_ring_full;
  logic [31:0] time_now = '0;

  wire rbd_valid;
  logic rbd_ready = 1'b0;
  wire [5:0] rbd_conn;
  wire [61:0] rbd_pn;
  wire [1:0] rbd_pn_length;
  wire [23:0] rbd_buffer;
  wire [15:0] rbd_frame_offset;
  wire [15:0] rbd_size;

  logic ack_valid = 1'b0;
  wire ack_ready;
  logic [5:0] ack_conn = '0;
  logic ack_first = 1'b0;
  logic ack_last = 1'b0;
  logic [2:0] ack_count = '0;
  logic [61:0] ack_largest = '0;
  logic [31:0] ack_delay = '0;
  logic [63:0] ack_gap = '0;
  logic [63:0] ack_range = '0;

  wire [1:0] rel_valid;
  logic rel_ready = 1'b0;
  wire [47:0] rel_buffer;
  wire cc_valid;
  logic cc_ready = 1'b0;
  wire [5:0] cc_conn;
  wire [23:0] cc_acked_bytes;
  wire [23:0] cc_lost_bytes;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  retx_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_conn         (rec_conn),
    .rec_pn           (rec_pn),
    .rec_time         (rec_time),
    .rec_size         (rec_size),
    .rec_buffer       (rec_buffer),
    .rec_frame_offset (rec_frame_offset),
    .rec_ack_eliciting(rec_ack_eliciting),
    .rec_ring_full    (rec_ring_full),
    .time_now         (time_now),
    .rbd_valid        (rbd_valid),
    .rbd_ready        (rbd_ready),
    .rbd_conn         (rbd_conn),
    .rbd_pn           (rbd_pn),
    .rbd_pn_length    (rbd_pn_length),
    .rbd_buffer       (rbd_buffer),
    .rbd_frame_offset (rbd_frame_offset),
    .rbd_size         (rbd_size),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready),
    .ack_conn         (ack_conn),
    .ack_first        (ack_first),
    .ack_last         (ack_last),
    .ack_count        (ack_count),
    .ack_largest      (ack_largest),
    .ack_delay        (ack_delay),
    .ack_gap          (ack_gap),
    .ack_range        (ack_range),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_buffer       (rel_buffer),
    .cc_valid         (cc_valid),
    .cc_ready         (cc_ready),
    .cc_conn          (cc_conn),
    .cc_acked_bytes   (cc_acked_bytes),
    .cc_lost_bytes    (cc_lost_bytes),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp)
  );

  retx_model model;
  string test;
  int seed;
  int connections = CONNECTIONS;
  bit verbose = 0;

  // ---------------------------------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    bench_state::fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // core-side bench state, updated once a cycle at the falling edge

  typedef struct {
    record_t rec;
    longint  not_before;
    bit      rebuilt;
  } offer_t;

  typedef struct {
    int          conn;
    bit          first;
    bit          last;
    int          count;
    longint      largest;
    longint      delay;
    logic [63:0] gaps;
    logic [63:0] ranges;
    int          idle_after;
    int          tag;
  } beat_t;

  typedef struct {
    longint      handshake_edge;
    int          conn;
    logic [23:0] buffer;
    logic [15:0] offset;
    logic [15:0] size;
    bit          deferred;
    longint      expected;
    bit          lengths[4];
  } handshake_t;

  class ahb_request;
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          other_waits;
    bit          done;
    bit          aborted;
    bit          started;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    function new(logic [11:0] addr, bit write, logic [31:0] wdata);
      this.addr = addr;
      this.write = write;
      this.wdata = wdata;
      this.size = 3'd2;
      this.trans = 2'b10;
      this.select = 1;
    endfunction
  endclass

  // State that the bench tasks share. It lives in a class so that Verilator keeps the tasks out of
  // line; a task that touches module variables is copied into every caller.
  class bench_state;
    static int errors = 0;
    static longint cycle = 0;
    static longint steps = 0;
    static ahb_request ahb_queue[$];
    static bit started = 0;
    static bit finished = 0;
    static event stepped;
    static event fabric_edge;
    static beat_t beats[$];

    static function void fail(string text);
      errors++;
      $display("BENCH FAIL at %0t (cycle %0d): %s", $realtime, cycle, text);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    static task step(int count);
      longint target;
      target = steps + count;
      while (steps < target)
        @(stepped);
    endtask

    static task ahb_wait(ahb_request request);
      while (!request.done)
        @(fabric_edge);
    endtask

    static task ahb_access(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
      ahb_request request;
      request = new(addr, write, wdata);
      ahb_queue.push_back(request);
      ahb_wait(request);
      rdata = request.rdata;
      error = request.error || request.aborted;
    endtask

    static task reg_read(logic [11:0] addr, output logic [31:0] data);
      bit error;
      ahb_access(addr, 0, 0, data, error);
      if (error)
        fail($sformatf("AHB read of %03h got ERROR", addr));
    endtask

    static task reg_write(logic [11:0] addr, logic [31:0] data);
      bit error;
      logic [31:0] unused;
      ahb_access(addr, 1, data, unused, error);
      if (error)
        fail($sformatf("AHB write of %03h got ERROR", addr));
    endtask

    static task reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s (%03h) reads %0d (%08h), expected %0d (%08h)", name, addr, data, data, expected, expected));
    endtask

    static task ahb_expect(logic [11:0] addr, bit write, logic [31:0] wdata, bit error_expected, string what);
      logic [31:0] data;
      bit error;
      ahb_access(addr, write, wdata, data, error);
      if (error != error_expected)
        fail($sformatf("%s %03h: %s response, expected %s", write ? "write" : "read", addr,
                       error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY", what));
    endtask

    // one beat with explicit pairs, for directed cases
    static function void queue_beat(int c, bit first, bit last, longint largest, longint delay, int count,
                                       longint gaps[4], longint ranges[4], int tag);
      beat_t next;
      next.conn = c;
      next.first = first;
      next.last = last;
      next.largest = largest;
      next.delay = delay;
      next.count = count;
      next.gaps = {$urandom, $urandom};
      next.ranges = {$urandom, $urandom};
      for (int i = 0; i < count; i++) begin
        next.gaps[16 * i +: 16] = 16'(gaps[i]);
        next.ranges[16 * i +: 16] = 16'(ranges[i]);
      end
      next.idle_after = 0;
      next.tag = tag;
      beats.push_back(next);
    endfunction
  endclass

  longint cycle = 0;
  longint now = 0;
  longint last_progress = 0;

  // records
  offer_t directed_records[$];
  offer_t rebuilt_ready[$];
  // buffers of records numbered on a low rec_ring_full within its headroom, which must be taken
  bit flag_kept[logic [23:0]];
  bit offering = 0;
  offer_t offer;
  longint builder_next[CONNECTIONS];
  // directed records carry a send time this many units before the present
  longint directed_age = 0;
  longint highest_number[CONNECTIONS];
  int awaiting_number[CONNECTIONS];
  int rebuilt_waiting[CONNECTIONS];
  bit workload_records = 0;
  int record_gap;
  int active_first;
  int active_last;
  int eliciting_percent;
  int size_max;
  longint last_record_cycle = 0;
  logic [23:0] next_buffer;
  // An ACK sent while the time threshold may also take the record: either outcome is legal, once.
  bit race_active = 0;
  int race_conn = 0;
  longint race_pn;
  longint race_size;
  longint race_start = 0;
  int race_outcome_acked = 0;
  int race_outcome_lost = 0;
  logic [23:0] race_buffer;

  int hold_rebuilt_conn = -1;
  int hold_descriptor_conn = -1;
  int ring_watch_conn = -1;
  longint ring_watch_edge;
  bit ring_watch_armed = 0;
  longint stall_cycles = 0;
  bit measure_stalls = 0;
  longint refused_in_window = 0;

  // the peer
  int peer_drop_percent;
  longint peer_dropped[CONNECTIONS][SLOTS];
  int peer_delay[CONNECTIONS];
  bit workload_acks = 0;
  int ack_gap_min;
  int peer_pairs_max = 4;
  int ack_gap_max;
  int ack_gap_next = 0;
  longint last_ack_cycle = 0;
  int ack_delay_max;
  bit beat_offered = 0;
  beat_t beat;
  int ack_idle = 0;

  // descriptors, releases and reports
  int rbd_percent;
  int rel_percent;
  int cc_percent;
  handshake_t handshakes[$];
  bit descriptor_log_on = 0;
  handshake_t descriptor_log[$];
  longint previous_largest[CONNECTIONS];
  bit previous_largest_valid[CONNECTIONS];
  longint largest_changed[CONNECTIONS];
  longint acked_seen[CONNECTIONS];
  longint lost_seen[CONNECTIONS];

  // checks and measurements
  longint last_event[CONNECTIONS];
  int hot_cycles[CONNECTIONS];
  int hot_limit;
  bit core_drive_history[3] = '{0, 0, 0};
  int measure_tag = 0;
  longint measure_start = 0;
  logic [23:0] measure_buffer;
  int measure_conn = 0;
  longint measured = 0;
  bit idle_watch = 0;
  longint idle_transfers = 0;
  bit loss_watch = 0;
  int loss_order[$];

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit ack_hot(int c);
    return model.mode[c] != DEADLINE_OFF && now + HOT_GUARD >= model.deadline_low[c];
  endfunction

  function automatic bit record_hot(int c);
    return model.mode[c] != DEADLINE_OFF && now + RECORD_GUARD >= model.deadline_low[c];
  endfunction

  function automatic void bench_defaults();
    workload_records = 0;
    record_gap = 2;
    active_first = 0;
    active_last = connections - 1;
    eliciting_percent = 100;
    size_max = 1500;
    peer_drop_percent = 0;
    workload_acks = 0;
    ack_gap_min = 16;
    ack_gap_max = 32;
    ack_delay_max = 16;
    rbd_percent = 100;
    rel_percent = 100;
    cc_percent = 100;
    hot_limit = 3000;
    measure_stalls = 0;
    for (int c = 0; c < CONNECTIONS; c++)
      peer_delay[c] = 8 + (c % 13);
  endfunction

  // everything the bench remembers about the core side, after a core reset
  function automatic void bench_core_reset();
    model.reset();
    directed_records.delete();
    flag_kept.delete();
    rebuilt_ready.delete();
    offering = 0;
    bench_state::beats.delete();
    beat_offered = 0;
    ack_idle = 0;
    handshakes.delete();
    for (int c = 0; c < CONNECTIONS; c++) begin
      builder_next[c] = 0;
      highest_number[c] = -1;
      awaiting_number[c] = 0;
      rebuilt_waiting[c] = 0;
      previous_largest_valid[c] = 0;
      previous_largest[c] = 0;
      largest_changed[c] = -1000;
      acked_seen[c] = 0;
      lost_seen[c] = 0;
      last_event[c] = cycle;
      hot_cycles[c] = 0;
      for (int s = 0; s < SLOTS; s++)
        peer_dropped[c][s] = -1;
    end
    measure_tag = 0;
  endfunction

  function automatic logic [23:0] new_buffer();
    next_buffer = next_buffer + 24'd1;
    if (next_buffer == 24'd0)
      next_buffer = 24'd1;
    return next_buffer;
  endfunction

  function automatic record_t make_record(int c, longint pn, bit eliciting);
    record_t rec;
    rec.conn = c;
    rec.pn = pn;
    rec.send_time = now;
    rec.size = 16'(pick(1, size_max));
    rec.buffer = new_buffer();
    rec.offset = 16'($urandom);
    rec.eliciting = eliciting;
    return rec;
  endfunction

  // packets of c that the builder has numbered and not yet handed in
  function automatic int numbered_unsent(int c);
    int count;
    count = (offering && offer.rec.conn == c) ? 1 : 0;
    foreach (directed_records[i])
      if (directed_records[i].rec.conn == c)
        count++;
    return count;
  endfunction

  // a new packet the builder may number now
  function automatic bit may_number(int c);
    if (c >= connections || rec_ring_full[c] || awaiting_number[c] != 0 || rebuilt_waiting[c] != 0)
      return 0;
    if (numbered_unsent(c) != 0)
      return 0;
    if (record_hot(c) || model.clearing[c])
      return 0;
    return model.used_upper(c) + 1 <= SLOTS;
  endfunction

  function automatic bit choose_record(output offer_t chosen);
    if (directed_records.size() > 0 && directed_records[0].not_before <= cycle) begin
      chosen = directed_records.pop_front();
      chosen.rec.send_time = now - directed_age;
      return 1;
    end
    // In the workload, rebuilt packets share the builder's pace of one record every record_gap cycles
    if (workload_records && cycle - last_record_cycle < record_gap)
      return 0;
    foreach (rebuilt_ready[i])
      if (!record_hot(rebuilt_ready[i].rec.conn) && rebuilt_ready[i].rec.conn != hold_rebuilt_conn &&
          rebuilt_ready[i].not_before <= cycle) begin
        int c;
        bit earlier;
        c = rebuilt_ready[i].rec.conn;
        earlier = 0;
        for (int j = 0; j < i; j++)
          if (rebuilt_ready[j].rec.conn == c)
            earlier = 1;
        if (earlier)
          continue;
        chosen = rebuilt_ready[i];
        chosen.rec.send_time = now;
        rebuilt_ready.delete(i);
        last_record_cycle = cycle;
        return 1;
      end
    if (workload_records && cycle - last_record_cycle >= record_gap) begin
      int span;
      int start;
      span = active_last - active_first + 1;
      start = pick(0, span - 1);
      for (int i = 0; i < span; i++) begin
        int c;
        c = active_first + (start + i) % span;
        if (may_number(c)) begin
          chosen.rec = make_record(c, builder_next[c], chance(eliciting_percent));
          chosen.rebuilt = 0;
          chosen.not_before = 0;
          builder_next[c]++;
          last_record_cycle = cycle;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void record_step(output bit transfer, output int transfer_conn);
    bit kept;
    transfer = 0;
    transfer_conn = -1;
    if (!offering) begin
      offer_t chosen;
      if (choose_record(chosen)) begin
        offer = chosen;
        offering = 1;
      end
    end
    rec_valid = offering;
    if (offering) begin
      rec_conn = 6'(offer.rec.conn);
      rec_pn = 62'(offer.rec.pn);
      rec_time = offer.rec.send_time[31:0];
      rec_size = offer.rec.size;
      rec_buffer = offer.rec.buffer;
      rec_frame_offset = offer.rec.offset;
      rec_ack_eliciting = offer.rec.eliciting;
    end else begin
      rec_conn = 6'($urandom);
      rec_pn = {$urandom, $urandom};
      rec_time = $urandom;
      rec_size = 16'($urandom);
      rec_buffer = 24'($urandom);
      rec_frame_offset = 16'($urandom);
      rec_ack_eliciting = 1'($urandom);
    end
    if (!offering)
      return;
    if (!rec_ready) begin
      if (measure_stalls)
        stall_cycles++;
      return;
    end

    transfer = 1;
    transfer_conn = offer.rec.conn;
    offering = 0;
    if (offer.rebuilt)
      rebuilt_waiting[offer.rec.conn]--;
    if (verbose)
      note($sformatf("rec conn %0d pn %0d buffer %06h size %0d eliciting %0d", offer.rec.conn, offer.rec.pn,
                     offer.rec.buffer, offer.rec.size, offer.rec.eliciting));
    kept = flag_kept.exists(offer.rec.buffer);
    if (kept)
      flag_kept.delete(offer.rec.buffer);
    if (model.record_in(offer.rec, kept) == RECORD_REFUSE) begin
      if (verbose)
        note("  refused");
      if (measure_stalls)
        refused_in_window++;
    end else begin
      if (offer.rec.pn > highest_number[offer.rec.conn])
        highest_number[offer.rec.conn] = offer.rec.pn;
      if (offer.rec.pn + 1 > builder_next[offer.rec.conn])
        builder_next[offer.rec.conn] = offer.rec.pn + 1;
      peer_dropped[offer.rec.conn][offer.rec.pn % SLOTS] = chance(peer_drop_percent) ? offer.rec.pn : -1;
      ring_watch_record(offer.rec.conn);
    end
    last_event[offer.rec.conn] = cycle;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // ACK frames

  // Build the beats of one frame acknowledging `wanted` (descending). Numbers that are not in flight
  // may be covered too, since the slice ignores them; ranges stop `below` numbers under the lowest.
  function automatic void queue_frame(int c, longint wanted[$], longint below, int pairs_max, int tag,
                                      int idle_between);
    longint runs_high[$];
    longint runs_low[$];
    longint largest;
    longint lowest;
    longint delay;
    bit covered;
    bit previous;
    bit listed[longint];
    int index;
    foreach (wanted[i])
      listed[wanted[i]] = 1;
    wanted.sort();
    wanted.reverse();
    largest = wanted[0];
    lowest = wanted[wanted.size() - 1] - below;
    if (lowest < 0)
      lowest = 0;
    previous = 0;
    for (longint pn = largest; pn >= lowest; pn--) begin
      covered = listed.exists(pn) || !model.in_flight(c, pn);
      if (covered && !previous) begin
        runs_high.push_back(pn);
        runs_low.push_back(pn);
      end else if (covered) begin
        runs_low[runs_low.size() - 1] = pn;
      end
      previous = covered;
    end

    delay = pick(0, ack_delay_max);
    index = 0;
    while (index < runs_high.size()) begin
      beat_t next;
      int count;
      count = pick(1, pairs_max);
      if (count > runs_high.size() - index)
        count = runs_high.size() - index;
      next.conn = c;
      next.first = index == 0;
      next.largest = largest;
      next.delay = delay;
      next.count = count;
      next.gaps = {$urandom, $urandom};
      next.ranges = {$urandom, $urandom};
      for (int i = 0; i < count; i++) begin
        int run;
        run = index + i;
        next.ranges[16 * i +: 16] = 16'(runs_high[run] - runs_low[run]);
        next.gaps[16 * i +: 16] = run == 0 ? 16'($urandom) : 16'(runs_low[run - 1] - runs_high[run] - 2);
      end
      index += count;
      next.last = index >= runs_high.size();
      next.idle_after = next.last ? 0 : idle_between;
      next.tag = tag;
      bench_state::beats.push_back(next);
    end
  endfunction


  function automatic void ackable(int c, longint age, output longint wanted[$]);
    wanted.delete();
    for (longint pn = model.next_pn[c] - SLOTS; pn < model.next_pn[c]; pn++)
      if (model.in_flight(c, pn) && peer_dropped[c][pn % SLOTS] != pn &&
          model.record_at(c, pn).send_time <= now - age)
        wanted.push_back(pn);
  endfunction

  function automatic void peer_step();
    int span;
    int start;
    if (!workload_acks || bench_state::beats.size() > 0 || beat_offered || cycle - last_ack_cycle < ack_gap_next)
      return;
    span = active_last - active_first + 1;
    start = pick(0, span - 1);
    for (int i = 0; i < span; i++) begin
      int c;
      longint wanted[$];
      c = active_first + (start + i) % span;
      if (c >= connections || ack_hot(c) || model.clearing[c])
        continue;
      ackable(c, peer_delay[c], wanted);
      if (wanted.size() == 0)
        continue;
      queue_frame(c, wanted, chance(30) ? longint'(pick(1, 40)) : 0, peer_pairs_max, 0, 0);
      last_ack_cycle = cycle;
      ack_gap_next = pick(ack_gap_min, ack_gap_max);
      return;
    end
  endfunction

  function automatic void ack_step(output bit transfer);
    transfer = 0;
    if (ack_idle > 0)
      ack_idle--;
    if (!beat_offered && bench_state::beats.size() > 0 && ack_idle == 0) begin
      beat = bench_state::beats.pop_front();
      beat_offered = 1;
    end
    ack_valid = beat_offered;
    if (beat_offered) begin
      ack_conn = 6'(beat.conn);
      ack_first = beat.first;
      ack_last = beat.last;
      ack_count = 3'(beat.count);
      ack_largest = 62'(beat.largest);
      ack_delay = 32'(beat.delay);
      ack_gap = beat.gaps;
      ack_range = beat.ranges;
    end else begin
      ack_conn = 6'($urandom);
      ack_first = 1'($urandom);
      ack_last = 1'($urandom);
      ack_count = 3'($urandom);
      ack_largest = {$urandom, $urandom};
      ack_delay = $urandom;
      ack_gap = {$urandom, $urandom};
      ack_range = {$urandom, $urandom};
    end
    if (!beat_offered || !ack_ready)
      return;

    transfer = 1;
    beat_offered = 0;
    ack_idle = beat.idle_after;
    if (verbose)
      note($sformatf("ack conn %0d first %0d last %0d largest %0d count %0d ranges %016h gaps %016h", beat.conn,
                     beat.first, beat.last, beat.largest, beat.count, beat.ranges, beat.gaps));
    if (beat.first) begin
      int c;
      c = beat.conn;
      if (beat.tag != 3 && c < CONNECTIONS && !model.clearing[c] && beat.largest < model.next_pn[c] &&
          model.mode[c] != DEADLINE_OFF && now >= model.deadline_low[c])
        fail($sformatf("bench: ACK for conn %0d sent after its deadline could expire", c));
      if (c < CONNECTIONS) begin
        previous_largest[c] = model.largest[c];
        previous_largest_valid[c] = model.largest_valid[c];
        largest_changed[c] = cycle;
      end
      if (beat.tag == 1 || beat.tag == 2) begin
        measure_start = cycle + 1;
        measure_conn = c;
        if (model.in_flight(c, beat.largest))
          measure_buffer = model.record_at(c, beat.largest).buffer;
        else
          fail("bench: measured ACK's largest is not in flight");
      end
      if (beat.tag == 3) begin
        race_active = 1;
        race_start = cycle;
        model.counters.ack_frames++;
      end else begin
        model.ack_first_beat(c, beat.largest, beat.delay, beat.count, beat.gaps, beat.ranges, now);
      end
    end else if (beat.tag != 3) begin
      model.ack_next_beat(beat.count, beat.gaps, beat.ranges);
    end
    if (beat.last && beat.tag != 3) begin
      model.ack_last_beat();
      if (verbose && beat.conn < CONNECTIONS)
        note($sformatf("  conn %0d deadline %s %0d (time %0d)", beat.conn, model.mode[beat.conn].name(),
                       model.deadline_low[beat.conn], now));
    end
    if (beat.conn < CONNECTIONS)
      last_event[beat.conn] = cycle;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // descriptors

  function automatic void length_choices(int c, longint pn, output bit lengths[4]);
    lengths = '{default: 0};
    lengths[pn_length(pn, model.largest_valid[c], model.largest[c])] = 1;
    if (cycle - largest_changed[c] < 16)
      lengths[pn_length(pn, previous_largest_valid[c], previous_largest[c])] = 1;
  endfunction

  // The builder takes a descriptor of c only once every packet of c that it has numbered has been
  // handed in, rebuilt ones included
  function automatic bit descriptor_allowed(int c, bit record_now, int record_conn);
    if (rebuilt_waiting[c] != 0)
      return 0;
    return numbered_unsent(c) == 0;
  endfunction

  function automatic void rbd_step(bit record_now, int record_conn);
    handshake_t entry;
    int c;
    rbd_ready = chance(rbd_percent) && (!rbd_valid || descriptor_allowed(int'(rbd_conn), record_now, record_conn));
    if (rbd_valid && int'(rbd_conn) == hold_descriptor_conn)
      rbd_ready = 1'b0;
    if (!(rbd_valid && rbd_ready))
      return;
    c = int'(rbd_conn);
    if (verbose)
      note($sformatf("rbd conn %0d buffer %06h size %0d", c, rbd_buffer, rbd_size));
    entry.handshake_edge = cycle + 1;
    entry.conn = c;
    entry.buffer = rbd_buffer;
    entry.offset = rbd_frame_offset;
    entry.size = rbd_size;
    entry.deferred = 0;
    entry.expected = -1;
    if (model.pointers.exists(rbd_buffer) && model.pointers[rbd_buffer].kind == EXIT_HELD &&
        model.may_expire(c, now)) begin
      entry.deferred = 1;
    end else begin
      entry.expected = model.descriptor_seen(c, rbd_buffer, rbd_frame_offset, rbd_size);
      length_choices(c, entry.expected, entry.lengths);
    end
    handshakes.push_back(entry);
    if (descriptor_log_on)
      descriptor_log.push_back(entry);
    awaiting_number[c]++;
    last_event[c] = cycle;
  endfunction

  // rbd_pn and rbd_pn_length are sampled at the sixth edge after the handshake
  function automatic void number_step();
    for (int i = 0; i < handshakes.size(); i++) begin
      handshake_t entry;
      entry = handshakes[i];
      if (entry.deferred && model.pointers.exists(entry.buffer) &&
          model.pointers[entry.buffer].kind == EXIT_DESCRIPTOR) begin
        handshakes[i].deferred = 0;
        handshakes[i].expected = model.descriptor_seen(entry.conn, entry.buffer, entry.offset, entry.size);
        length_choices(entry.conn, handshakes[i].expected, handshakes[i].lengths);
        entry = handshakes[i];
      end
      if (cycle != entry.handshake_edge + 5)
        continue;
      if (entry.deferred) begin
        fail($sformatf("rbd_ buffer %06h of conn %0d left before any loss was reported for it",
                       entry.buffer, entry.conn));
      end else begin
        record_t rebuilt;
        if (longint'(rbd_pn) != entry.expected)
          fail($sformatf("rbd_pn %0d for conn %0d (handshake at cycle %0d), expected %0d",
                         rbd_pn, entry.conn, entry.handshake_edge, entry.expected));
        else if (!entry.lengths[rbd_pn_length])
          fail($sformatf("rbd_pn_length %0d for conn %0d pn %0d, largest acknowledged %0d",
                         rbd_pn_length, entry.conn, entry.expected, model.largest[entry.conn]));
        if (longint'(rbd_pn) <= highest_number[entry.conn])
          fail($sformatf("rbd_pn %0d for conn %0d does not rise above %0d", rbd_pn, entry.conn,
                         highest_number[entry.conn]));
        highest_number[entry.conn] = rbd_pn;
        if (longint'(rbd_pn) + 1 > builder_next[entry.conn])
          builder_next[entry.conn] = rbd_pn + 1;
        rebuilt.conn = entry.conn;
        rebuilt.pn = rbd_pn;
        rebuilt.size = entry.size;
        rebuilt.buffer = entry.buffer;
        rebuilt.offset = entry.offset;
        rebuilt.eliciting = 1;

        // sampled at edge h+6, so the record can go in at h+7 at the earliest
        rebuilt_ready.push_back('{rec: rebuilt, not_before: cycle + 1, rebuilt: 1});
        rebuilt_waiting[entry.conn]++;
      end
      awaiting_number[entry.conn]--;
      handshakes.delete(i);
      i--;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // releases and reports

  function automatic void release_step(output bit transfer);
    transfer = 0;
    rel_ready = chance(rel_percent);
    if (!rel_ready || rel_valid == 2'b00)
      return;
    transfer = 1;
    if (rel_valid == 2'b10)
      fail("rel_valid 2'b10: lane 1 without lane 0");
    for (int lane = 0; lane < 2; lane++)
      if (rel_valid[lane]) begin
        logic [23:0] buffer;
        buffer = rel_buffer[24 * lane +: 24];
        if (verbose)
          note($sformatf("rel buffer %06h", buffer));
        if (model.pointers.exists(buffer))
          last_event[model.pointers[buffer].conn] = cycle;
        if (race_active && buffer == race_buffer)
          race_resolve_ack();
        model.release_seen(buffer);
        if (measure_tag == 1 && measure_start > 0 && buffer == measure_buffer) begin
          measured = cycle + 1 - measure_start;
          measure_start = 0;
        end
      end
  endfunction

  function automatic void report_step(output bit transfer);
    int c;
    transfer = 0;
    cc_ready = chance(cc_percent);
    if (!(cc_ready && cc_valid))
      return;
    transfer = 1;
    c = int'(cc_conn);
    if (verbose)
      note($sformatf("cc conn %0d acked %0d lost %0d", c, cc_acked_bytes, cc_lost_bytes));
    acked_seen[c] += cc_acked_bytes;
    lost_seen[c] += cc_lost_bytes;
    if (loss_watch && cc_acked_bytes == 0 && cc_lost_bytes != 0)
      loss_order.push_back(c);
    if (race_active && c == race_conn && cc_acked_bytes == race_size && cc_lost_bytes == 0)
      race_resolve_ack();
    if (race_active && c == race_conn && cc_acked_bytes == 0 && cc_lost_bytes == race_size) begin
      race_outcome_lost++;
      race_active = 0;
    end
    model.report_seen(c, cc_acked_bytes, cc_lost_bytes, now);
    last_event[c] = cycle;
    if (measure_tag == 2 && measure_start > 0 && c == measure_conn) begin
      measured = cycle + 1 - measure_start;
      measure_start = 0;
    end
  endfunction


  function automatic void race_resolve_ack();
    record_t rec;
    rec = model.record_at(race_conn, race_pn);
    if (!model.in_flight(race_conn, race_pn)) begin
      fail($sformatf("conn %0d pn %0d acknowledged after it was declared lost", race_conn, race_pn));
      race_active = 0;
      return;
    end
    model.mark(race_conn, race_pn, SLOT_ACKED);
    model.counters.packets_acked++;
    model.acked_total[race_conn] += rec.size;
    model.reports[race_conn].push_back('{acked: rec.size, lost: 0});
    model.pto_count[race_conn] = 0;
    model.arm(race_conn);
    race_outcome_acked++;
    race_active = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // per-cycle checks

  // the record that fills the window to 24 shows on rec_ring_full by the third edge after it

  function automatic void ring_watch_record(int c);
    if (c != ring_watch_conn || ring_watch_armed)
      return;
    if (model.used_lower(c) >= FULL_MARK) begin
      ring_watch_armed = 1;
      ring_watch_edge = cycle + 1;
    end
  endfunction

  function automatic void ring_watch_check();
    if (!ring_watch_armed || cycle != ring_watch_edge + 3)
      return;
    if (!rec_ring_full[ring_watch_conn])
      fail($sformatf("rec_ring_full[%0d] still low three edges after the record that filled 24 places",
                     ring_watch_conn));
    else
      note($sformatf("rec_ring_full[%0d] seen by the third edge", ring_watch_conn));
    ring_watch_conn = -1;
    ring_watch_armed = 0;
  endfunction

  // With nothing moving on a connection for a while and no frame report still owed, the flag must
  // follow the window exactly.
  function automatic void ring_full_check();
    for (int c = 0; c < connections; c++) begin
      longint upper;
      if (cycle - last_event[c] < 24 || model.clearing[c] || model.reports[c].size() > 0)
        continue;
      upper = model.used_upper(c);
      if (upper != model.used_lower(c))
        continue;
      if (rec_ring_full[c] != (upper >= FULL_MARK))
        fail($sformatf("rec_ring_full[%0d] = %0d with %0d places used", c, rec_ring_full[c], upper));
    end
  endfunction

  // A PTO re-armed by the slice counts from the time the slice fired it, the latest the model allows.
  function automatic void deadline_check();
    for (int c = 0; c < connections; c++)
      if (model.mode[c] != DEADLINE_OFF && now >= model.deadline_high[c]) begin
        hot_cycles[c]++;
        if (hot_cycles[c] == hot_limit)
          fail($sformatf("conn %0d: %s deadline %0d passed %0d cycles ago and no loss was declared",
                         c, model.mode[c].name(), model.deadline_high[c], hot_limit));
      end else begin
        hot_cycles[c] = 0;
      end
  endfunction

  // while the core is in reset, no core port offers or takes a transfer
  function automatic void reset_output_check();
    if (core_drive_history[2] == 1'b0 && core_drive_history[1] == 1'b0 && cycle > 3) begin
      if (rec_ready || ack_ready || rbd_valid || rel_valid != 2'b00 || cc_valid)
        fail($sformatf("core in reset: rec_ready %0d ack_ready %0d rbd_valid %0d rel_valid %0b cc_valid %0d",
                       rec_ready, ack_ready, rbd_valid, rel_valid, cc_valid));
    end
  endfunction


  // core_rst_n as the last two edges sampled it
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_drive_history[2] <= core_drive_history[1];
    core_drive_history[1] <= core_rst_n;
  end

  always @(negedge core_clk) begin
    bit record_now;
    int record_conn;
    bit ack_now;
    bit release_now;
    bit report_now;

    if (((cycle + 1) % 8) == 0)
      now++;
    time_now = now[31:0];

    model.tick(cycle);
    reset_output_check();
    number_step();
    record_step(record_now, record_conn);
    rbd_step(record_now, record_conn);
    peer_step();
    ack_step(ack_now);
    release_step(release_now);
    report_step(report_now);
    if (record_now || ack_now || release_now || report_now || (rbd_valid && rbd_ready)) begin
      last_progress = cycle;
      if (idle_watch)
        idle_transfers++;
    end
    if (core_drive_history[1] == 1'b0 && core_drive_history[2] == 1'b1 && cycle > 3) begin
      note("core reset reaches the slice");
      bench_core_reset();
    end
    ring_watch_check();
    if (cycle % 4 == 0)
      ring_full_check();
    deadline_check();
    while (model.error_text.size() > 0)
      fail(model.error_text.pop_front());
    bench_state::cycle = cycle;
    bench_state::steps++;
    -> bench_state::stepped;
  end



  task automatic step(int count);
    bench_state::step(count);
  endtask

  task automatic ahb_wait(ahb_request request);
    bench_state::ahb_wait(request);
  endtask

  task automatic ahb_access(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    bench_state::ahb_access(addr, write, wdata, rdata, error);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bench_state::reg_read(addr, data);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bench_state::reg_write(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    bench_state::reg_expect(addr, expected, name);
  endtask

  task automatic ahb_expect(logic [11:0] addr, bit write, logic [31:0] wdata, bit error_expected, string what);
    bench_state::ahb_expect(addr, write, wdata, error_expected, what);
  endtask

  function automatic void queue_beat(int c, bit first, bit last, longint largest, longint delay, int count,
                                     longint gaps[4], longint ranges[4], int tag);
    bench_state::queue_beat(c, first, last, largest, delay, count, gaps, ranges, tag);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master, driven after the rising edge of hclk


  ahb_request address_phase;
  ahb_request data_phase;
  logic other_active = 1'b0;
  int other_count = 0;
  longint hclk_cycle = 0;
  bit fabric_drive_history[3] = '{0, 0, 0};
  bit error_first_cycle = 0;

  assign hready = other_active ? 1'b0 : hreadyout;

  always @(posedge hclk) begin
    hclk_cycle++;
    fabric_drive_history[2] = fabric_drive_history[1];
    fabric_drive_history[1] = fabric_drive_history[0];
    fabric_drive_history[0] = hresetn;

    // while the fabric side is in reset the slave shows OKAY and ready
    if (fabric_drive_history[2] == 1'b0 && hclk_cycle > 3 && (!hreadyout || hresp))
      fail($sformatf("fabric in reset: hreadyout %0d hresp %0d", hreadyout, hresp));

    if (!hresetn) begin
      if (data_phase != null) begin
        data_phase.aborted = 1;
        data_phase.done = 1;
      end
      if (address_phase != null) begin
        address_phase.aborted = 1;
        address_phase.done = 1;
      end
      data_phase = null;
      address_phase = null;
      other_active <= 1'b0;
    end

    if (data_phase != null) begin
      if (!data_phase.select) begin
        if (other_count > 0) begin
          other_count--;
        end else begin
          other_active <= 1'b0;
          data_phase.done = 1;
          data_phase = null;
        end
      end else if (hready) begin
        data_phase.rdata = hrdata;
        data_phase.error = hresp;
        if (hresp && !error_first_cycle)
          fail($sformatf("AHB ERROR on %03h without its first cycle (hresp high, hreadyout low)", data_phase.addr));
        data_phase.done = 1;
        data_phase = null;
        last_progress = cycle;
      end else begin
        data_phase.waits++;
      end
    end
    error_first_cycle = hresp && !hreadyout;

    if (hready || (!hresetn)) begin
      if (hresetn) begin
        data_phase = address_phase;
        if (data_phase != null) begin
          data_phase.started = 1;
          if (!data_phase.trans[1]) begin
            data_phase.done = 1;
            data_phase = null;
          end else if (!data_phase.select) begin
            other_active <= data_phase.other_waits > 0;
            other_count = data_phase.other_waits - 1;
          end
        end
      end
      address_phase = (bench_state::ahb_queue.size() > 0) ? bench_state::ahb_queue.pop_front() : null;
      if (address_phase != null) begin
        hsel <= address_phase.select;
        haddr <= address_phase.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
        hburst <= 3'd0;
        hprot <= 4'b0011;
      end else begin
        hsel <= 1'($urandom);
        haddr <= 12'($urandom);
        htrans <= 2'b00;
        hwrite <= 1'($urandom);
        hsize <= 3'd2;
      end
      hwdata <= (data_phase != null) ? data_phase.wdata : $urandom;
    end
    -> bench_state::fabric_edge;
  end

  function automatic ahb_request request_of(logic [11:0] addr, bit write, logic [31:0] wdata);
    ahb_request request;
    request = new(addr, write, wdata);
    return request;
  endfunction






  task automatic wait_core_ready();
    logic [31:0] status;
    repeat (200) begin
      reg_read(12'h008, status);
      if (status[0])
        return;
    end
    fail("STATUS.core_ready never rose");
  endtask

  task automatic configure(logic [31:0] initial_rtt, logic [31:0] granularity, logic [31:0] max_ack_delay);
    reg_write(12'h018, initial_rtt);
    model.initial_rtt = initial_rtt;
    reg_write(12'h014, granularity);
    model.granularity = granularity;
    reg_write(12'h010, max_ack_delay);
    model.write_max_ack_delay(max_ack_delay);
  endtask

  // The expected values are taken when each read starts, so new records wait until the reads are done
  task automatic check_counters();
    bit saved_records;
    saved_records = workload_records;
    workload_records = 0;
    while (offering)
      step(1);
    step(8);
    reg_expect(12'h080, 32'(model.counters.records_accepted), "RECORDS_ACCEPTED");
    reg_expect(12'h084, 32'(model.counters.records_refused), "RECORDS_REFUSED");
    reg_expect(12'h088, 32'(model.counters.ack_frames), "ACK_FRAMES");
    reg_expect(12'h08C, 32'(model.counters.ack_frames_dropped), "ACK_FRAMES_DROPPED");
    reg_expect(12'h090, 32'(model.counters.packets_acked), "PACKETS_ACKED");
    reg_expect(12'h094, 32'(model.counters.packets_lost), "PACKETS_LOST");
    reg_expect(12'h098, 32'(model.counters.descriptors_sent), "DESCRIPTORS_SENT");
    reg_expect(12'h09C, 32'(model.counters.pto_expiries), "PTO_EXPIRIES");
    workload_records = saved_records;
  endtask

  task automatic check_rtt(int c);
    rtt_t expected;
    expected = model.rtt[c];
    reg_write(12'h030, 32'(c));
    reg_expect(12'h030, 32'(c), "RTT_SELECT");
    reg_expect(12'h044, {31'd0, expected.valid}, $sformatf("RTT_VALID of conn %0d", c));
    reg_expect(12'h034, expected.valid ? expected.smoothed : 32'd0, $sformatf("SMOOTHED_RTT of conn %0d", c));
    reg_expect(12'h038, expected.valid ? expected.variance : 32'd0, $sformatf("RTT_VARIANCE of conn %0d", c));
    reg_expect(12'h03C, expected.valid ? expected.minimum : 32'd0, $sformatf("MIN_RTT of conn %0d", c));
    reg_expect(12'h040, expected.valid ? expected.latest : 32'd0, $sformatf("LATEST_RTT of conn %0d", c));
  endtask

  // ---------------------------------------------------------------------------------------------
  // common sequences

  task automatic start_resets();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    step(2);
  endtask

  // wait until the slice holds no pointer and owes no report
  task automatic drain(longint limit);
    longint start;
    bit saved_records;
    int saved_drop;
    int saved_first;
    int saved_last;
    int saved_gap_min;
    int saved_gap_max;
    saved_gap_min = ack_gap_min;
    saved_gap_max = ack_gap_max;
    saved_first = active_first;
    saved_last = active_last;
    saved_records = workload_records;
    saved_drop = peer_drop_percent;
    workload_records = 0;
    peer_drop_percent = 0;
    workload_acks = 1;
    ack_gap_min = 12;
    ack_gap_max = 20;
    for (int c = 0; c < CONNECTIONS; c++)
      for (int s = 0; s < SLOTS; s++)
        peer_dropped[c][s] = -1;
    active_first = 0;
    active_last = connections - 1;
    start = cycle;
    while (model.held_pointers() > 0 || !reports_done() || offering || directed_records.size() > 0 ||
           rebuilt_ready.size() > 0 || handshakes.size() > 0 || bench_state::beats.size() > 0 || beat_offered) begin
      // three time units, so that no ACK reaches the slice before its record is counted
      for (int c = 0; c < CONNECTIONS; c++)
        peer_delay[c] = 3;
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d pointers still held after %0d cycles", model.held_pointers(), limit));
        dump_held();
        break;
      end
    end
    workload_acks = 0;
    step(40);
    workload_records = saved_records;
    peer_drop_percent = saved_drop;
    active_first = saved_first;
    active_last = saved_last;
    ack_gap_min = saved_gap_min;
    ack_gap_max = saved_gap_max;
    for (int c = 0; c < CONNECTIONS; c++)
      peer_delay[c] = 8 + (c % 13);
  endtask

  function automatic bit reports_done();
    for (int c = 0; c < CONNECTIONS; c++)
      if (model.reports[c].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void dump_held();
    int shown;
    shown = 0;
    foreach (model.pointers[buffer]) begin
      if (shown++ >= 8)
        break;
      $display("  held buffer %06h conn %0d pn %0d %s", buffer, model.pointers[buffer].conn,
               model.pointers[buffer].pn, model.pointers[buffer].kind.name());
    end
  endfunction

  // byte sums per connection against the model
  function automatic void check_byte_sums();
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (acked_seen[c] != model.acked_total[c])
        fail($sformatf("conn %0d: %0d acked bytes reported, model %0d", c, acked_seen[c], model.acked_total[c]));
      if (lost_seen[c] != model.lost_total[c])
        fail($sformatf("conn %0d: %0d lost bytes reported, model %0d", c, lost_seen[c], model.lost_total[c]));
    end
  endfunction

  // wait until the release and report paths hold nothing
  task automatic quiesce_outputs(longint limit);
    longint start;
    start = cycle;
    forever begin
      bit busy;
      busy = rel_valid != 2'b00 || cc_valid || !reports_done() || model.release_pending != 0;
      if (!busy)
        break;
      if (cycle - start > limit) begin
        fail("release and report paths did not empty");
        break;
      end
      step(1);
    end
  endtask

  // Fill a connection as the builder may: number a packet at every low sample of its flag and offer it
  // four cycles later. The builder's contract allows at most four numbered packets still to be handed
  // in, so when the record port is slower than one a cycle the builder waits rather than number a fifth.
  task automatic fill_connection(int c, int limit, bit eliciting);
    int numbered;
    numbered = 0;
    while (numbered < limit) begin
      if (rec_ring_full[c] || record_hot(c))
        break;

      // no new number while a descriptor's number or a rebuilt packet of c is still owed
      if (awaiting_number[c] != 0 || rebuilt_waiting[c] != 0 || numbered_unsent(c) >= 4) begin
        step(1);
        continue;
      end
      directed_records.push_back('{rec: make_record(c, builder_next[c], eliciting), not_before: cycle + 4,
                                   rebuilt: 0});
      flag_kept[directed_records[directed_records.size() - 1].rec.buffer] = 1;
      builder_next[c]++;
      numbered++;
      step(1);
    end
    while (directed_records.size() > 0 || offering)
      step(1);
    step(4);
  endtask

  // A deadline left close by a dropped packet is served before a measurement fill, since the fill
  // stops at a deadline and the measured ACK may not race it
  task automatic wait_deadline(int c);
    for (int i = 0; i < 2000 && ack_hot(c); i++)
      step(1);
  endtask

  // run a connection through full windows acknowledged at once, so its numbers are well above zero
  task automatic advance_connection(int c, int rounds);
    for (int round = 0; round < rounds; round++) begin
      longint wanted[$];
      fill_connection(c, SLOTS, 1);
      ackable(c, 1, wanted);
      if (wanted.size() > 0)
        queue_frame(c, wanted, 0, 4, 0, 0);
      while (bench_state::beats.size() > 0 || beat_offered)
        step(1);
      step(60);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // sustained workload and the throughput figures

  task automatic measure_ack1(int c, int range, ref longint worst, ref longint release_worst);
    rtt_t previous;
    rtt_t updated;
    logic [11:0] field;
    longint start;
    longint written;
    longint wanted[$];
    longint largest;
    longint ranges[4];
    longint gaps[4];
    int saved;
    bit saved_acks;
    bit saved_records;
    saved_acks = workload_acks;
    workload_acks = 0;
    while (bench_state::beats.size() > 0 || beat_offered)
      step(1);
    quiesce_outputs(4000);

    // An ACK may only name records sent three edges before its first beat, so new records
    // pause from four cycles before the target is picked until its beat is queued.
    saved_records = workload_records;
    workload_records = 0;
    step(4);

    // a connection of the workload, picked once the outputs are quiet
    for (int tries = 0; tries < 4 * connections && c < 0; tries++) begin
      int candidate;
      candidate = pick(active_first, active_last);
      if (!ack_hot(candidate) && model.oldest_eliciting(candidate) >= 0)
        c = candidate;
    end
    if (c < 0 || ack_hot(c)) begin
      fail($sformatf("bench: conn %0d deadline too close for the ack1 measurement", c));
      workload_acks = saved_acks;
      workload_records = saved_records;
      return;
    end
    reg_write(12'h030, 32'(c));
    if (ack_hot(c)) begin
      fail($sformatf("bench: conn %0d deadline too close for the ack1 measurement", c));
      workload_acks = saved_acks;
      workload_records = saved_records;
      return;
    end
    largest = -1;
    for (longint pn = model.next_pn[c] - 1; pn >= model.next_pn[c] - SLOTS && pn >= 0; pn--)
      if (model.in_flight(c, pn)) begin
        largest = pn;
        break;
      end
    if (largest < 0) begin
      fail($sformatf("bench: conn %0d has nothing in flight to measure", c));
      workload_acks = saved_acks;
      workload_records = saved_records;
      return;
    end
    ranges = '{longint'(range), 0, 0, 0};
    gaps = '{0, 0, 0, 0};
    previous = model.rtt[c];
    measure_tag = 1;
    measured = -1;
    queue_beat(c, 1, 1, largest, 0, 1, gaps, ranges, 1);
    workload_records = saved_records;
    while (measure_start == 0 && measured < 0)
      step(1);
    start = measure_start;

    // The RTT write itself is not seen at the ports. An RTT register that this sample changes is read
    // until it shows the new value, and the edge of that response bounds the write from above.
    updated = model.rtt[c];
    field = 12'h000;
    if (!updated.valid)
      field = 12'h000;
    else if (!previous.valid)
      field = 12'h044;
    else if (updated.latest != previous.latest)
      field = 12'h040;
    else if (updated.smoothed != previous.smoothed)
      field = 12'h034;
    else if (updated.variance != previous.variance)
      field = 12'h038;
    else if (updated.minimum != previous.minimum)
      field = 12'h03C;
    written = -1;
    for (int i = 0; i < 40 && field != 12'h000 && written < 0; i++) begin
      logic [31:0] data;
      logic [31:0] expected;
      reg_read(field, data);
      case (field)
        12'h044: expected = 32'd1;
        12'h040: expected = updated.latest;
        12'h034: expected = updated.smoothed;
        12'h038: expected = updated.variance;
        default: expected = updated.minimum;
      endcase
      if (data === expected)
        written = cycle - start;
    end
    for (int i = 0; i < 200 && measured < 0; i++)
      step(1);
    measure_tag = 0;
    if (measured < 0) begin
      fail($sformatf("ack1: largest of conn %0d never released", c));
    end else begin
      note($sformatf("ack1 on conn %0d, range %0d: largest released after %0d cycles, RTT seen after %0d", c,
                     range + 1, measured, written));
      if (measured > release_worst)
        release_worst = measured;
      if (field == 12'h000)
        fail($sformatf("bench: the sample of conn %0d changes no RTT register", c));
      else if (written < 0)
        fail($sformatf("ack1: the RTT of conn %0d never showed the sample", c));
      else if (written > worst)
        worst = written;
      if (measured > worst)
        worst = measured;
    end
    workload_acks = saved_acks;
  endtask

  task automatic measure_ack64(int c, ref longint result);
    longint top;
    longint ranges[4];
    longint gaps[4];
    bit saved_acks;
    saved_acks = workload_acks;
    workload_acks = 0;
    while (bench_state::beats.size() > 0 || beat_offered)
      step(1);
    quiesce_outputs(4000);

    // An ACK may only name records sent three edges before its first beat, so new records
    // pause for four cycles before the target is picked.
    begin
      bit saved_records;
      saved_records = workload_records;
      workload_records = 0;
      step(4);
      workload_records = saved_records;
    end
    top = model.next_pn[c] - 1;
    if (!model.in_flight(c, top) || ack_hot(c)) begin
      fail($sformatf("bench: conn %0d not ready for the ack64 measurement", c));
      workload_acks = saved_acks;
      return;
    end

    // four ranges from top down to top - 63, with gaps inside the window
    ranges = '{3, 5, 4, 39};
    gaps = '{0, 1, 2, 3};
    measure_tag = 2;
    measured = -1;
    queue_beat(c, 1, 1, top, 0, 4, gaps, ranges, 2);
    for (int i = 0; i < 400 && measured < 0; i++)
      step(1);
    measure_tag = 0;
    if (measured < 0)
      fail($sformatf("ack64: report of conn %0d never came", c));
    else
      note($sformatf("ack64 on conn %0d (%0d slots in the window): %0d cycles", c, SLOTS, measured));
    result = measured;
    workload_acks = saved_acks;
  endtask

  task automatic run_workload();
    longint ack1_worst;
    longint ack1_release_worst;
    longint ack64;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    int measured_conn;

    configure(40, 4, 200);
    active_first = 0;
    active_last = connections - 1;
    peer_drop_percent = 3;
    rbd_percent = 90;
    workload_records = 1;
    record_gap = 2;
    workload_acks = 1;
    ack_gap_min = 16;
    ack_gap_max = 32;
    ack1_worst = 0;
    ack1_release_worst = 0;
    ack64 = -1;

    step(600);
    load_start = $realtime;
    measure_stalls = 1;
    step(1500);

    // short ranges
    for (int i = 0; i < 4; i++) begin
      measure_ack1(-1, i, ack1_worst, ack1_release_worst);
      step(400);
    end

    // a 32-packet range over a filled window; the fills offer a record every cycle, so the stall
    // count pauses for them
    measure_stalls = 0;
    advance_connection(connections - 2, 2);
    wait_deadline(connections - 2);
    fill_connection(connections - 2, SLOTS, 1);
    measure_ack1(connections - 2, 31, ack1_worst, ack1_release_worst);
    step(500);

    // four ranges over 64 numbers
    advance_connection(connections - 1, 3);
    wait_deadline(connections - 1);
    fill_connection(connections - 1, SLOTS, 1);
    measure_ack64(connections - 1, ack64);
    measure_stalls = 1;
    step(1000);

    // A loss burst, then a frame every eight cycles, one range a beat, so that the fragmented
    // frames after the losses come as beats back to back.
    peer_drop_percent = 25;
    step(800);
    peer_drop_percent = 3;
    ack_gap_min = 8;
    ack_gap_max = 8;
    peer_pairs_max = 1;
    step(1200);
    measure_ack1(-1, 1, ack1_worst, ack1_release_worst);
    ack_gap_min = 16;
    ack_gap_max = 32;
    peer_pairs_max = 4;
    step(1000);
    measure_stalls = 0;
    load_end = $realtime;

    // idle: every connection armed with a far PTO, nothing moving
    workload_records = 0;
    drain(30000);
    workload_acks = 0;
    configure(40, 4, 200000);
    for (int c = 0; c < connections; c++)
      directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: 0, rebuilt: 0});
    while (directed_records.size() > 0 || offering)
      step(1);
    quiesce_outputs(2000);
    step(50);
    idle_watch = 1;
    idle_transfers = 0;
    idle_start = $realtime;
    step(2500);
    idle_end = $realtime;
    idle_watch = 0;
    if (idle_transfers != 0)
      fail($sformatf("%0d transfers during the idle window", idle_transfers));
    for (int c = 0; c < connections; c++)
      if (model.mode[c] != DEADLINE_PTO)
        fail($sformatf("bench: conn %0d has no deadline armed in the idle window", c));

    drain(30000);
    check_byte_sums();
    check_counters();
    check_rtt(0);
    check_rtt(17);
    check_rtt(connections - 2);
    check_rtt(connections - 1);

    $display("FIGURE record_stall_cycles %0d", stall_cycles + refused_in_window);
    $display("FIGURE ack1_cycles %0d", ack1_worst);
    $display("FIGURE ack1_release_cycles %0d", ack1_release_worst);
    $display("FIGURE ack64_cycles %0d", ack64);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    note($sformatf("records %0d, frames %0d, lost %0d, descriptors %0d, PTO %0d",
                   model.counters.records_accepted, model.counters.ack_frames, model.counters.packets_lost,
                   model.counters.descriptors_sent, model.counters.pto_expiries));
  endtask

  // ---------------------------------------------------------------------------------------------
  // tasks for directed cases

  task automatic send_records(int c, int count, bit eliciting);
    for (int i = 0; i < count; i++)
      directed_records.push_back('{rec: make_record(c, builder_next[c]++, eliciting), not_before: 0, rebuilt: 0});
    while (directed_records.size() > 0 || offering)
      step(1);
  endtask

  task automatic send_record_at(int c, longint pn, bit eliciting);
    directed_records.push_back('{rec: make_record(c, pn, eliciting), not_before: 0, rebuilt: 0});
    if (pn + 1 > builder_next[c])
      builder_next[c] = pn + 1;
    while (directed_records.size() > 0 || offering)
      step(1);
  endtask

  task automatic wait_beats();
    while (bench_state::beats.size() > 0 || beat_offered)
      step(1);
  endtask

  task automatic wait_units(int units);
    step(8 * units);
  endtask

  // acknowledge [low, high] of one connection in a one-beat frame
  task automatic ack_span(int c, longint low, longint high, longint delay);
    longint gaps[4];
    longint ranges[4];
    gaps = '{0, 0, 0, 0};
    ranges = '{high - low, 0, 0, 0};
    queue_beat(c, 1, 1, high, delay, 1, gaps, ranges, 0);
    wait_beats();
  endtask

  task automatic settle(int cycles);
    quiesce_outputs(4000);
    step(cycles);
  endtask

  task automatic directed_setup();
    configure(40, 4, 8);
    rbd_percent = 100;
    hot_limit = 130;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite registers


  task automatic check_config_defaults();
    reg_expect(12'h010, DEFAULT_MAX_ACK_DELAY, "MAX_ACK_DELAY default");
    reg_expect(12'h014, DEFAULT_GRANULARITY, "GRANULARITY default");
    reg_expect(12'h018, DEFAULT_INITIAL_RTT, "INITIAL_RTT default");
  endtask

  logic [74:0] register_map[20];

  task automatic run_registers();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped[$];
    ahb_request list[$];

    // reset values, then every writable bit both ways
    $readmemh("tests/cases/registers.hex", register_map);
    reg_expect(12'h004, 32'(connections), "CONNECTIONS");
    foreach (register_map[i]) begin
      logic [11:0] addr;
      logic [31:0] reset_value;
      logic [31:0] mask;
      {addr, reset_value, mask} = register_map[i];
      if (addr == 12'h000 && reset_value == 32'h0)
        fail("register table not read");
      reg_expect(addr, reset_value, $sformatf("register %03h after reset", addr));
      if (mask == 32'h0)
        continue;
      for (int pattern = 0; pattern < 3; pattern++) begin
        logic [31:0] value;
        value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0000_0000 : 32'hA5C3_5A3C;
        reg_write(addr, value);
        reg_read(addr, data);
        if ((data & mask) != (value & mask) || (addr == 12'h010 && data[31:24] != 8'h0))
          fail($sformatf("register %03h reads %08h after writing %08h", addr, data, value));
      end
    end
    reg_write(12'h014, 32'hDEAD_BEEF);

    // read-only registers keep their value when written
    reg_write(12'h000, 32'h0);
    reg_expect(12'h000, 32'h52545831, "ID after a write");
    reg_write(12'h004, 32'h0);
    reg_expect(12'h004, 32'(connections), "CONNECTIONS after a write");
    reg_write(12'h080, 32'h55);
    reg_expect(12'h080, 32'd0, "RECORDS_ACCEPTED after a write");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h048, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 0, 0, 1, "unmapped");
      ahb_expect(unmapped[i], 1, 32'h1, 1, "unmapped");
    end

    // non-word sizes and IDLE or BUSY transfers have no effect
    begin
      ahb_request request;
      logic [2:0] sizes[$];
      sizes = '{3'd0, 3'd1, 3'd3};
      foreach (sizes[i]) begin
        request = new(12'h014, 1, 32'h0000_0001 + i);
        request.size = sizes[i];
        bench_state::ahb_queue.push_back(request);
        ahb_wait(request);
        if (request.error)
          fail($sformatf("hsize %0d write got ERROR", sizes[i]));
        request = new(12'h014, 0, 0);
        request.size = sizes[i];
        bench_state::ahb_queue.push_back(request);
        ahb_wait(request);
        if (request.error)
          fail($sformatf("hsize %0d read got ERROR", sizes[i]));
      end
      for (int trans = 0; trans < 2; trans++) begin
        request = new(12'h014, 1, 32'h0000_0077);
        request.trans = 2'(trans);
        bench_state::ahb_queue.push_back(request);
        ahb_wait(request);
        request = new(12'h00C, 1, 32'h0000_0077);
        request.trans = 2'(trans);
        bench_state::ahb_queue.push_back(request);
        ahb_wait(request);
      end
      reg_expect(12'h014, 32'hDEAD_BEEF, "GRANULARITY after non-word, IDLE and BUSY writes");
    end

    // back-to-back transfers, fabric and core registers mixed, with an ERROR inside
    list.push_back(request_of(12'h014, 1, 32'h0000_0101));
    list.push_back(request_of(12'h014, 0, 0));
    list.push_back(request_of(12'h000, 0, 0));
    list.push_back(request_of(12'h018, 1, 32'h0000_0202));
    list.push_back(request_of(12'h01C, 0, 0));
    list.push_back(request_of(12'h018, 0, 0));
    list.push_back(request_of(12'h008, 0, 0));
    list.push_back(request_of(12'h010, 1, 32'h0000_0303));
    list.push_back(request_of(12'h010, 0, 0));
    list.push_back(request_of(12'h004, 0, 0));
    foreach (list[i])
      bench_state::ahb_queue.push_back(list[i]);
    foreach (list[i])
      ahb_wait(list[i]);
    if (list[1].rdata != 32'h101 || list[2].rdata != 32'h52545831 || list[5].rdata != 32'h202 ||
        list[6].rdata != 32'd1 || list[8].rdata != 32'h303 || list[9].rdata != 32'(connections))
      fail("back-to-back reads returned wrong data");
    foreach (list[i])
      if (list[i].error != (i == 4))
        fail($sformatf("back-to-back transfer %0d (%03h) response %0d", i, list[i].addr, list[i].error));
    note($sformatf("core register read took %0d wait states", list[1].waits));
    if (list[1].waits == 0)
      fail("core register read completed with no wait state across the clock crossing");

    // another slave stretching its data phase holds our address phase
    list.delete();
    list.push_back(request_of(12'h014, 1, 32'h0000_0404));
    list.push_back(request_of(12'h000, 0, 0));
    list[1].select = 0;
    list[1].other_waits = 5;
    list.push_back(request_of(12'h014, 0, 0));
    list.push_back(request_of(12'h004, 0, 0));
    list[3].select = 0;
    list[3].other_waits = 2;
    list.push_back(request_of(12'h000, 0, 0));
    foreach (list[i])
      bench_state::ahb_queue.push_back(list[i]);
    foreach (list[i])
      ahb_wait(list[i]);
    if (list[2].rdata != 32'h404 || list[2].error || list[4].rdata != 32'h52545831 || list[4].error)
      fail("transfer after another slave's wait states returned wrong data");

    // a clear of an idle connection finishes and names the connection
    reg_write(12'h020, 32'd9);
    repeat (50) begin
      reg_read(12'h024, data);
      if (!data[0])
        break;
    end
    if (data[0] || data[13:8] != 6'd9)
      fail($sformatf("CLEAR_STATUS %08h after clearing connection 9", data));

    // core in reset: core registers answer ERROR, fabric registers still work, configuration returns
    core_rst_n = 1'b0;
    repeat (300) @(negedge core_clk);
    reg_expect(12'h008, 32'd0, "STATUS in core reset");
    ahb_expect(12'h014, 0, 0, 1, "core register in core reset");
    ahb_expect(12'h018, 1, 32'h5, 1, "core register in core reset");
    ahb_expect(12'h080, 0, 0, 1, "counter in core reset");
    reg_expect(12'h000, 32'h52545831, "ID in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_config_defaults();
    reg_read(12'h030, data);
    if (data[5:0] != 6'd0)
      fail($sformatf("RTT_SELECT reads %0d after core reset", data[5:0]));

    // counters and RTT after a little traffic
    directed_setup();
    hot_limit = 3000;
    active_first = 0;
    active_last = 7;
    workload_records = 1;
    record_gap = 4;
    workload_acks = 1;
    peer_drop_percent = 10;
    step(3000);
    workload_records = 0;
    drain(20000);
    check_byte_sums();
    check_counters();
    for (int c = 0; c < 8; c++)
      check_rtt(c);

    // a clear forgets the RTT estimate, and the next sample is a first sample again
    for (int c = 0; c < 8; c++) begin
      if (!model.rtt[c].valid) begin
        send_records(c, 2, 1);
        wait_units(4);
        ack_span(c, builder_next[c] - 2, builder_next[c] - 1, 0);
        settle(20);
      end
      if (!model.rtt[c].valid)
        fail($sformatf("bench: conn %0d has no RTT sample before its clear", c));
      clear_quiet(c);
      check_rtt(c);
      send_records(c, 3, 1);
      wait_units(6);
      ack_span(c, 0, 2, 1);
      settle(20);
      check_rtt(c);
    end
    drain(20000);
    check_byte_sums();
    check_counters();
  endtask

  // clear a connection and wait until the slice is done
  task automatic clear_quiet(int c);
    ahb_request request;
    logic [31:0] status;
    request = new(12'h020, 1, 32'(c));
    bench_state::ahb_queue.push_back(request);
    while (!request.started)
      @(posedge hclk);
    model.clear_start(c);
    acked_seen[c] = 0;
    lost_seen[c] = 0;
    ahb_wait(request);
    if (request.error)
      fail($sformatf("CLEAR of connection %0d got ERROR", c));
    status = 32'h1;
    repeat (200) begin
      reg_read(12'h024, status);
      if (!status[0])
        break;
    end
    if (status[0] || status[13:8] != 6'(c))
      fail($sformatf("CLEAR_STATUS %08h after clearing connection %0d", status, c));
    model.clear_end(c);
    builder_next[c] = 0;
    highest_number[c] = -1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic random_traffic(int cycles);
    hot_limit = 3000;
    active_first = 0;
    active_last = 31;
    workload_records = 1;
    record_gap = pick(2, 4);
    workload_acks = 1;
    peer_drop_percent = 8;
    rbd_percent = 80;
    rel_percent = 90;
    cc_percent = 90;
    step(cycles);
  endtask

  // One reset of the selected domains at its least length, with an AHB access to a core register
  // started `offset` fabric cycles before it, and an access on every port as soon as it ends.
  task automatic reset_once(bit core, bit fabric, int offset, int kind);
    ahb_request request;
    ahb_request during;
    ahb_request after;
    logic [31:0] granularity_before;
    logic [31:0] select_before;
    logic [31:0] select_value;
    longint start;
    int conn;

    granularity_before = model.granularity;
    select_before = rtt_select;
    select_value = 32'(pick(0, 63));
    case (kind)
      0: request = new(12'h080, 0, 0);
      1: request = new(12'h030, 1, select_value);
      default: request = new(12'h014, 0, 0);
    endcase
    bench_state::ahb_queue.push_back(request);
    repeat (offset + 1) @(negedge hclk);

    fork
      if (core) begin
        core_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      if (fabric) begin
        @(negedge hclk);
        hresetn = 1'b0;
        @(negedge hclk);
        during = new(12'h014, 1, 32'h0BAD_0BAD);
        bench_state::ahb_queue.push_back(during);
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    // every port in the first cycle after the reset
    if (core) begin
      conn = pick(0, 31);
      directed_records.push_back('{rec: make_record(conn, 0, 1), not_before: 0, rebuilt: 0});
      builder_next[conn] = 1;
      queue_beat(connections - 1, 1, 1, 5, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
      rbd_percent = 100;
      rel_percent = 100;
      cc_percent = 100;
    end
    after = new(kind == 2 ? 12'h014 : 12'h008, 0, 0);
    bench_state::ahb_queue.push_back(after);

    start = hclk_cycle;
    while (!request.done || !after.done) begin
      @(posedge hclk);
      if (hclk_cycle - start > 200) begin
        fail($sformatf("AHB access still open 200 fabric cycles after the reset (offset %0d)", offset));
        break;
      end
    end

    // what the interrupted access may return
    if (!request.aborted && !request.error && kind == 2 && request.rdata != granularity_before &&
        !(core && request.rdata == DEFAULT_GRANULARITY))
      fail($sformatf("GRANULARITY read across the reset returned %0d", request.rdata));
    if (core)
      granularity_before = DEFAULT_GRANULARITY;
    if (!after.aborted && !after.error && kind == 2 && after.rdata != granularity_before)
      fail($sformatf("GRANULARITY read right after the reset returned %0d", after.rdata));
    if (!fabric && !core && after.error)
      fail("access after the reset got ERROR");

    if (core)
      wait_core_ready();
    if (core)
      check_config_defaults();
    else
      reg_expect(12'h014, granularity_before, "GRANULARITY after a fabric reset with a write in reset");
    reg_read(12'h030, select_value);
    if (kind == 1 && !request.error && !request.aborted && !core && select_value[5:0] != 6'(request.wdata))
      fail($sformatf("RTT_SELECT %0d after an OKAY write of %0d", select_value[5:0], request.wdata[5:0]));
    rtt_select = select_value;
  endtask

  logic [31:0] rtt_select = '0;

  task automatic run_resets(bit core, bit fabric);
    directed_setup();
    hot_limit = 3000;
    random_traffic(pick(200, 600));
    for (int offset = 0; offset < 12; offset++) begin
      reset_once(core, fabric, offset, offset % 3);
      random_traffic(pick(150, 400));
      if (offset % 4 == 3) begin
        drain(20000);
        check_byte_sums();
        check_counters();
      end
    end

    // after a core reset with deadlines armed, nothing fires and the first ACK takes a first sample
    if (core) begin
      random_traffic(400);
      workload_records = 0;
      workload_acks = 0;
      core_rst_n = 1'b0;
      repeat (16) @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_core_ready();
      configure(40, 4, 8);
      step(4000);
      send_records(5, 3, 1);
      wait_units(20);
      ack_span(5, 0, 2, 3);
      settle(20);
      check_rtt(5);
      if (!model.rtt[5].valid || model.rtt[5].smoothed != model.rtt[5].latest)
        fail("bench: first ACK after reset did not give a first sample in the model");
    end
    workload_records = 0;
    drain(20000);
    check_byte_sums();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // loss rules

  // Every connection but the last sends a record and has it acknowledged, so it needs no more work
  // from the loss detector. The last one's PTO must then fire on time while frames of connection 0
  // keep evaluations waiting, since evaluations and expiries take turns.
  task automatic expiry_beside_frames();
    int last;
    longint expiries;
    longint deadline;
    longint stop;
    last = connections - 1;
    for (int c = 0; c < last; c++)
      directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: 0, rebuilt: 0});
    while (directed_records.size() > 0 || offering)
      step(1);
    wait_units(4);
    for (int c = 0; c < last; c++)
      ack_span(c, builder_next[c] - 1, builder_next[c] - 1, 0);
    settle(100);

    // frames that acknowledge nothing new, one every 16 cycles, until well past the deadline
    expiries = model.counters.pto_expiries;
    send_records(last, 1, 1);
    deadline = model.deadline_high[last];
    stop = cycle + 8 * (deadline - now) + 2 * hot_limit;
    while (model.counters.pto_expiries == expiries && cycle < stop) begin
      ack_span(0, builder_next[0] - 1, builder_next[0] - 1, 0);
      step(15);
    end
    if (model.counters.pto_expiries == expiries)
      fail($sformatf("conn %0d: no PTO loss while frames of conn 0 came every 16 cycles", last));
    else
      note($sformatf("conn %0d: PTO loss %0d time units after its deadline, beside frames", last, now - deadline));
    settle(100);
  endtask

  task automatic run_loss();
    longint gaps[4];
    longint ranges[4];
    directed_setup();

    // a single drop inside a range
    send_records(1, 11, 1);
    wait_units(10);
    queue_beat(1, 1, 1, 10, 2, 2, '{0, 0, 0, 0}, '{4, 4, 0, 0}, 0);
    wait_beats();
    settle(50);
    if (model.lost_total[1] == 0)
      fail("bench: drop inside a range gave no loss in the model");

    // a drop at the end of a burst, caught by the time threshold
    send_records(2, 11, 1);
    wait_units(10);
    queue_beat(2, 1, 1, 10, 0, 2, '{0, 0, 0, 0}, '{1, 7, 0, 0}, 0);
    wait_beats();
    if (model.mode[2] != DEADLINE_LOSS)
      fail("bench: end-of-burst drop did not arm the time threshold in the model");
    while (model.mode[2] == DEADLINE_LOSS)
      step(1);
    settle(50);

    // packet threshold of a two-beat frame waits for its last beat
    send_records(3, 13, 1);
    wait_units(10);
    queue_beat(3, 1, 0, 12, 0, 1, '{0, 0, 0, 0}, '{2, 0, 0, 0}, 0);
    bench_state::beats[bench_state::beats.size() - 1].idle_after = 24;
    queue_beat(3, 0, 1, 12, 0, 1, '{0, 0, 0, 0}, '{8, 0, 0, 0}, 0);
    wait_beats();
    settle(50);

    // a lone packet acknowledged late, inside its PTO, is not lost
    send_records(4, 1, 1);
    wait_units(60);
    ack_span(4, 0, 0, 0);
    settle(20);
    check_rtt(4);
    send_records(4, 1, 1);
    wait_units(100);
    ack_span(4, 1, 1, 5);
    settle(20);
    check_rtt(4);
    if (model.lost_total[4] != 0)
      fail("bench: lone packet lost in the model");

    // ACKs above the highest number sent, one with saturated fields and two beats
    send_records(5, 4, 1);
    wait_units(5);
    ack_span(5, 4, 4, 0);
    queue_beat(5, 1, 0, 1000, 0, 2, '{0, 16'hFFFF, 0, 0}, '{16'hFFFF, 16'hFFFF, 0, 0}, 0);
    queue_beat(5, 0, 1, 1000, 0, 1, '{0, 0, 0, 0}, '{3, 0, 0, 0}, 0);
    wait_beats();
    queue_beat(5, 1, 1, 3, 0, 2, '{0, 16'hFFFF, 0, 0}, '{0, 16'hFFFF, 0, 0}, 0);
    wait_beats();
    settle(50);

    // two frames of one connection back to back
    send_records(6, 8, 1);
    wait_units(12);
    queue_beat(6, 1, 1, 3, 2, 1, '{0, 0, 0, 0}, '{3, 0, 0, 0}, 0);
    queue_beat(6, 1, 1, 7, 7, 2, '{0, 0, 0, 0}, '{3, 0, 0, 0}, 0);
    wait_beats();
    settle(20);
    check_rtt(6);
    send_records(6, 4, 1);
    wait_units(3);
    queue_beat(6, 1, 1, 9, 0, 1, '{0, 0, 0, 0}, '{1, 0, 0, 0}, 0);
    queue_beat(6, 1, 1, 11, 30, 1, '{0, 0, 0, 0}, '{3, 0, 0, 0}, 0);
    wait_beats();
    settle(20);
    check_rtt(6);

    // ACK-only records retire quietly under either threshold, and an acknowledged one counts
    for (int i = 0; i < 7; i++)
      send_record_at(11, i, !(i inside {0, 2, 4}));
    wait_units(6);
    ack_span(11, 3, 6, 0);
    settle(50);

    // an ACK reaching a record just as its time threshold expires, swept over the deadline
    for (int offset = -3; offset <= 2; offset++) begin
      int c;
      longint deadline;
      c = 20 + offset + 3;
      send_records(c, 3, 1);
      wait_units(20);
      ack_span(c, 1, 2, 0);
      settle(10);
      if (model.mode[c] != DEADLINE_LOSS) begin
        fail($sformatf("bench: conn %0d has no time threshold armed", c));
        continue;
      end
      deadline = model.deadline_low[c];
      while (now < deadline + offset)
        step(1);
      race_conn = c;
      race_pn = 0;
      race_size = model.record_at(c, 0).size;
      race_buffer = model.record_at(c, 0).buffer;
      queue_beat(c, 1, 1, 2, 0, 1, '{0, 0, 0, 0}, '{2, 0, 0, 0}, 3);
      wait_beats();
      for (int i = 0; i < 400 && race_active; i++)
        step(1);
      if (race_active) begin
        fail($sformatf("conn %0d: neither the ACK nor the time threshold took pn 0", c));
        race_active = 0;
      end
      settle(20);
    end
    note($sformatf("ACK against time threshold: %0d acknowledged, %0d lost", race_outcome_acked,
                   race_outcome_lost));

    drain(20000);

    // With nothing else in flight, releases and reports are held back while four full windows are
    // acknowledged and a record is refused, so the pointer queue fills and the walker waits for room.
    for (int c = 26; c < 30; c++)
      fill_connection(c, SLOTS, 1);
    wait_units(4);
    rel_percent = 0;
    cc_percent = 0;
    for (int c = 26; c < 30; c++) begin
      longint wanted[$];
      ackable(c, 0, wanted);
      queue_frame(c, wanted, 0, 4, 0, 0);
    end
    wait_beats();
    send_record_at(26, builder_next[26] - 1, 1);
    step(300);
    rel_percent = 100;
    cc_percent = 100;
    settle(50);
    drain(20000);

    expiry_beside_frames();
    drain(20000);
    check_byte_sums();
    check_counters();
    for (int c = 1; c <= 6; c++)
      check_rtt(c);
  endtask

  // ---------------------------------------------------------------------------------------------
  // window, flag and PTO

  // Connections wait for their first PTO arming while the loss detector evaluates a frame. With a
  // PTO of one time unit every deadline passes before it is armed, so the losses must come lowest
  // connection first, as from deadlines set when the records arrived. This is repeated three times
  // with the frame a cycle later each time, because arming starts above the connection armed last and
  // an error there shows only at some cycles of the pick. A lead connection (none when negative) is
  // armed and loses its PTO packet ahead of every round, so that arming starts above it.
  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " then ", $sformatf("%0d", values[i])};
    return (values.size() == 0) ? "none" : text;
  endfunction

  task automatic first_arming_order(int offset, int lead, int order_conn[$]);
    longint expiries;
    int rebuilt_conn[$];
    longint first[$];
    rebuilt_conn = order_conn;
    if (lead >= 0)
      rebuilt_conn.push_back(lead);
    configure(0, 1, 0);
    rbd_percent = 0;

    for (int round = 0; round < 4; round++) begin
      longint pn;

      // Each PTO doubles the next one, and later rounds would then arm every connection before any
      // deadline passes. An ACK of an ACK-only record sets the count back without an RTT sample.
      foreach (rebuilt_conn[i])
        send_records(rebuilt_conn[i], 1, 0);
      wait_units(1);
      foreach (rebuilt_conn[i])
        ack_span(rebuilt_conn[i], builder_next[rebuilt_conn[i]] - 1, builder_next[rebuilt_conn[i]] - 1, 0);

      // A record that meets its connection's evaluation is made due at once rather than armed, so
      // the evaluations of these frames end first
      settle(20);
      wait_units(8);

      if (lead >= 0) begin
        expiries = model.counters.pto_expiries;
        send_records(lead, 1, 1);
        for (int i = 0; i < 600 && model.counters.pto_expiries == expiries; i++)
          step(1);
        if (model.counters.pto_expiries == expiries)
          fail($sformatf("round %0d: no PTO loss on lead connection %0d", round, lead));
      end
      pn = builder_next[10];
      send_record_at(10, pn, 0);
      wait_units(2);
      step(round);
      ack_span(10, pn, pn, 0);
      step(offset);
      loss_order.delete();
      loss_watch = 1;
      expiries = model.counters.pto_expiries;
      foreach (order_conn[i])
        directed_records.push_back('{rec: make_record(order_conn[i], builder_next[order_conn[i]]++, 1), not_before: 0,
                                     rebuilt: 0});
      for (int i = 0; i < 600 && model.counters.pto_expiries < expiries + order_conn.size(); i++)
        step(1);
      loss_watch = 0;
      if (loss_order != order_conn)
        fail($sformatf("lead %0d, round %0d: PTO losses of connections %s, due together, came as %s, not lowest first",
                       lead, round, list_text(order_conn), list_text(loss_order)));
    end

    // rebuild all under the usual configuration and acknowledge the rebuilt packets
    configure(40, 4, 8);
    rbd_percent = 100;
    foreach (rebuilt_conn[i])
      first.push_back(builder_next[rebuilt_conn[i]]);
    for (int i = 0; i < 3000; i++) begin
      bit waiting;
      waiting = handshakes.size() != 0 || rebuilt_ready.size() != 0 || offering;
      foreach (rebuilt_conn[k])
        waiting |= model.lost_list[rebuilt_conn[k]].size() != 0;
      if (!waiting)
        break;
      step(1);
    end
    wait_units(4);
    foreach (rebuilt_conn[i])
      ack_span(rebuilt_conn[i], first[i], builder_next[rebuilt_conn[i]] - 1, 0);
    settle(50);
  endtask

  // Connection 7 holds a PTO deadline far ahead while connection 8's comes due at once and frames of
  // connection 10 keep evaluations waiting. Connection 8 must lose its PTO packet within the bench's
  // limit, which it cannot if a deadline that is not due keeps taking the expiry turns.
  task automatic far_deadline_beside_backlog();
    longint expiries;
    longint first;
    longint far_pn;
    far_pn = builder_next[7];
    send_records(7, 1, 1);
    send_records(10, 12, 0);
    wait_units(4);
    configure(0, 1, 0);
    rbd_percent = 0;
    expiries = model.counters.pto_expiries;
    for (longint pn = builder_next[10] - 12; pn < builder_next[10]; pn++)
      queue_beat(10, 1, 1, pn, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
    send_records(8, 1, 1);
    for (int i = 0; i < 600 && model.counters.pto_expiries == expiries; i++)
      step(1);
    if (model.counters.pto_expiries == expiries)
      fail("conn 8: no PTO loss beside a far deadline on conn 7 and a backlog of frames");
    wait_beats();

    // rebuild under the usual configuration and acknowledge everything
    configure(40, 4, 8);
    rbd_percent = 100;
    first = builder_next[8];
    for (int i = 0; i < 3000; i++) begin
      if (model.lost_list[8].size() == 0 && handshakes.size() == 0 && rebuilt_ready.size() == 0 && !offering)
        break;
      step(1);
    end
    wait_units(4);
    ack_span(8, first, builder_next[8] - 1, 0);
    ack_span(7, far_pn, far_pn, 0);
    settle(50);
  endtask

  // A number repeated while its record is in flight is refused, on every slot of every connection
  task automatic repeated_numbers();
    longint refused;
    longint first;
    longint wanted[$];
    refused = model.counters.records_refused;
    for (int c = 0; c < connections; c++) begin
      first = builder_next[c];
      for (int i = 0; i < SLOTS; i++)
        directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: 0, rebuilt: 0});
      for (int i = 0; i < SLOTS; i++)
        directed_records.push_back('{rec: make_record(c, first + i, 1), not_before: 0, rebuilt: 0});
      while (directed_records.size() > 0 || offering)
        step(1);
      wait_units(4);
      ackable(c, 0, wanted);
      queue_frame(c, wanted, 0, 4, 0, 0);
      wait_beats();
    end
    settle(50);
    if (model.counters.records_refused != refused + SLOTS * connections)
      fail($sformatf("bench: model refused %0d repeated numbers of %0d", model.counters.records_refused - refused,
                     SLOTS * connections));
    reg_expect(12'h084, 32'(model.counters.records_refused), "RECORDS_REFUSED after repeated numbers");
  endtask

  // Numbers skipped between the base and an ACK-only record, the ring filled above it. Once the base
  // is acknowledged the window is below 24 places, so while the base walks over the skipped slots
  // the ACK-only record must stay in flight.
  task automatic skipped_base(int c, int skip);
    longint base;
    longint wanted[$];
    base = builder_next[c];
    send_record_at(c, base, 1);
    send_record_at(c, base + skip, 0);
    for (longint pn = base + skip + 1; pn < base + SLOTS; pn++)
      send_record_at(c, pn, 1);
    wait_units(4);
    ack_span(c, base, base, 0);
    settle(40);
    ackable(c, 0, wanted);
    queue_frame(c, wanted, 0, 4, 0, 0);
    wait_beats();
    settle(40);
  endtask

  task automatic run_window();
    directed_setup();
    first_arming_order(10, -1, '{1, 5, 9});
    far_deadline_beside_backlog();

    // records handed in up to four cycles after the last low flag are all taken
    ring_watch_conn = 20;
    fill_connection(20, SLOTS, 1);
    note($sformatf("conn 20 filled to %0d places", model.used_upper(20)));
    if (model.counters.records_refused != 0)
      fail("bench: records refused while filling within the contract");

    // contract violations: a record for a full window, a stale number and a repeated one
    fill_connection(21, SLOTS, 1);
    while (model.used_upper(21) < SLOTS)
      send_record_at(21, builder_next[21], 1);
    send_record_at(21, builder_next[21], 1);
    send_record_at(21, builder_next[21] - 5, 1);
    send_record_at(21, builder_next[21] - 2, 1);
    settle(20);
    if (model.counters.records_refused != 3)
      fail($sformatf("bench: model refused %0d records, expected 3", model.counters.records_refused));
    reg_expect(12'h084, 32'd3, "RECORDS_REFUSED");

    // the window counts queued rebuilds: 5 places queued, 27 new records fit, the 28th does not
    rbd_percent = 0;
    send_records(22, 10, 1);
    wait_units(8);
    ack_span(22, 5, 9, 0);
    settle(80);
    for (int i = 0; i < 27; i++)
      send_record_at(22, builder_next[22], 1);
    step(40);
    if (model.used_upper(22) != SLOTS)
      fail($sformatf("bench: conn 22 uses %0d places", model.used_upper(22)));
    send_record_at(22, builder_next[22], 1);
    settle(20);
    rbd_percent = 100;
    step(200);
    send_record_at(22, builder_next[22], 1);
    settle(20);
    reg_expect(12'h084, 32'd5, "RECORDS_REFUSED");
    drain(20000);

    // a pure-ACK download with numbers skipped never blocks, and later rebuilds get long numbers
    // Quiet retire holds the window near 24 places, so a skip of more than 8 numbers is never taken.
    for (int i = 0; i < 4200; i++) begin
      longint pn;
      longint skip;
      int waited;
      skip = (i < 100) ? 1 : 8;
      pn = builder_next[23] + skip - 1;
      waited = 0;
      while ((rec_ring_full[23] || model.predict_record(23, pn) != RECORD_ACCEPT) && waited < 2000) begin
        step(1);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("conn 23: pure-ACK download blocked at pn %0d", pn));
        break;
      end
      send_record_at(23, pn, 0);
    end
    note($sformatf("pure-ACK download reached pn %0d", builder_next[23]));
    send_records(23, 4, 1);
    for (int i = 0; i < 3000 && model.counters.pto_expiries == 0; i++)
      step(1);
    settle(100);

    // PTO recovers a full window whose ACKs are all lost
    send_records(24, 2, 1);
    wait_units(10);
    ack_span(24, 0, 1, 0);
    settle(20);
    fill_connection(24, SLOTS, 1);
    begin
      longint expiries;
      expiries = model.counters.pto_expiries;
      for (int i = 0; i < 12000 && model.counters.pto_expiries < expiries + 4; i++)
        step(1);
      if (model.counters.pto_expiries < expiries + 4)
        fail("conn 24: fewer than four PTO expiries with every ACK lost");
    end
    wait_beats();
    begin
      longint wanted[$];
      ackable(24, 1, wanted);
      queue_frame(24, wanted, 0, 4, 0, 0);
      wait_beats();
    end
    settle(100);

    if (connections < CONNECTIONS) begin
      send_record_at(connections, 0, 1);
      queue_beat(connections, 1, 1, 0, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
      wait_beats();
      settle(20);
    end

    for (int skip = 16; skip < 24; skip++)
      skipped_base(skip - 4, skip);

    drain(30000);
    repeated_numbers();
    drain(30000);
    check_byte_sums();
    check_counters();
    check_rtt(24);
  endtask

  // PTO deadlines due together on connections 1 and 5, with connection 3 armed just before them
  task automatic run_pto_order();
    directed_setup();
    first_arming_order(10, 3, '{1, 5});
    drain(20000);
    check_byte_sums();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // rebuilds, numbering and the per-connection clear

  task automatic lose_most(int c);
    longint top;
    top = model.next_pn[c] - 1;
    queue_beat(c, 1, 1, top, 0, 4, '{0, 5, 5, 5}, '{0, 0, 0, 0}, 0);
    wait_beats();
  endtask

  // Fill c and acknowledge only its top three numbers, so that the packet threshold takes every other
  // record in one frame. The lost records, oldest first, are added to `lost`.
  task automatic lose_below_top(int c, ref record_t lost[$]);
    longint top;
    fill_connection(c, SLOTS, 1);
    top = model.next_pn[c] - 1;
    queue_beat(c, 1, 1, top, 0, 1, '{0, 0, 0, 0}, '{2, 0, 0, 0}, 0);
    wait_beats();
    foreach (model.lost_list[c][i])
      lost.push_back(model.record_at(c, model.lost_list[c][i]));
    settle(300);
  endtask

  // The builder is held while the rebuild queue's pointers pass entry 511. Each connection's losses
  // queue as one run before the next connection loses anything, so after the release the descriptors
  // must leave once each, in exactly that order, with their records' fields.
  task automatic held_queue_wrap();
    record_t expected[$];
    record_t unused[$];
    int position;
    int c;

    // No descriptor has been discarded in this run yet, so the queue's write position is the count
    // sent. Bring it past the middle with the builder taking everything.
    c = 6;
    position = int'(model.counters.descriptors_sent % QUEUE_DEPTH);
    while ((position < QUEUE_DEPTH / 2 || position > QUEUE_DEPTH - 2 * SLOTS) && c < 28) begin
      lose_below_top(c, unused);
      for (int i = 0; i < 4000 && (handshakes.size() > 0 || rebuilt_ready.size() > 0 || offering ||
                                   model.lost_list[c].size() > 0); i++)
        step(1);
      position = int'(model.counters.descriptors_sent % QUEUE_DEPTH);
      c++;
    end
    drain(30000);
    position = int'(model.counters.descriptors_sent % QUEUE_DEPTH);

    // held until the queue has wrapped and a further window has queued behind the wrap
    rbd_percent = 0;
    c = 6;
    while (position + expected.size() < QUEUE_DEPTH + SLOTS && c < 28) begin
      lose_below_top(c, expected);
      c++;
    end
    if (position + expected.size() < QUEUE_DEPTH + SLOTS)
      fail($sformatf("bench: %0d descriptors held from queue entry %0d do not wrap the queue", expected.size(),
                     position));
    note($sformatf("%0d descriptors held from queue entry %0d on, %0d sent before", expected.size(), position,
                   model.counters.descriptors_sent));
    if (!rbd_valid)
      fail("no descriptor presented while the builder is held");
    if (model.counters.descriptors_sent % QUEUE_DEPTH != position)
      fail("bench: a descriptor was taken while the builder was held");

    descriptor_log.delete();
    descriptor_log_on = 1;
    rbd_percent = 100;
    for (int i = 0; i < 8000 && descriptor_log.size() < expected.size(); i++)
      step(1);
    descriptor_log_on = 0;
    if (descriptor_log.size() < expected.size())
      fail($sformatf("%0d of %0d held descriptors came out after the release", descriptor_log.size(),
                     expected.size()));
    foreach (expected[i]) begin
      if (i >= descriptor_log.size())
        break;
      if (descriptor_log[i].conn != expected[i].conn || descriptor_log[i].buffer != expected[i].buffer ||
          descriptor_log[i].offset != expected[i].offset || descriptor_log[i].size != expected[i].size) begin
        fail($sformatf("held descriptor %0d is conn %0d (%06h %04h %0d), not conn %0d pn %0d (%06h %04h %0d)",
                       i, descriptor_log[i].conn, descriptor_log[i].buffer, descriptor_log[i].offset,
                       descriptor_log[i].size, expected[i].conn, expected[i].pn, expected[i].buffer,
                       expected[i].offset, expected[i].size));
        break;
      end
    end
    drain(40000);
  endtask

  // A CLEAR written right after a record of an idle connection meets the PTO arming of that record.
  // Whatever the phase, the cleared connection must come out with no deadline, so its next record
  // loses its PTO on time. INITIAL_RTT is long during the clear, so that a deadline armed before
  // the clear would be far too late for the record after it.
  task automatic clear_beside_arming(int c);
    for (int delay = 0; delay < 10; delay++) begin
      longint expiries;
      reg_write(12'h018, 32'd2000);
      model.initial_rtt = 2000;
      send_records(c, 1, 1);
      step(delay);
      clear_quiet(c);
      reg_write(12'h018, 32'd0);
      model.initial_rtt = 0;

      // the new record's PTO is one time unit; its descriptor waits for the next clear
      rbd_percent = 0;
      expiries = model.counters.pto_expiries;
      send_records(c, 1, 1);
      for (int i = 0; i < 400 && model.counters.pto_expiries == expiries; i++)
        step(1);
      if (model.counters.pto_expiries == expiries)
        fail($sformatf("conn %0d: no PTO loss after a clear %0d cycles behind a record", c, delay));
      clear_quiet(c);
      rbd_percent = 100;
    end
  endtask

  task automatic run_rebuild();
    longint data;
    logic [31:0] status;
    directed_setup();

    // a descriptor taken with, and right after, a record of the same connection
    // Connections 0 to 2 here, since the cases below acknowledge fixed numbers of fresh connections
    for (int variant = 0; variant < 3; variant++) begin
      int c;
      c = variant;
      hold_descriptor_conn = c;
      send_records(c, 8, 1);
      wait_units(6);
      ack_span(c, 4, 7, 0);
      settle(60);
      while (!(rbd_valid && int'(rbd_conn) == c))
        step(1);
      directed_records.push_back('{rec: make_record(c, builder_next[c]++, 1), not_before: 0, rebuilt: 0});
      if (variant == 1)
        step(1);
      if (variant == 2)
        step(2);
      hold_descriptor_conn = -1;
      step(30);
    end
    settle(50);

    // a connection that keeps sending while the rebuild queue is held
    hot_limit = 3000;
    active_first = 1;
    active_last = 5;
    workload_records = 1;
    record_gap = 3;
    workload_acks = 1;
    peer_drop_percent = 20;
    rbd_percent = 0;
    step(1500);
    rbd_percent = 100;
    step(800);
    workload_records = 0;
    drain(20000);

    // loss-heavy four-range ACKs, the queue draining
    for (int c = 6; c < 14; c++) begin
      fill_connection(c, SLOTS, 1);
      lose_most(c);
    end
    settle(100);
    drain(20000);

    // the same with descriptors held until the queue is full; other connections go on
    rbd_percent = 0;
    send_records(28, 6, 1);
    send_records(29, 6, 1);
    for (int c = 6; c < 28; c++) begin
      fill_connection(c, SLOTS, 1);
      lose_most(c);
    end
    wait_units(4);

    // The fills take about as long as the PTO of connections 28 and 29, so a deadline that has come
    // due is served before their ACKs, rather than raced by them
    for (int i = 0; i < 1000 && (model.may_expire(28, now) || model.may_expire(29, now)); i++)
      step(1);
    begin
      longint started_at;
      started_at = cycle;
      ack_span(28, 0, 5, 0);
      ack_span(29, 0, 5, 0);
      quiesce_outputs(300);
      note($sformatf("ACKs beside a full rebuild queue done in %0d cycles", cycle - started_at));
    end
    rbd_percent = 100;
    drain(40000);
    held_queue_wrap();

    // per-connection clear with descriptors queued behind another connection's
    rbd_percent = 0;
    send_records(31, 8, 1);
    wait_units(4);
    ack_span(31, 6, 7, 0);
    send_records(30, 10, 1);
    wait_units(4);
    ack_span(30, 4, 9, 0);
    settle(60);
    send_records(30, 4, 1);
    settle(20);
    begin
      ahb_request request;
      request = new(12'h020, 1, 32'd30);
      bench_state::ahb_queue.push_back(request);
      while (!request.started)
        @(posedge hclk);
      model.clear_start(30);
      acked_seen[30] = 0;
      lost_seen[30] = 0;
      ahb_wait(request);
      if (request.error)
        fail("CLEAR of connection 30 got ERROR");
    end
    reg_read(12'h024, status);
    if (!status[0] || status[13:8] != 6'd30)
      fail($sformatf("CLEAR_STATUS %08h while clearing connection 30", status));
    ahb_expect(12'h020, 1, 32'd31, 1, "CLEAR while busy");
    reg_read(12'h024, status);
    if (status[13:8] != 6'd30)
      fail($sformatf("CLEAR_STATUS %08h after a refused CLEAR", status));
    send_record_at(30, 0, 1);
    queue_beat(30, 1, 1, 0, 0, 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 0);
    wait_beats();
    step(20);
    rbd_percent = 100;
    repeat (200) begin
      reg_read(12'h024, status);
      if (!status[0])
        break;
    end
    if (status[0])
      fail("CLEAR_STATUS.busy never fell");
    model.clear_end(30);
    settle(50);
    check_rtt(30);
    builder_next[30] = 0;
    highest_number[30] = -1;
    send_records(30, 6, 1);
    wait_units(7);
    ack_span(30, 0, 5, 1);
    settle(20);
    check_rtt(30);
    drain(30000);

    // one connection in four, to keep the run short
    configure(0, 1, 0);
    for (int c = 1; c < connections; c += 4)
      clear_beside_arming(c);
    configure(40, 4, 8);
    drain(30000);
    check_byte_sums();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // directed cases of faults, in three runs

`include "faults.svh"

  // ---------------------------------------------------------------------------------------------
  // run selection

  initial begin
    longint limit;
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new();
    cycle = 0;
    now = 64'h0000_0000_FFFF_FC00;
    next_buffer = 24'(seed << 12);
    bench_defaults();
    bench_core_reset();
    start_resets();

    reg_expect(12'h000, 32'h52545831, "ID");
    reg_read(12'h004, value);
    connections = int'(value);
    if (connections < 32 || connections > 64) begin
      fail($sformatf("CONNECTIONS reads %0d", connections));
      connections = CONNECTIONS;
    end
    wait_core_ready();

    if (!(test inside {"workload", "registers", "reset_core", "reset_fabric", "reset_both", "loss", "window",
                       "pto_order", "rebuild", "faults_fabric", "faults_walker",
                       "faults_detector"})) begin
      fail($sformatf("unknown test %s", test));
    end else begin
      bench_state::started = 1;
      while (!bench_state::finished)
        #10;
    end

    if (model.held_pointers() != 0) begin
      fail($sformatf("%0d pointers never released", model.held_pointers()));
      dump_held();
    end
    if (bench_state::errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // one process per run, each started by the common set-up above
  initial begin
    while (!bench_state::started)
      #10;
    if (test == "workload") begin
      run_workload();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "registers") begin
      run_registers();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "reset_core") begin
      run_resets(1, 0);
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "reset_fabric") begin
      run_resets(0, 1);
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "reset_both") begin
      run_resets(1, 1);
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "loss") begin
      run_loss();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "window") begin
      run_window();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "pto_order") begin
      run_pto_order();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "rebuild") begin
      run_rebuild();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "faults_fabric") begin
      run_faults_fabric();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "faults_walker") begin
      run_faults_walker();
      bench_state::finished = 1;
    end
  end

  initial begin
    while (!bench_state::started)
      #10;
    if (test == "faults_detector") begin
      run_faults_detector();
      bench_state::finished = 1;
    end
  end

  // nothing moved on any port for too long, or the run went on far too long
  initial begin
    longint cap;
    if (!$value$plusargs("cycles=%d", cap))
      cap = 400000;
    forever begin
      #(period_ns * 1000.0);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL: watchdog, no transfer on any port for %0d cycles", WATCHDOG_CYCLES);
        $finish;
      end
      if (cycle > cap) begin
        $display("BENCH FAIL: watchdog, run still going after %0d cycles", cap);
        $finish;
      end
    end
  end

endmodule
