// Record intake and per-connection window state.
// A record passes a port register and two pipeline stages: the first reads its connection's window,
// the second decides accept or refuse and commits the window and slot status in the same edge, so a
// record transferred at edge e is counted by edge e+3. Accepted records wait in a four-entry pool
// for their bank, refused ones in a small FIFO for their pointer release.
// The module also keeps every connection's slot status (in-flight, held and aux planes), serves a
// shared connection lookup port, advances each window base and runs the per-connection clear.
module record_intake
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // reset pin before its port register, for the ready output
  input  logic                         port_rst_n,
  input  logic                         scan_en,

  // send records
  input  logic                         rec_valid,
  output logic                         rec_ready,
  input  logic [5:0]                   rec_conn,
  input  logic [61:0]                  rec_pn,
  input  logic [31:0]                  rec_time,
  input  logic [15:0]                  rec_size,
  input  logic [23:0]                  rec_buffer,
  input  logic [15:0]                  rec_frame_offset,
  input  logic                         rec_ack_eliciting,
  output logic [CONNECTIONS-1:0]       rec_ring_full,

  // bank write pool
  output logic [3:0]                   pool_valid,
  output logic [3:0][5:0]              pool_conn,
  output logic [3:0][4:0]              pool_slot,
  output logic [3:0][RECORD_BITS-1:0]  pool_word,
  input  logic [3:0]                   pool_written,

  // refused pointers
  output logic                         refuse_valid,
  output logic [23:0]                  refuse_buffer,
  input  logic                         refuse_pop,

  // PTO arming toward the loss detector
  output logic                         arm_valid,
  output logic [5:0]                   arm_conn,
  output logic [31:0]                  arm_time,

  // connection lookup: 0 renumberer, 1 ACK path, 2 loss detector, 3 housekeeping
  input  logic [3:0]                   lookup_request,
  input  logic [3:0][5:0]              lookup_conn,
  output logic [3:0]                   lookup_grant,
  output logic [61:0]                  lookup_next_pn,
  output logic [61:0]                  lookup_largest,
  output logic                         lookup_largest_valid,
  output logic [5:0]                   lookup_span,
  output logic [5:0]                   lookup_queued,
  output logic [31:0]                  lookup_in_flight,
  output logic [31:0]                  lookup_held,
  output logic [31:0]                  lookup_aux,

  // slot marking (in flight or waiting to held)
  input  logic                         mark_valid,
  input  logic [5:0]                   mark_conn,
  input  logic [31:0]                  mark_mask,

  // walker results: slots freed or left waiting, descriptors queued
  input  logic                         free_valid,
  input  logic [5:0]                   free_conn,
  input  logic [31:0]                  free_mask,
  input  logic [31:0]                  wait_mask,
  input  logic [1:0]                   enqueue_count,

  // renumberer: number handed out, stale descriptor dropped
  input  logic                         number_valid,
  input  logic [5:0]                   number_conn,
  input  logic [61:0]                  number_next_pn,
  input  logic                         discard_valid,
  input  logic [5:0]                   discard_conn,

  // largest acknowledged
  input  logic                         largest_update,
  input  logic [5:0]                   largest_conn,
  input  logic [61:0]                  largest_value,

  // quiet retire candidates
  output logic [CONNECTIONS-1:0]       retire_candidate,
  input  logic                         retire_checked,
  input  logic [CONNECTIONS-1:0]       lost_waiting,
  input  logic [5:0]                   retire_conn,

  // per-connection clear
  input  logic                         clear_valid,
  input  logic [5:0]                   clear_conn,
  output logic                         clear_done,
  output logic                         clearing,
  output logic [5:0]                   clearing_conn,
  output logic                         clear_start,
  output logic                         clear_commit,
  output logic                         clear_mark_request,
  output logic [31:0]                  clear_mark_mask,
  input  logic                         clear_mark_grant,
  input  logic                         walker_idle,
  input  logic                         clear_frames_pending,

  // counters
  output logic                         inc_records_accepted,
  output logic                         inc_records_refused
);

  localparam int POOL = 4;
  localparam int REFUSE = 4;

  // Connection number as an index of the per-connection arrays, out-of-range numbers on entry 0
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  function automatic logic [INDEX_BITS-1:0] conn_index(input logic [5:0] value);
    return ({26'd0, value} < CONNECTIONS) ? value[INDEX_BITS-1:0] : '0;
  endfunction

  // Per-connection registers
  logic [61:0] next_pn [CONNECTIONS];
  logic [5:0]  span [CONNECTIONS];
  logic [5:0]  queued [CONNECTIONS];
  logic [61:0] largest [CONNECTIONS];
  logic        largest_valid [CONNECTIONS];
  logic [31:0] in_flight [CONNECTIONS];
  logic [31:0] held [CONNECTIONS];
  logic [31:0] aux [CONNECTIONS];

  // Port register
  logic        port_valid;
  logic [5:0]  port_conn;
  logic [61:0] port_pn;
  logic [31:0] port_time;
  logic [15:0] port_size;
  logic [23:0] port_buffer;
  logic [15:0] port_frame_offset;
  logic        port_eliciting;
  logic        transfer;
  logic        port_clock;

  assign transfer = rec_valid & rec_ready;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (transfer | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_conn <= rec_conn;
    port_pn <= rec_pn;
    port_time <= rec_time;
    port_size <= rec_size;
    port_buffer <= rec_buffer;
    port_frame_offset <= rec_frame_offset;
    port_eliciting <= rec_ack_eliciting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer & port_rst_n;
    end
  end

  // Stage 1: connection window read
  logic        stage1_valid;
  logic [5:0]  stage1_conn;
  logic [61:0] stage1_pn;
  logic [24:0] stage1_low_plus;
  logic [24:0] stage1_low_minus;
  logic [31:0] stage1_low_next;
  logic [31:0] stage1_time;
  logic [15:0] stage1_size;
  logic [23:0] stage1_buffer;
  logic [15:0] stage1_frame_offset;
  logic        stage1_eliciting;
  logic        stage1_in_range;
  logic        stage1_clock;

  clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (port_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_conn <= port_conn;
    stage1_pn <= port_pn;
    // The number's neighbours and pn + 1 take two stages: the low bits and their carry here, the
    // upper 31 bits at the next edge, so that no carry chain runs across the whole number
    stage1_low_plus <= {1'b0, port_pn[30:7]} + 25'd1;
    stage1_low_minus <= {1'b0, port_pn[30:7]} - 25'd1;
    stage1_low_next <= {1'b0, port_pn[30:0]} + 32'd1;
    stage1_time <= port_time;
    stage1_size <= port_size;
    stage1_buffer <= port_buffer;
    stage1_frame_offset <= port_frame_offset;
    stage1_eliciting <= port_eliciting;
    stage1_in_range <= ({26'd0, port_conn} < CONNECTIONS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= port_valid;
    end
  end

  // Window read for stage 1
  logic [INDEX_BITS-1:0] stage1_index;

  assign stage1_index = conn_index(stage1_conn);

  // Stage 2: decide and commit
  logic        stage2_valid;
  logic [5:0]  stage2_conn;
  logic [61:0] stage2_pn;
  logic [54:0] stage2_high_plus;
  logic [54:0] stage2_high_minus;
  logic [31:0] stage2_time;
  logic [15:0] stage2_size;
  logic [23:0] stage2_buffer;
  logic [15:0] stage2_frame_offset;
  logic        stage2_eliciting;
  logic        stage2_in_range;
  logic [61:0] stage2_next_pn;
  logic [61:0] stage2_pn_plus_one;
  logic [CONNECTIONS-1:0] stage2_select;
  logic [5:0]  stage2_span;
  logic [5:0]  stage2_queued;
  logic        stage2_advanced;
  logic        stage2_pending;
  logic        stage2_forward;
  logic        stage2_clock;

  // Last commit, forwarded to a record of the same connection right behind it
  logic [61:0] last_next_pn;
  logic [5:0]  last_span;
  logic [5:0]  last_queued;

  logic        commit;
  logic        accept;
  logic        accept_new;
  logic [5:0]  span_delta;
  logic [61:0] pn_plus_one;

  clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (stage1_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage2_clock)
  );

  // Pending slots of every connection, read once for the record in stage 1
  logic [CONNECTIONS-1:0][31:0] pending_slots;
  logic [CONNECTIONS-1:0]       advancing;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      pending_slots[c] = held[c] & aux[c];
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_conn <= stage1_conn;
    stage2_pn <= stage1_pn;
    stage2_high_plus <= {stage1_low_plus[24] ? (stage1_pn[61:31] + 31'd1) : stage1_pn[61:31], stage1_low_plus[23:0]};
    stage2_high_minus <= {stage1_low_minus[24] ? (stage1_pn[61:31] - 31'd1) : stage1_pn[61:31], stage1_low_minus[23:0]};
    stage2_time <= stage1_time;
    stage2_size <= stage1_size;
    stage2_buffer <= stage1_buffer;
    stage2_frame_offset <= stage1_frame_offset;
    stage2_eliciting <= stage1_eliciting;
    stage2_in_range <= stage1_in_range;
    stage2_next_pn <= next_pn[stage1_index];
    stage2_pn_plus_one <= {stage1_low_next[31] ? (stage1_pn[61:31] + 31'd1) : stage1_pn[61:31], stage1_low_next[30:0]};
    stage2_select <= select_of(1'b1, stage1_conn);
    stage2_span <= span[stage1_index];
    stage2_queued <= queued[stage1_index];
    stage2_advanced <= advancing[stage1_index];
    stage2_pending <= pending_slots[stage1_index][stage1_pn[4:0]];
    stage2_forward <= stage2_valid & (stage2_conn == stage1_conn);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Commit registers: forwarded window, arming and refused pointers
  logic commit_clock;

  clock_gate u_commit_gate (
    .clk      (clk),
    .enable   (stage2_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(commit_clock)
  );

  // Effective window, with the previous commit forwarded. Both span copies were taken before the
  // base moved a slot at the edge that loaded stage 2, which stage2_advanced records, so every use
  // of the span takes that slot off. A record queued from the base moves from the span to the
  // queued count in one edge, so we forward the queued count along with the span. A span and a
  // count read at different edges would count that record twice.
  logic [61:0] window_next_pn;
  logic [5:0]  window_span;
  logic [5:0]  window_queued;

  assign window_next_pn = stage2_forward ? last_next_pn : stage2_next_pn;
  assign window_span = stage2_forward ? last_span : stage2_span;
  assign window_queued = stage2_forward ? last_queued : stage2_queued;

  // Distance to the next number, valid only within +-255. The decision is made for both window
  // sources (forwarded and read) and chosen after, so that the forward flag does not fan out ahead
  // of the compares and sums.
  typedef struct packed {
    logic       accept_new;
    logic       accept_behind;
    logic [5:0] span_delta;
    logic       crosses;
  } window_check_t;

  function automatic window_check_t window_check(input logic [6:0] pn_low, input logic pending,
                                                 input logic [6:0] next_low, input logic high_equal,
                                                 input logic high_above, input logic high_below,
                                                 input logic [5:0] span_count, input logic advanced,
                                                 input logic [5:0] queued_count);
    window_check_t     result;
    logic              near;
    logic signed [9:0] low_difference;
    logic signed [9:0] difference;
    logic [6:0]        used_after;
    logic              ahead_ok;
    logic              behind_ok;
    near = high_equal | high_above | high_below;
    low_difference = $signed({3'd0, pn_low}) - $signed({3'd0, next_low});
    difference = low_difference;
    if (high_above) begin
      difference = low_difference + 10'sd128;
    end
    if (high_below) begin
      difference = low_difference - 10'sd128;
    end
    used_after = {1'b0, difference[5:0]} + {6'd0, ~advanced} + {1'b0, span_count} + {1'b0, queued_count};
    ahead_ok = (difference >= 10'sd0) & (difference <= 10'sd31) & (used_after <= 7'd32);
    behind_ok = (difference < 10'sd0) & (difference >= -10'sd32) & ({4'd0, span_count} >= -difference) & pending;
    result.accept_new = near & ahead_ok;
    result.accept_behind = near & behind_ok;
    result.span_delta = result.accept_new ? (difference[5:0] + 6'd1) : 6'd0;
    result.crosses = result.accept_new
                   & ({1'b0, span_count} + {1'b0, queued_count} + {1'b0, result.span_delta} + {6'd0, ~advanced} >= 7'd25);
    return result;
  endfunction

  window_check_t check_read;
  window_check_t check_forward;
  window_check_t check;
  logic          conn_blocked;

  assign check_read = window_check(stage2_pn[6:0], stage2_pending, stage2_next_pn[6:0], stage2_pn[61:7] == stage2_next_pn[61:7],
                                   stage2_high_minus == stage2_next_pn[61:7], stage2_high_plus == stage2_next_pn[61:7],
                                   stage2_span, stage2_advanced, stage2_queued);
  assign check_forward = window_check(stage2_pn[6:0], stage2_pending, last_next_pn[6:0], stage2_pn[61:7] == last_next_pn[61:7],
                                      stage2_high_minus == last_next_pn[61:7], stage2_high_plus == last_next_pn[61:7],
                                      last_span, stage2_advanced, last_queued);
  assign check = stage2_forward ? check_forward : check_read;
  assign conn_blocked = ~stage2_in_range | (clearing & (clearing_conn == stage2_conn));
  assign accept_new = check.accept_new;
  assign accept = ~conn_blocked & (check.accept_new | check.accept_behind);
  assign commit = stage2_valid & accept;
  assign span_delta = check.span_delta;
  assign pn_plus_one = stage2_pn_plus_one;

  // Ring-full flag set in the commit edge
  logic crosses_full;

  assign crosses_full = check.crosses;

  always_ff @(posedge commit_clock) begin
    if (stage2_valid) begin
      last_next_pn <= accept_new ? pn_plus_one : window_next_pn;
      last_span <= window_span + span_delta - {5'd0, stage2_advanced};
      last_queued <= window_queued;
    end
  end

  // PTO arming and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
      inc_records_accepted <= 1'b0;
      inc_records_refused <= 1'b0;
    end else begin
      arm_valid <= commit & stage2_eliciting;
      inc_records_accepted <= commit;
      inc_records_refused <= stage2_valid & ~accept;
    end
  end

  always_ff @(posedge commit_clock) begin
    if (commit) begin
      arm_conn <= stage2_conn;
      arm_time <= stage2_time;
    end
  end

  // Bank write pool
  logic [POOL-1:0] pool_free;
  logic [POOL-1:0] pool_push;
  logic [2:0]      pool_count_next;
  logic [1:0]      pipe_count_next;

  always_comb begin
    pool_push = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (!pool_valid[i]) begin
        pool_push = '0;
        pool_push[i] = commit;
      end
    end
  end

  assign pool_free = pool_written;

  for (genvar i = 0; i < POOL; i++) begin : g_pool
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (pool_push[i] | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [5:0]             entry_conn;
    logic [4:0]             entry_slot;
    logic [RECORD_BITS-1:0] entry_word;
    logic                   entry_valid;

    always_ff @(posedge entry_clock) begin
      entry_conn <= stage2_conn;
      entry_slot <= stage2_pn[4:0];
      entry_word <= {7'd0, stage2_eliciting, stage2_frame_offset, stage2_buffer, stage2_size, stage2_time, stage2_pn[31:0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else if (pool_push[i]) begin
        entry_valid <= 1'b1;
      end else if (pool_free[i]) begin
        entry_valid <= 1'b0;
      end
    end

    assign pool_conn[i] = entry_conn;
    assign pool_slot[i] = entry_slot;
    assign pool_word[i] = entry_word;
    assign pool_valid[i] = entry_valid;
  end

  always_comb begin
    pool_count_next = '0;
    for (int i = 0; i < POOL; i++) begin
      if ((pool_valid[i] & ~pool_free[i]) | pool_push[i]) begin
        pool_count_next = pool_count_next + 3'd1;
      end
    end
  end

  // Refused pointer FIFO
  logic [23:0] refuse_entry [REFUSE];
  logic [1:0]  refuse_write;
  logic [1:0]  refuse_read;
  logic [2:0]  refuse_count;
  logic        refuse_push;
  logic [2:0]  refuse_count_next;

  assign refuse_push = stage2_valid & ~accept;
  assign refuse_count_next = refuse_count + {2'd0, refuse_push} - {2'd0, refuse_pop};
  assign refuse_valid = (refuse_count != 3'd0);
  assign refuse_buffer = refuse_entry[refuse_read];

  always_ff @(posedge commit_clock) begin
    if (refuse_push) begin
      refuse_entry[refuse_write] <= stage2_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_write <= '0;
      refuse_read <= '0;
      refuse_count <= '0;
    end else begin
      refuse_write <= refuse_write + {1'b0, refuse_push};
      refuse_read <= refuse_read + {1'b0, refuse_pop};
      refuse_count <= refuse_count_next;
    end
  end

  // Ready: every record in the pipe must find room in the pool and in the refuse FIFO
  assign pipe_count_next = {1'b0, port_valid} + {1'b0, stage1_valid};

  // The ready flop takes the reset pin itself, so no record transfers after the edge that first
  // samples it low, and a record transferred at that edge is dropped
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ({1'b0, pool_count_next} + {2'd0, pipe_count_next} + {3'd0, transfer} <= 4'd3)
                 & ({1'b0, refuse_count_next} + {2'd0, pipe_count_next} + {3'd0, transfer} <= 4'd3);
    end
  end

  // Clear sequence
  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_LOOKUP,
    CLEAR_READ,
    CLEAR_MARK,
    CLEAR_FINISH
  } clear_state_t;

  clear_state_t clear_state;
  logic [3:0]   clear_timer;
  logic [31:0]  clear_pending_mask;
  logic         clear_lookup_request;
  logic         clear_lookup_grant;
  logic [INDEX_BITS-1:0] clear_index;

  assign clear_index = conn_index(clearing_conn);
  assign clear_lookup_request = (clear_state == CLEAR_LOOKUP);
  assign clear_mark_request = (clear_state == CLEAR_MARK);
  assign clear_commit = clear_mark_request & clear_mark_grant;
  assign clearing = (clear_state != CLEAR_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_timer <= '0;
      clear_done <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      clear_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_valid) begin
            clear_state <= CLEAR_DRAIN;
            clear_timer <= 4'd10;
            clear_start <= 1'b1;
          end
        end
        CLEAR_DRAIN: begin
          clear_timer <= clear_timer - 4'd1;
          if (clear_timer == 4'd0) begin
            clear_state <= CLEAR_LOOKUP;
          end
        end
        CLEAR_LOOKUP: begin
          if (clear_lookup_grant) begin
            clear_state <= CLEAR_READ;
          end
        end
        CLEAR_READ: begin
          clear_state <= CLEAR_MARK;
        end
        CLEAR_MARK: begin
          if (clear_mark_grant) begin
            clear_state <= CLEAR_FINISH;
          end
        end
        default: begin
          if (walker_idle & ~clear_frames_pending & (queued[clear_index] == 6'd0)) begin
            clear_state <= CLEAR_IDLE;
            clear_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid & ~clearing) begin
      clearing_conn <= clear_conn;
    end
  end

  // Clear masks from the lookup: held records are released, pending numbers forgotten
  always_ff @(posedge clk) begin
    if (clear_state == CLEAR_READ) begin
      clear_mark_mask <= lookup_in_flight | (~lookup_in_flight & ~lookup_held & lookup_aux);
      clear_pending_mask <= ~lookup_in_flight & lookup_held & lookup_aux;
    end
  end

  // Lookup port arbitration: renumberer, ACK path, clear, detector, housekeeping
  logic       lookup_any;
  logic       ack_wins;
  logic [5:0] other_select;

  always_comb begin
    lookup_grant = '0;
    clear_lookup_grant = 1'b0;
    lookup_any = 1'b1;
    if (lookup_request[0]) begin
      lookup_grant[0] = 1'b1;
    end else if (lookup_request[1]) begin
      lookup_grant[1] = 1'b1;
    end else if (clear_lookup_request) begin
      clear_lookup_grant = 1'b1;
    end else if (lookup_request[2]) begin
      lookup_grant[2] = 1'b1;
    end else if (lookup_request[3]) begin
      lookup_grant[3] = 1'b1;
    end else begin
      lookup_any = 1'b0;
    end
  end

  // The ACK path's request settles late, so its row is selected from the head connection alone and
  // the grant only picks between that row and the row of the other requesters.
  assign ack_wins = lookup_request[1] & ~lookup_request[0];

  always_comb begin
    if (lookup_request[0]) begin
      other_select = lookup_conn[0];
    end else if (clear_lookup_request) begin
      other_select = clearing_conn;
    end else if (lookup_request[2]) begin
      other_select = lookup_conn[2];
    end else begin
      other_select = lookup_conn[3];
    end
  end

  logic [INDEX_BITS-1:0] ack_index;
  logic [INDEX_BITS-1:0] other_index;
  logic [232:0]          ack_row;
  logic [232:0]          other_row;
  logic [232:0]          lookup_row;

  assign ack_index = conn_index(lookup_conn[1]);
  assign other_index = conn_index(other_select);
  assign ack_row = {next_pn[ack_index], largest_valid[ack_index] ? largest[ack_index] : 62'd0, largest_valid[ack_index],
                    span[ack_index], queued[ack_index], in_flight[ack_index], held[ack_index], aux[ack_index]};
  assign other_row = {next_pn[other_index], largest_valid[other_index] ? largest[other_index] : 62'd0,
                      largest_valid[other_index], span[other_index], queued[other_index], in_flight[other_index],
                      held[other_index], aux[other_index]};
  assign lookup_row = ack_wins ? ack_row : other_row;

  logic lookup_clock;

  clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (lookup_any | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    {lookup_next_pn, lookup_largest, lookup_largest_valid, lookup_span, lookup_queued, lookup_in_flight, lookup_held,
     lookup_aux} <= lookup_row;
  end

  // Connection selects, decoded once for every update source
  function automatic logic [CONNECTIONS-1:0] select_of(input logic valid, input logic [5:0] value);
    logic [7:0]             low;
    logic [7:0]             high;
    logic [CONNECTIONS-1:0] result;
    for (int i = 0; i < 8; i++) begin
      low[i] = (value[2:0] == 3'(i));
      high[i] = valid & (value[5:3] == 3'(i));
    end
    for (int c = 0; c < CONNECTIONS; c++) begin
      result[c] = high[c / 8] & low[c % 8];
    end
    return result;
  endfunction

  logic [CONNECTIONS-1:0] commit_select;
  logic [CONNECTIONS-1:0] mark_select;
  logic [CONNECTIONS-1:0] free_select;
  logic [CONNECTIONS-1:0] number_select;
  logic [CONNECTIONS-1:0] discard_select;
  logic [CONNECTIONS-1:0] largest_select;
  logic [CONNECTIONS-1:0] clear_select;
  logic [CONNECTIONS-1:0] retire_select;

  // Slot updates are held off during reset, which then clears every slot through the release mask
  assign commit_select = stage2_select & {CONNECTIONS{commit & rst_n}};
  assign mark_select = select_of(mark_valid & rst_n, mark_conn);
  assign free_select = select_of(free_valid & rst_n, free_conn);
  assign number_select = select_of(number_valid & rst_n, number_conn);
  assign discard_select = select_of(discard_valid, discard_conn);
  assign largest_select = select_of(largest_update, largest_conn);
  assign clear_select = select_of(clear_commit, clearing_conn);
  assign retire_select = select_of(retire_checked, retire_conn);

  // Slot masks, formed once for the selected connection of each source
  logic [31:0] commit_row;
  logic [31:0] number_row;
  logic [31:0] mark_release_row;
  logic [31:0] release_row;
  logic [31:0] free_any_row;

  always_comb begin
    commit_row = '0;
    commit_row[stage2_pn[4:0]] = 1'b1;
    number_row = '0;
    number_row[number_next_pn[4:0] - 5'd1] = 1'b1;
  end

  assign free_any_row = free_mask | wait_mask;

  // The walker grants the clear's mark in the cycle of clear_commit, on the clearing connection, so
  // the pending slots of a clear travel with the mark select.
  assign mark_release_row = mark_mask | (clear_commit ? clear_pending_mask : '0);
  assign release_row = mark_release_row | {32{~rst_n}};

  always_comb begin
    if (rst_n & clear_commit) begin
      assert (mark_valid && (mark_conn == clearing_conn));
    end
  end

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_conn
    logic        commit_here;
    logic        mark_here;
    logic        free_here;
    logic        number_here;
    logic        discard_here;
    logic        largest_here;
    logic        clear_here;
    logic        retire_here;
    logic        advance;
    logic [1:0]  enqueued;
    logic [4:0]  base_slot;
    logic [31:0] occupied;
    logic [31:0] commit_mask;
    logic [31:0] mark_set;
    logic [31:0] mark_release;
    logic [31:0] free_release;
    logic [31:0] wait_set;
    logic [31:0] number_set;
    logic        window_enable;
    logic        next_pn_enable;
    logic        slot_enable;
    logic        window_clock;
    logic        next_pn_clock;
    logic        largest_clock;
    logic        slot_clock;
    logic [5:0]  span_next;
    logic [5:0]  queued_next;
    logic [61:0] next_pn_q;
    logic [5:0]  span_q;
    logic [5:0]  queued_q;
    logic [61:0] largest_q;
    logic        largest_valid_q;
    logic        retire_hint_q;
    logic [31:0] in_flight_q;
    logic [31:0] held_q;
    logic [31:0] aux_q;
    logic        full_q;

    assign next_pn[c] = next_pn_q;
    assign span[c] = span_q;
    assign queued[c] = queued_q;
    assign largest[c] = largest_q;
    assign largest_valid[c] = largest_valid_q;
    assign in_flight[c] = in_flight_q;
    assign held[c] = held_q;
    assign aux[c] = aux_q;
    assign rec_ring_full[c] = full_q;

    assign commit_here = commit_select[c];
    assign mark_here = mark_select[c];
    assign free_here = free_select[c];
    assign number_here = number_select[c];
    assign discard_here = discard_select[c];
    assign largest_here = largest_select[c];
    assign clear_here = clear_select[c];
    assign retire_here = retire_select[c];

    // Base advance over free slots, one a cycle
    assign occupied = in_flight_q | held_q | aux_q;
    assign base_slot = next_pn_q[4:0] - span_q[4:0];
    assign advance = (span_q != 6'd0) & ~occupied[base_slot];
    assign advancing[c] = advance;

    // A queued record leaves the span in the edge that queues it, so used does not change
    assign enqueued = free_here ? enqueue_count : 2'd0;
    assign span_next = span_q + (commit_here ? span_delta : 6'd0) + {5'd0, number_here} - {5'd0, advance}
                     - {4'd0, enqueued};
    assign queued_next = queued_q + {4'd0, enqueued} - {5'd0, number_here} - {5'd0, discard_here};

    assign window_enable = commit_here | number_here | discard_here | largest_here | advance | clear_here
                         | (enqueued != 2'd0) | retire_here | ~rst_n;

    clock_gate u_window_gate (
      .clk      (clk),
      .enable   (window_enable),
      .scan_en  (scan_en),
      .gated_clk(window_clock)
    );

    always_ff @(posedge window_clock) begin
      if (!rst_n | clear_here) begin
        span_q <= '0;
        largest_valid_q <= 1'b0;
        retire_hint_q <= 1'b0;
      end else begin
        span_q <= span_next;
        if (largest_here) begin
          largest_valid_q <= 1'b1;
        end
        // The base moves by an advance or by a record queued from it, and a commit may land there:
        // each can bring an ACK-only record to the base, so each calls for a look
        if (commit_here | advance | (enqueued != 2'd0)) begin
          retire_hint_q <= 1'b1;
        end else if (retire_here) begin
          retire_hint_q <= 1'b0;
        end
      end
    end

    // A clear leaves the queued count to fall as the renumberer drops the old descriptors
    always_ff @(posedge window_clock) begin
      if (!rst_n) begin
        queued_q <= '0;
      end else begin
        queued_q <= queued_next;
      end
    end

    // Next packet number
    assign next_pn_enable = number_here | (commit_here & accept_new) | clear_here | ~rst_n;

    clock_gate u_next_pn_gate (
      .clk      (clk),
      .enable   (next_pn_enable),
      .scan_en  (scan_en),
      .gated_clk(next_pn_clock)
    );

    always_ff @(posedge next_pn_clock) begin
      if (!rst_n | clear_here) begin
        next_pn_q <= '0;
      end else if (number_here) begin
        next_pn_q <= number_next_pn;
      end else begin
        next_pn_q <= pn_plus_one;
      end
    end

    // Largest acknowledged has no reset because the lookup reads it as zero while its valid flag is clear
    clock_gate u_largest_gate (
      .clk      (clk),
      .enable   (largest_here | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(largest_clock)
    );

    always_ff @(posedge largest_clock) begin
      largest_q <= largest_value;
    end

    // Slot status planes
    assign commit_mask = commit_here ? commit_row : '0;
    assign mark_set = mark_here ? mark_mask : '0;
    assign mark_release = (mark_here | ~rst_n) ? release_row : '0;
    assign free_release = free_here ? free_any_row : '0;
    assign wait_set = free_here ? wait_mask : '0;
    assign number_set = number_here ? number_row : '0;
    assign slot_enable = commit_here | mark_here | free_here | number_here | ~rst_n;

    clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_enable),
      .scan_en  (scan_en),
      .gated_clk(slot_clock)
    );

    // A freed slot holds no aux bit and the pending slots of a clear are never in flight. A free
    // therefore only touches the held plane, and the release mask also clears the in-flight plane.
    always_ff @(posedge slot_clock) begin
      for (int s = 0; s < 32; s++) begin
        in_flight_q[s] <= commit_mask[s] | (in_flight_q[s] & ~mark_release[s]);
        held_q[s] <= commit_mask[s] ? 1'b0 : ((held_q[s] & ~(free_release[s] | mark_release[s])) | mark_set[s] | number_set[s]);
        aux_q[s] <= commit_mask[s] ? stage2_eliciting : ((aux_q[s] & ~mark_release[s]) | number_set[s] | wait_set[s]);
      end
    end

    // Slot invariants: a record only lands on a free or pending slot, a mark only takes a slot in
    // flight or waiting, the walker only frees slots it was given, and a queued record lies inside
    // the span
    always_comb begin
      if (rst_n) begin
        assert ({1'b0, span_q} >= {6'd0, advance} + {5'd0, enqueued});
        if (commit_here) begin
          assert ((commit_mask & occupied & ~(held_q & aux_q & ~in_flight_q)) == 32'd0);
        end
        if (mark_here) begin
          assert ((mark_set & ~in_flight_q & ~(~held_q & aux_q)) == 32'd0);
        end
        if (free_here) begin
          assert ((free_release & ~(held_q & ~aux_q & ~in_flight_q)) == 32'd0);
        end
      end
    end

    // Ring full, registered every cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full_q <= 1'b0;
      end else begin
        full_q <= ({1'b0, span_q} + {1'b0, queued_q} >= 7'd24) | (commit_here & crosses_full);
      end
    end

    // A waiting lost record may sit behind the ACK-only record, so it retires that one too
    assign retire_candidate[c] = (full_q | lost_waiting[c]) & retire_hint_q;
  end

endmodule
