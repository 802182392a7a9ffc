// ACK range marking and the two-lane record walk.
// Each ACK beat reads its connection once, turns its gap and range pairs into offsets below the
// frame's largest acknowledged, and marks every in-flight slot it covers (and, at the last beat, every
// slot under the packet threshold) in one masked write four cycles after it leaves the buffer. Every
// mark, from the ACK path, the loss detector, the clear or the housekeeping engine, pushes a job that
// the walker reads up to two records a cycle, the largest first and then in ascending order,
// releasing pointers, queueing rebuild descriptors, summing bytes and freeing slots. A lost record
// enters the rebuild queue only from its connection's base, and the walker never waits for the
// queue: a record that cannot go is left waiting, and the housekeeping engine queues it later from
// the base, retiring an ACK-only record that holds the base.
module range_walker
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ACK beats
  input  logic                         arrive_valid,
  input  logic [5:0]                   arrive_conn,
  input  logic                         head_valid,
  input  logic [255:0]                 head_beat,
  input  logic [5:0]                   head_lookup_conn,
  output logic                         head_pop,

  // connection lookup, ACK path and housekeeping
  output logic                         ack_lookup_request,
  output logic [5:0]                   ack_lookup_conn,
  input  logic                         ack_lookup_grant,
  output logic                         house_lookup_request,
  output logic [5:0]                   house_lookup_conn,
  input  logic                         house_lookup_grant,
  input  logic [61:0]                  lookup_next_pn,
  input  logic [61:0]                  lookup_largest,
  input  logic                         lookup_largest_valid,
  input  logic [5:0]                   lookup_span,
  input  logic [5:0]                   lookup_queued,
  input  logic [31:0]                  lookup_in_flight,
  input  logic [31:0]                  lookup_held,
  input  logic [31:0]                  lookup_aux,

  // slot updates toward the intake
  output logic                         mark_valid,
  output logic [5:0]                   mark_conn,
  output logic [31:0]                  mark_mask,
  output logic                         free_valid,
  output logic [5:0]                   free_conn,
  output logic [31:0]                  free_mask,
  output logic [31:0]                  wait_mask,
  output logic [1:0]                   enqueue_count,
  output logic                         largest_update,
  output logic [5:0]                   largest_conn,
  output logic [61:0]                  largest_value,
  input  logic [CONNECTIONS-1:0]       retire_candidate,
  output logic                         retire_checked,
  output logic [CONNECTIONS-1:0]       lost_waiting,
  output logic [5:0]                   retire_conn,

  // pending bank writes, so that no lane reads a record before it is written
  input  logic [3:0]                   pool_valid,
  input  logic [3:0][5:0]              pool_conn,
  input  logic [3:0][4:0]              pool_slot,

  // clear
  input  logic                         clearing,
  input  logic [5:0]                   clearing_conn,
  input  logic                         clear_commit,
  input  logic                         clear_mark_request,
  input  logic [31:0]                  clear_mark_mask,
  output logic                         clear_mark_grant,
  output logic                         walker_idle,
  output logic                         clear_frames_pending,

  // loss detector marks, evaluations and PTO count reset
  input  logic                         detector_mark_request,
  input  logic                         detector_mark_evaluation,
  input  logic [5:0]                   detector_mark_conn,
  input  logic [31:0]                  detector_lost_mask,
  input  logic [31:0]                  detector_retire_mask,
  output logic                         detector_mark_grant,
  output logic                         evaluate_valid,
  output logic [5:0]                   evaluate_conn,
  output logic [31:0]                  evaluate_time,
  output logic [6:0]                   evaluate_largest,
  output logic                         acknowledged_valid,
  output logic [5:0]                   acknowledged_conn,
  output logic [CONNECTIONS-1:0]       evaluation_pending,

  // RTT samples
  output logic                         sample_valid,
  output logic [5:0]                   sample_conn,
  output logic [31:0]                  sample_latest,
  output logic [23:0]                  sample_ack_delay,
  input  logic                         sample_room,

  // record banks
  output logic [1:0]                   lane_valid,
  output logic [1:0][5:0]              lane_conn,
  output logic [1:0][4:0]              lane_slot,
  input  logic [1:0]                   lane_data_valid,
  input  record_fields_t [1:0]         lane_fields,

  // rebuild descriptors
  output logic [1:0]                   descriptor_valid,
  output descriptor_t [1:0]            descriptor,
  input  logic                         descriptor_room,
  input  logic [CONNECTIONS-1:0]       epoch,

  // pointer releases from refusals and dropped descriptors
  input  logic                         refuse_valid,
  input  logic [23:0]                  refuse_buffer,
  output logic                         refuse_pop,
  input  logic                         discard_request,
  input  logic [23:0]                  discard_buffer,
  output logic                         discard_grant,

  // release and report FIFOs
  output logic [1:0]                   push_valid,
  output logic [47:0]                  push_buffer,
  input  logic                         push_room,
  output logic                         report_valid,
  output logic [5:0]                   report_conn,
  output logic [23:0]                  report_acked,
  output logic [23:0]                  report_lost,
  input  logic                         report_room,

  // counters
  output logic                         inc_ack_frames,
  output logic                         inc_ack_frames_dropped,
  output logic [1:0]                   inc_packets_acked,
  output logic [1:0]                   inc_packets_lost
);

  // Connection number as an index of the per-connection arrays, out-of-range numbers on entry 0
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  function automatic logic [INDEX_BITS-1:0] conn_index(input logic [5:0] value);
    return ({26'd0, value} < CONNECTIONS) ? value[INDEX_BITS-1:0] : '0;
  endfunction

  // Saturating offset add: 64 stands for "outside any window"
  function automatic logic [6:0] offset_add(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 8'd64) ? 7'd64 : sum[6:0];
  endfunction

  function automatic logic [6:0] offset_clip(input logic [15:0] value);
    return (value >= 16'd64) ? 7'd64 : value[6:0];
  endfunction

  // Reorder a slot row by offset below a reference slot; the same map takes offsets back to slots
  function automatic logic [31:0] by_offset(input logic [31:0] row, input logic [4:0] reference);
    logic [31:0] mirrored;
    for (int i = 0; i < 32; i++) begin
      mirrored[i] = row[(32 - i) % 32];
    end
    return (mirrored << reference) | (mirrored >> (6'd32 - {1'b0, reference}));
  endfunction

  // Rotate a slot row so that bit i is the slot i places above the base, and back
  function automatic logic [31:0] to_age(input logic [31:0] row, input logic [4:0] base);
    return (row >> base) | (row << (6'd32 - {1'b0, base}));
  endfunction

  function automatic logic [31:0] to_slot(input logic [31:0] row, input logic [4:0] base);
    return (row << base) | (row >> (6'd32 - {1'b0, base}));
  endfunction

  function automatic logic [31:0] mirror(input logic [31:0] row);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = row[(32 - i) % 32];
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_up(input logic [31:0] row, input logic [4:0] amount);
    return (row << amount) | (row >> (6'd32 - {1'b0, amount}));
  endfunction

  // Wide differences in two halves, the upper half formed for both borrows, so that no borrow
  // runs across all 62 bits. distance_below gives (next - 1) - value, with next - 1 taken modulo
  // 2^62, as one sum.
  function automatic logic [62:0] difference(input logic [61:0] a, input logic [61:0] b);
    logic [31:0] low;
    logic [31:0] high_same;
    logic [31:0] high_borrow;
    low = {1'b0, a[30:0]} - {1'b0, b[30:0]};
    high_same = {1'b0, a[61:31]} - {1'b0, b[61:31]};
    high_borrow = {1'b0, a[61:31]} + {1'b1, ~b[61:31]};
    return {low[31] ? high_borrow : high_same, low[30:0]};
  endfunction

  function automatic logic [62:0] distance_below(input logic [61:0] next, input logic [61:0] value);
    logic [31:0] low;
    logic [31:0] high_carry;
    logic [31:0] high_borrow;
    low = {1'b0, next[30:0]} + {1'b0, ~value[30:0]};
    high_carry = {1'b0, next[61:31]} - {1'b0, value[61:31]};
    high_borrow = {1'b0, next[61:31]} + {1'b1, ~value[61:31]};
    return (next == 62'd0) ? {1'b0, ~value} : {low[31] ? high_carry : high_borrow, low[30:0]};
  endfunction

  // Bit i is set when any of bits 0 to i is set, in five doubling steps
  function automatic logic [31:0] or_up(input logic [31:0] row);
    logic [31:0] result;
    result = row;
    for (int step = 1; step < 32; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Places by age with nothing else occupied below them
  function automatic logic [31:0] clear_below(input logic [31:0] other);
    return ~(or_up(other) << 1);
  endfunction

  function automatic logic [31:0] lowest_one(input logic [31:0] row);
    return row & ~(or_up(row) << 1);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        result = result | 5'(i);
      end
    end
    return result;
  endfunction

  // Beat fields
  logic [5:0]  head_conn;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_pairs;
  logic [61:0] head_largest;
  logic [23:0] head_delay;
  logic [31:0] head_time;
  logic [63:0] head_gap;
  logic [63:0] head_range;

  assign {head_conn, head_first, head_last, head_pairs, head_largest, head_delay, head_time, head_gap, head_range} = head_beat;

  // Mark commit seen by beats in flight
  logic        mark_commit;
  logic [5:0]  mark_commit_conn;
  logic [31:0] mark_commit_mask;

  assign mark_commit = mark_valid;
  assign mark_commit_conn = mark_conn;
  assign mark_commit_mask = mark_mask;

  // Stage control
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage4_advance;
  logic stage3_advance;
  logic stage2_advance;
  logic stage1_advance;
  logic stage4_done;

  assign stage4_advance = ~stage4_valid | stage4_done;
  assign stage3_advance = ~stage3_valid | stage4_advance;
  assign stage2_advance = ~stage2_valid | stage3_advance;
  assign stage1_advance = ~stage1_valid | stage2_advance;

  // Entry: lookup request and saturated terms
  logic [7:0][6:0] entry_term;
  logic [3:0][6:0] entry_pair;

  // The lookup request must not wait for the stall chain, which starts at the stage 4 masks. It
  // is asked from a registered copy instead: at the ACK path's own priority while stage 1 could
  // move in the last cycle, else on the housekeeping port below every other requester. A lookup
  // granted in a cycle where stage 1 cannot take the beat is repeated.
  logic entry_held;
  logic ack_low_request;
  logic ack_granted;
  logic house_asking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= ~stage1_advance;
    end
  end

  assign ack_lookup_request = head_valid & ~entry_held;
  assign ack_low_request = head_valid & entry_held & ~house_asking;
  assign ack_lookup_conn = head_lookup_conn;
  assign ack_granted = (ack_lookup_request & ack_lookup_grant) | (ack_low_request & house_lookup_grant);
  assign head_pop = ack_granted & stage1_advance;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_term[2 * k] = offset_add(offset_clip(head_gap[16 * k +: 16]), 7'd2);
      entry_term[2 * k + 1] = offset_clip(head_range[16 * k +: 16]);
    end
    if (head_first) begin
      entry_term[0] = 7'd0;
    end
    for (int k = 0; k < 4; k++) begin
      entry_pair[k] = offset_add(entry_term[2 * k], entry_term[2 * k + 1]);
    end
  end

  // Stage 1 registers
  logic [5:0]      stage1_conn;
  logic            stage1_first;
  logic            stage1_last;
  logic [1:0]      stage1_pairs;
  logic [61:0]     stage1_largest;
  logic [23:0]     stage1_delay;
  logic [31:0]     stage1_time;
  logic [3:0][6:0] stage1_gap_term;
  logic [3:0][6:0] stage1_pair;
  logic [31:0]     stage1_correction;
  logic            stage1_clock;

  clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (head_pop | stage1_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    if (head_pop) begin
      stage1_conn <= head_lookup_conn;
      stage1_first <= head_first;
      stage1_last <= head_last;
      stage1_pairs <= head_pairs;
      stage1_largest <= head_largest;
      stage1_delay <= head_delay;
      stage1_time <= head_time;
      for (int k = 0; k < 4; k++) begin
        stage1_gap_term[k] <= entry_term[2 * k];
      end
      stage1_pair <= entry_pair;
      stage1_correction <= (mark_commit & (mark_commit_conn == head_lookup_conn)) ? mark_commit_mask : '0;
    end else if (mark_commit & (mark_commit_conn == stage1_conn)) begin
      stage1_correction <= stage1_correction | mark_commit_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_advance) begin
      stage1_valid <= head_pop;
    end
  end

  // Lookup result, held while stage 1 waits
  logic [61:0] stage1_next_pn;
  logic [61:0] stage1_old_largest;
  logic        stage1_old_valid;
  logic [31:0] stage1_in_flight;
  logic [31:0] stage1_eliciting;
  logic [31:0] stage1_occupied;
  logic [4:0]  stage1_base;
  logic        lookup_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_fresh <= 1'b0;
    end else begin
      lookup_fresh <= head_pop;
    end
  end

  logic [61:0] held_next_pn;
  logic [61:0] held_old_largest;
  logic        held_old_valid;
  logic [31:0] held_in_flight;
  logic [31:0] held_eliciting;
  logic [31:0] held_occupied;
  logic [4:0]  held_base;

  logic held_clock;

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (lookup_fresh | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_next_pn <= lookup_next_pn;
    held_old_largest <= lookup_largest;
    held_old_valid <= lookup_largest_valid;
    held_in_flight <= lookup_in_flight;
    held_eliciting <= lookup_aux;
    held_occupied <= lookup_in_flight | lookup_held | lookup_aux;
    held_base <= lookup_next_pn[4:0] - lookup_span[4:0];
  end

  assign stage1_next_pn = lookup_fresh ? lookup_next_pn : held_next_pn;
  assign stage1_old_largest = lookup_fresh ? lookup_largest : held_old_largest;
  assign stage1_old_valid = lookup_fresh ? lookup_largest_valid : held_old_valid;
  assign stage1_in_flight = lookup_fresh ? lookup_in_flight : held_in_flight;
  assign stage1_eliciting = lookup_fresh ? lookup_aux : held_eliciting;
  assign stage1_occupied = lookup_fresh ? (lookup_in_flight | lookup_held | lookup_aux) : held_occupied;
  assign stage1_base = lookup_fresh ? (lookup_next_pn[4:0] - lookup_span[4:0]) : held_base;

  // Frame context
  logic        frame_active;
  logic        frame_dropped;
  logic [5:0]  frame_conn;
  logic [61:0] frame_largest;
  logic [6:0]  frame_offset;
  logic [31:0] frame_time;
  logic [23:0] frame_delay;

  // Stage 1 work: drop check, frame largest and its distance below the newest number
  logic [62:0] top_minus_ack;
  logic [62:0] top_minus_reference;
  logic [62:0] old_minus_ack;
  logic        old_bigger;
  logic        conn_blocked;
  logic        stage1_drop;
  logic        stage1_orphan;
  logic [61:0] stage1_frame_largest;
  logic [62:0] stage1_top_distance;
  logic [6:0]  stage1_first_offset;
  logic [4:0]  stage1_sample_slot;
  logic        stage1_sample_window;

  // The three differences are taken from the lookup registers as they arrive and held with the row,
  // so that the choice between fresh and held values comes after the carry chains
  logic [62:0] held_top_minus_ack;
  logic [62:0] held_top_minus_reference;
  logic [62:0] held_old_minus_ack;
  logic [62:0] fresh_top_minus_ack;
  logic [62:0] fresh_top_minus_reference;
  logic [62:0] fresh_old_minus_ack;

  assign fresh_top_minus_ack = distance_below(lookup_next_pn, stage1_largest);
  assign fresh_top_minus_reference = distance_below(lookup_next_pn, stage1_first ? lookup_largest : frame_largest);
  assign fresh_old_minus_ack = difference(lookup_largest, stage1_largest);

  always_ff @(posedge held_clock) begin
    held_top_minus_ack <= fresh_top_minus_ack;
    held_top_minus_reference <= fresh_top_minus_reference;
    held_old_minus_ack <= fresh_old_minus_ack;
  end

  assign top_minus_ack = lookup_fresh ? fresh_top_minus_ack : held_top_minus_ack;
  assign top_minus_reference = lookup_fresh ? fresh_top_minus_reference : held_top_minus_reference;
  assign old_minus_ack = lookup_fresh ? fresh_old_minus_ack : held_old_minus_ack;
  assign old_bigger = stage1_old_valid & ~old_minus_ack[62] & (old_minus_ack[61:0] != 62'd0);
  assign conn_blocked = ({26'd0, stage1_conn} >= CONNECTIONS) | (clearing & (clearing_conn == stage1_conn));
  assign stage1_drop = stage1_first & (conn_blocked | (stage1_next_pn == 62'd0) | top_minus_ack[62]);
  assign stage1_orphan = ~stage1_first & (~frame_active | (frame_conn != stage1_conn));
  assign stage1_frame_largest = ~stage1_first ? frame_largest : (old_bigger ? stage1_old_largest : stage1_largest);
  assign stage1_top_distance = (stage1_first & ~old_bigger) ? top_minus_ack : top_minus_reference;
  assign stage1_first_offset = old_bigger ? ((old_minus_ack[61:6] != 56'd0) ? 7'd64 : {1'b0, old_minus_ack[5:0]}) : 7'd0;
  assign stage1_sample_slot = stage1_largest[4:0];
  assign stage1_sample_window = (top_minus_ack[62:5] == 58'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (stage1_valid & stage2_advance & stage1_first) begin
      frame_active <= ~stage1_last;
      frame_dropped <= stage1_drop;
    end else begin
      if (stage1_valid & stage2_advance & stage1_last) begin
        frame_active <= 1'b0;
      end
      // A clear of the frame's connection drops the rest of the frame, up to its last beat
      if (frame_active & clearing & (clearing_conn == frame_conn)) begin
        frame_dropped <= 1'b1;
      end
    end
  end

  // Counters at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_ack_frames <= 1'b0;
      inc_ack_frames_dropped <= 1'b0;
    end else begin
      inc_ack_frames <= stage1_valid & stage2_advance & stage1_first & ~stage1_drop;
      inc_ack_frames_dropped <= stage1_valid & stage2_advance & stage1_first & stage1_drop;
    end
  end

  // Stage 2 registers
  logic [5:0]      stage2_conn;
  logic            stage2_first;
  logic            stage2_last;
  logic            stage2_skip;
  logic [1:0]      stage2_pairs;
  logic [61:0]     stage2_frame_largest;
  logic [5:0]      stage2_top_distance;
  logic [6:0]      stage2_first_offset;
  logic [6:0]      stage2_term0;
  logic [6:0]      stage2_term4;
  logic [6:0]      stage2_pair0;
  logic [6:0]      stage2_pair2;
  logic [6:0]      stage2_quad_low;
  logic [6:0]      stage2_quad_high;
  logic [6:0]      stage2_prefix2;
  logic [6:0]      stage2_prefix6;
  logic [31:0]     stage2_in_flight;
  logic [31:0]     stage2_eliciting;
  logic [31:0]     stage2_occupied;
  logic [4:0]      stage2_base;
  logic [31:0]     stage2_correction;
  logic [4:0]      stage2_sample_slot;
  logic            stage2_sample_window;
  logic [31:0]     stage2_time;
  logic [23:0]     stage2_delay;
  logic            stage2_clock;

  clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (stage1_valid | stage2_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    if (stage2_advance) begin
      stage2_conn <= stage1_conn;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_skip <= stage1_drop | stage1_orphan | (~stage1_first & (frame_dropped | conn_blocked));
      stage2_pairs <= stage1_pairs;
      stage2_frame_largest <= stage1_frame_largest;
      stage2_top_distance <= (stage1_top_distance[62:5] != 58'd0) ? 6'd32 : {1'b0, stage1_top_distance[4:0]};
      stage2_first_offset <= stage1_first_offset;
      stage2_term0 <= stage1_gap_term[0];
      stage2_term4 <= stage1_gap_term[2];
      stage2_pair0 <= stage1_pair[0];
      stage2_pair2 <= stage1_pair[2];
      stage2_quad_low <= offset_add(stage1_pair[0], stage1_pair[1]);
      stage2_quad_high <= offset_add(stage1_pair[2], stage1_pair[3]);
      stage2_prefix2 <= offset_add(stage1_pair[0], stage1_gap_term[1]);
      stage2_prefix6 <= offset_add(stage1_pair[2], stage1_gap_term[3]);
      stage2_in_flight <= stage1_in_flight;
      stage2_eliciting <= stage1_eliciting;
      stage2_occupied <= to_age(stage1_occupied, stage1_base);
      stage2_base <= stage1_base;
      stage2_correction <= stage1_correction | ((mark_commit & (mark_commit_conn == stage1_conn)) ? mark_commit_mask : '0);
      stage2_sample_slot <= stage1_sample_slot;
      stage2_sample_window <= stage1_sample_window;
      stage2_time <= stage1_first ? stage1_time : frame_time;
      stage2_delay <= stage1_first ? stage1_delay : frame_delay;
    end else if (mark_commit & (mark_commit_conn == stage2_conn)) begin
      stage2_correction <= stage2_correction | mark_commit_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  // Frame context, taken with the first beat
  always_ff @(posedge stage2_clock) begin
    if (stage1_valid & stage2_advance & stage1_first) begin
      frame_conn <= stage1_conn;
      frame_largest <= stage1_frame_largest;
      frame_time <= stage1_time;
      frame_delay <= stage1_delay;
    end
  end

  // Stage 2 work: offsets of every pair below the frame largest, rows by offset
  logic [7:0][6:0] prefix;
  logic [7:0][6:0] offset;
  logic [6:0]      start_offset;
  logic [31:0]     window_by_offset;
  logic [31:0]     flight_by_offset;
  logic [31:0]     eliciting_by_offset;

  assign start_offset = stage2_first ? stage2_first_offset : frame_offset;

  always_comb begin
    prefix[0] = stage2_term0;
    prefix[1] = stage2_pair0;
    prefix[2] = stage2_prefix2;
    prefix[3] = stage2_quad_low;
    prefix[4] = offset_add(stage2_quad_low, stage2_term4);
    prefix[5] = offset_add(stage2_quad_low, stage2_pair2);
    prefix[6] = offset_add(stage2_quad_low, stage2_prefix6);
    prefix[7] = offset_add(stage2_quad_low, stage2_quad_high);
    for (int i = 0; i < 8; i++) begin
      offset[i] = offset_add(start_offset, prefix[i]);
    end
  end

  // Offsets from 32 - top distance upward alias to numbers above the frame largest
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      window_by_offset[o] = ({1'b0, 6'(o)} + {1'b0, stage2_top_distance} <= 7'd31);
    end
  end

  assign flight_by_offset = by_offset(stage2_in_flight & ~stage2_correction, stage2_frame_largest[4:0]) & window_by_offset;
  assign eliciting_by_offset = by_offset(stage2_eliciting, stage2_frame_largest[4:0]);

  // Largest acknowledged update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      largest_update <= 1'b0;
    end else begin
      largest_update <= stage2_valid & stage3_advance & stage2_first & ~stage2_skip;
    end
  end

  // Stage 3 registers
  logic [5:0]      stage3_conn;
  logic            stage3_first;
  logic            stage3_last;
  logic            stage3_skip;
  logic [1:0]      stage3_pairs;
  logic [4:0]      stage3_reference;
  logic [7:0][6:0] stage3_offset;
  logic [31:0]     stage3_flight;
  logic [31:0]     stage3_eliciting;
  logic [31:0]     stage3_correction;
  logic [31:0]     stage3_occupied;
  logic [4:0]      stage3_base;
  logic            stage3_sample_ok;
  logic [4:0]      stage3_sample_slot;
  logic [31:0]     stage3_time;
  logic [23:0]     stage3_delay;
  logic [6:0]      stage3_largest;
  logic            stage3_clock;

  clock_gate u_stage3_gate (
    .clk      (clk),
    .enable   (stage2_valid | stage3_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    if (stage3_advance) begin
      stage3_conn <= stage2_conn;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_skip <= stage2_skip;
      stage3_pairs <= stage2_pairs;
      stage3_reference <= stage2_frame_largest[4:0];
      stage3_offset <= offset;
      stage3_flight <= flight_by_offset;
      stage3_eliciting <= eliciting_by_offset;
      stage3_occupied <= stage2_occupied;
      stage3_base <= stage2_base;
      stage3_correction <= stage2_correction | ((mark_commit & (mark_commit_conn == stage2_conn)) ? mark_commit_mask : '0);
      stage3_sample_ok <= stage2_sample_window & stage2_in_flight[stage2_sample_slot] & ~stage2_correction[stage2_sample_slot];
      stage3_sample_slot <= stage2_sample_slot;
      stage3_time <= stage2_time;
      stage3_delay <= stage2_delay;
      stage3_largest <= stage2_frame_largest[6:0];
    end else if (mark_commit & (mark_commit_conn == stage3_conn)) begin
      stage3_correction <= stage3_correction | mark_commit_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (stage3_advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  // Offset reached by the beat, and the frame largest toward the intake
  always_ff @(posedge stage3_clock) begin
    if (stage2_valid & stage3_advance) begin
      frame_offset <= offset[{stage2_pairs, 1'b1}];
    end
    if (stage2_valid & stage3_advance & stage2_first) begin
      largest_conn <= stage2_conn;
      largest_value <= stage2_frame_largest;
    end
  end

  // Stage 3 work: masks by offset
  logic [31:0] acked_by_offset;
  logic [31:0] threshold_by_offset;
  logic [31:0] lost_by_offset;
  logic [31:0] retire_by_offset;

  always_comb begin
    acked_by_offset = '0;
    for (int k = 0; k < 4; k++) begin
      for (int o = 0; o < 32; o++) begin
        if ((2'(k) <= stage3_pairs) & (stage3_offset[2 * k] <= 7'(o)) & (7'(o) <= stage3_offset[2 * k + 1])) begin
          acked_by_offset[o] = 1'b1;
        end
      end
    end
    acked_by_offset = acked_by_offset & stage3_flight;
    threshold_by_offset = stage3_last ? (stage3_flight & ~acked_by_offset & 32'hFFFF_FFF8) : '0;
    lost_by_offset = threshold_by_offset & stage3_eliciting;
    retire_by_offset = threshold_by_offset & ~stage3_eliciting;
  end

  // Stage 4 registers
  logic [5:0]  stage4_conn;
  logic        stage4_first;
  logic        stage4_last;
  logic        stage4_skip;
  logic [31:0] stage4_acked;
  logic [31:0] stage4_lost;
  logic [31:0] stage4_retire;
  logic [31:0] stage4_correction;
  logic [31:0] stage4_occupied;
  logic [4:0]  stage4_base;
  logic [31:0] stage4_by_age;
  logic        stage4_any;
  logic        stage4_sample;
  logic [4:0]  stage4_sample_slot;
  logic        stage4_candidate;
  logic [31:0] stage4_time;
  logic [23:0] stage4_delay;
  logic [6:0]  stage4_largest;
  logic        stage4_clock;

  clock_gate u_stage4_gate (
    .clk      (clk),
    .enable   (stage3_valid | stage4_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    if (stage4_advance) begin
      stage4_conn <= stage3_conn;
      stage4_first <= stage3_first;
      stage4_last <= stage3_last;
      stage4_skip <= stage3_skip;
      stage4_acked <= by_offset(acked_by_offset, stage3_reference);
      stage4_lost <= by_offset(lost_by_offset, stage3_reference);
      stage4_retire <= by_offset(retire_by_offset, stage3_reference);
      stage4_occupied <= stage3_occupied;
      stage4_base <= stage3_base;
      stage4_by_age <= rotate_up(mirror(acked_by_offset | lost_by_offset | retire_by_offset), stage3_reference - stage3_base);
      stage4_correction <= stage3_correction | ((mark_commit & (mark_commit_conn == stage3_conn)) ? mark_commit_mask : '0);
      stage4_any <= ((by_offset(acked_by_offset | lost_by_offset | retire_by_offset, stage3_reference)
                      & ~stage3_correction & ~((mark_commit & (mark_commit_conn == stage3_conn)) ? mark_commit_mask : '0)) != 32'd0);
      stage4_sample <= stage3_first & stage3_sample_ok & ((acked_by_offset & stage3_eliciting) != 32'd0);
      stage4_sample_slot <= stage3_sample_slot;
      stage4_candidate <= stage3_last & ((stage3_flight & stage3_eliciting & ~acked_by_offset & 32'h0000_0006) != 32'd0);
      stage4_time <= stage3_time;
      stage4_delay <= stage3_delay;
      stage4_largest <= stage3_largest;
    end else if (mark_commit & (mark_commit_conn == stage4_conn)) begin
      stage4_correction <= stage4_correction | mark_commit_mask;
      stage4_any <= (((stage4_acked | stage4_lost | stage4_retire) & ~stage4_correction & ~mark_commit_mask) != 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (stage4_advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  // Stage 4 work: the masks, already by slot and by age, minus anything marked meanwhile
  logic [31:0] ack_slots;
  logic [31:0] lost_slots;
  logic [31:0] retire_slots;
  logic        ack_needed;
  logic        ack_request;
  logic        report_space;
  logic        report_hold;

  assign ack_slots = stage4_acked & ~stage4_correction;
  assign lost_slots = stage4_lost & ~stage4_correction;
  assign retire_slots = stage4_retire & ~stage4_correction;
  logic        stage4_clearing;
  logic [31:0] ack_slots_by_age;

  assign stage4_clearing = clearing & (clearing_conn == stage4_conn);
  // Whether any slot is left after the correction is kept as a register beside the masks
  assign ack_needed = stage4_valid & ~stage4_skip & ~stage4_clearing & (stage4_last | stage4_any);

  // Frames owing a time-threshold evaluation, per connection
  // A frame that leaves a record in flight just below its largest may still lose it at its end, with
  // its own time and RTT. A later frame of the same connection therefore marks nothing until the loss
  // detector has committed that evaluation, or it could acknowledge the record first or move the RTT.
  // Evaluations come back in frame order, so the hold ends when the connection has none outstanding.
  logic [CONNECTIONS-1:0] evaluation_owed;
  logic                   stage4_owed;

  assign stage4_owed = evaluation_owed[conn_index(stage4_conn)];

  // One gate serves every connection's counters. Its enable is the plain union of the events below,
  // taken ahead of the grants, so that no arbiter output reaches the gate.
  logic owed_clock;

  clock_gate u_owed_gate (
    .clk      (clk),
    .enable   (arrive_valid | (stage4_valid & stage4_last) | (detector_mark_request & detector_mark_evaluation)
               | clear_mark_request | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(owed_clock)
  );

  logic [CONNECTIONS-1:0] clearing_frames;

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_owed
    logic       frame_here;
    logic       evaluated_here;
    logic [3:0] outstanding;
    logic [3:0] outstanding_next;
    logic       frame_arrived;
    logic       frame_passed;
    logic [7:0] queued_frames;

    assign frame_here = ack_grant & stage4_last & (stage4_conn == 6'(c));
    assign evaluated_here = detector_mark_grant & detector_mark_evaluation & (detector_mark_conn == 6'(c));
    assign outstanding_next = outstanding + {3'd0, frame_here} - {3'd0, evaluated_here & (outstanding != 4'd0)};

    // Frames from their first beat on the port to their last beat leaving stage 4, up to the ACK
    // buffer's depth. With them, a deadline that a frame already replaced does not expire. The first
    // beat counts a cycle after its transfer, so it holds the deadline off directly in that cycle.
    assign frame_arrived = arrive_valid & (arrive_conn == 6'(c));
    assign evaluation_pending[c] = (outstanding != 4'd0) | (queued_frames != 8'd0) | frame_arrived;
    assign frame_passed = stage4_valid & stage4_last & stage4_done & (stage4_conn == 6'(c)) & (queued_frames != 8'd0);
    assign clearing_frames[c] = ((queued_frames != 8'd0) | frame_arrived) & (clearing_conn == 6'(c));

    always_ff @(posedge owed_clock) begin
      if (!rst_n) begin
        queued_frames <= '0;
      end else begin
        queued_frames <= queued_frames + {7'd0, frame_arrived} - {7'd0, frame_passed};
      end
    end

    always_ff @(posedge owed_clock) begin
      if (!rst_n | (clear_commit & (clearing_conn == 6'(c)))) begin
        outstanding <= '0;
        evaluation_owed[c] <= 1'b0;
      end else begin
        outstanding <= outstanding_next;
        if (frame_here & stage4_candidate) begin
          evaluation_owed[c] <= 1'b1;
        end else if (outstanding_next == 4'd0) begin
          evaluation_owed[c] <= 1'b0;
        end
      end
    end
  end

  // Frames of the clearing connection in the buffer or the stages
  // The drop test at a first beat sees only a clear still in progress, so the clear waits until
  // every frame of its connection that reached the port has left stage 4. The registered flag lags
  // by a cycle, and a first beat in the port register this cycle is added to it directly.
  logic clear_frames_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_frames_held <= 1'b0;
    end else begin
      clear_frames_held <= clearing & (|clearing_frames);
    end
  end

  assign clear_frames_pending = clear_frames_held | (clearing & arrive_valid & (arrive_conn == clearing_conn));

  // Evaluations owed by the loss detector, at most its FIFO of eight. The limit acts on the frame's
  // last beat before it takes a job place, so the walker never stops behind it and the detector's
  // marks, which empty the FIFO, always get through.
  logic [3:0] evaluations_open;
  logic       evaluations_full;

  assign evaluations_full = (evaluations_open == 4'd8);

  // A frame's last beat waits for a place to hold its report
  assign ack_request = ack_needed & ~stage4_owed & (~stage4_last | ~evaluations_full) & (~stage4_last | ~report_hold | report_space);
  assign ack_slots_by_age = stage4_by_age & ~to_age(stage4_correction, stage4_base);

  // The frame's first job starts its byte sums again, since a frame cut short by a clear never
  // reaches the job that would end them. A first beat that marks nothing hands this on to the
  // frame's next job.
  logic frame_start_owed;

  always_ff @(posedge stage4_clock) begin
    if (!rst_n) begin
      frame_start_owed <= 1'b0;
    end else if (ack_grant) begin
      frame_start_owed <= 1'b0;
    end else if (stage4_done & stage4_first) begin
      frame_start_owed <= 1'b1;
    end
  end

  // Job queue
  localparam int JOBS = 2;

  job_t       job_entry [JOBS];
  logic       job_read;
  logic       job_write;
  logic [1:0] job_count;
  logic       job_granted;
  logic       job_push;
  logic       job_pop;
  logic       job_direct;
  job_t       job_new;
  logic       job_room;

  assign job_room = (job_count < 2'(JOBS));

  // Mark arbiter: ACK path, clear, loss detector, housekeeping
  logic        house_mark_request;
  logic [5:0]  house_mark_conn;
  logic [31:0] house_lost_mask;
  logic [31:0] house_retire_mask;
  logic        house_requeue;
  logic [4:0]  house_base;
  logic [31:0] house_slots_by_age;
  logic [31:0] house_occupied_by_age;
  logic        house_mark_grant;
  logic        ack_grant;
  logic        detector_blocked;
  logic        house_blocked;

  logic        house_overtaken;

  assign detector_blocked = clearing & (clearing_conn == detector_mark_conn);
  assign house_blocked = (clearing & (clearing_conn == house_mark_conn)) | house_overtaken;

  always_comb begin
    ack_grant = 1'b0;
    clear_mark_grant = 1'b0;
    detector_mark_grant = 1'b0;
    house_mark_grant = 1'b0;
    job_new = '0;
    if (job_room) begin
      if (ack_request) begin
        ack_grant = 1'b1;
        job_new.conn = stage4_conn;
        job_new.ack_mask = ack_slots;
        job_new.lost_mask = lost_slots;
        job_new.retire_mask = retire_slots;
        job_new.from_ack = 1'b1;
        job_new.frame_start = stage4_first | frame_start_owed;
        job_new.frame_end = stage4_last;
        job_new.report = stage4_last & ~report_hold;
        job_new.sample = stage4_sample;
        job_new.largest_slot = stage4_sample_slot;
        job_new.largest_first = stage4_first & ack_slots[stage4_sample_slot];
        job_new.frame_time = stage4_time;
        job_new.ack_delay = stage4_delay;
        job_new.frame_largest = stage4_largest;
        job_new.base = stage4_base;
        job_new.slots_by_age = ack_slots_by_age;
        job_new.occupied_by_age = stage4_occupied;
        job_new.queue_direct = 1'b1;
      end else if (clear_mark_request) begin
        clear_mark_grant = 1'b1;
        job_new.conn = clearing_conn;
        job_new.retire_mask = clear_mark_mask;
        job_new.slots_by_age = clear_mark_mask;
        job_new.quiet = 1'b1;
      end else if (detector_mark_request) begin
        detector_mark_grant = 1'b1;
        job_new.conn = detector_mark_conn;
        job_new.lost_mask = detector_blocked ? '0 : detector_lost_mask;
        job_new.retire_mask = detector_blocked ? '0 : detector_retire_mask;
        job_new.slots_by_age = detector_blocked ? '0 : (detector_lost_mask | detector_retire_mask);
        job_new.frame_end = detector_mark_evaluation;
        job_new.report = 1'b1;
      end else if (house_mark_request) begin
        house_mark_grant = 1'b1;
        job_new.conn = house_mark_conn;
        job_new.lost_mask = house_blocked ? '0 : house_lost_mask;
        job_new.retire_mask = house_blocked ? '0 : house_retire_mask;
        job_new.requeue = house_requeue;
        job_new.base = house_base;
        job_new.slots_by_age = house_blocked ? '0 : house_slots_by_age;
        job_new.occupied_by_age = house_occupied_by_age;
        job_new.queue_direct = 1'b1;
      end
    end
  end

  assign stage4_done = stage4_valid & (stage4_skip | ~ack_needed | ack_grant);
  assign job_granted = ack_grant | clear_mark_grant | detector_mark_grant | house_mark_grant;
  assign mark_valid = job_granted;
  assign mark_conn = job_new.conn;
  assign mark_mask = job_new.ack_mask | job_new.lost_mask | job_new.retire_mask;

  // PTO count reset for a frame that acknowledges anything
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledged_valid <= 1'b0;
    end else begin
      acknowledged_valid <= ack_grant & (ack_slots != 32'd0);
    end
  end

  always_ff @(posedge stage4_clock) begin
    if (ack_grant) begin
      acknowledged_conn <= stage4_conn;
    end
  end

  for (genvar i = 0; i < JOBS; i++) begin : g_job
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((job_push & (job_write == 1'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    job_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= job_new;
    end

    assign job_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_read <= 1'b0;
      job_write <= 1'b0;
      job_count <= '0;
    end else begin
      job_read <= job_read ^ job_pop;
      job_write <= job_write ^ job_push;
      job_count <= job_count + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  // Walker: current job, read oldest first from its base so that a lost record can tell
  // whether everything below it has left the ring
  job_t        job;
  logic        job_active;
  logic        job_fresh;
  logic [31:0] remaining;
  logic        launch_ok;
  logic [31:0] lane_mask;
  logic [31:0] oldest_pick;
  logic [31:0] first_pick;
  logic [31:0] second_pick;
  logic        largest_now;
  logic        first_hazard;
  logic        second_hazard;
  logic        first_take;
  logic        second_take;
  logic        odd_first;
  logic [4:0]  first_age;
  logic [4:0]  second_age;
  logic [1:0]  lane_take;
  logic [1:0][4:0] lane_pick_age;
  logic [1:0][4:0] lane_pick_slot;
  logic [31:0] remaining_next;
  logic        job_finish;
  logic        job_clock;

  assign launch_ok = push_room & report_room & sample_room;
  assign lane_mask = job.base[0] ? 32'hAAAA_AAAA : 32'h5555_5555;

  // The largest's place by age, and the parity of that age, are loaded with the job, so that no
  // subtraction sits in front of the picks. The ages of the other bank parity are decoded from one
  // bit rather than held in 32 flops that synthesis would merge.
  logic [31:0] job_largest_by_age;
  logic        job_largest_odd;
  logic [31:0] job_largest_other;

  assign job_largest_other = job_largest_odd ? 32'h5555_5555 : 32'hAAAA_AAAA;

  // Slots of the job's connection still waiting in the write pool, by age
  logic [31:0] pool_slots;
  logic [31:0] pool_by_age;

  always_comb begin
    pool_slots = '0;
    for (int i = 0; i < 4; i++) begin
      if (pool_valid[i] & (pool_conn[i] == job.conn)) begin
        pool_slots[pool_slot[i]] = 1'b1;
      end
    end
  end

  assign pool_by_age = to_age(pool_slots, job.base);

  // Reads in age order: the oldest place left and the one just above it, which always lies in the
  // other bank parity. An ACK job reads its largest first, beside the oldest place when that lies in
  // the other parity. A second read waits for the first, so no lost record is read before an older one.
  always_comb begin
    oldest_pick = lowest_one(remaining);
    largest_now = job.largest_first & ((remaining & job_largest_by_age) != 32'd0);
    first_pick = largest_now ? job_largest_by_age : oldest_pick;
    second_pick = largest_now ? (oldest_pick & job_largest_other) : ((oldest_pick << 1) & remaining);
    first_hazard = ((first_pick & pool_by_age) != 32'd0);
    second_hazard = ((second_pick & pool_by_age) != 32'd0);
    first_take = job_active & launch_ok & (remaining != 32'd0) & ~first_hazard;
    second_take = first_take & (second_pick != 32'd0) & ~second_hazard & ~refuse_valid;
    remaining_next = remaining & ~(first_take ? first_pick : '0) & ~(second_take ? second_pick : '0);
  end

  // Lanes by bank parity, lane 0 on even slots
  assign odd_first = ((first_pick & ~lane_mask) != 32'd0);
  assign first_age = encode(first_pick);
  assign second_age = encode(second_pick);
  assign lane_take[0] = odd_first ? second_take : first_take;
  assign lane_take[1] = odd_first ? first_take : second_take;
  assign lane_pick_age[0] = odd_first ? second_age : first_age;
  assign lane_pick_age[1] = odd_first ? first_age : second_age;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_pick_slot[l] = lane_pick_age[l] + job.base;
    end
  end

  // The job ends when its last one or two places are taken. This is the same as remaining_next
  // being empty, without waiting for it.
  assign job_finish = job_active & launch_ok & ((remaining == 32'd0)
                    | (first_take & ((remaining & ~first_pick) == 32'd0))
                    | (second_take & ((remaining & ~first_pick & ~second_pick) == 32'd0)));

  // A job meeting an empty queue and a free walker goes straight to the walker
  assign job_direct = job_granted & (job_count == 2'd0) & (~job_active | job_finish);
  assign job_push = job_granted & ~job_direct;

  // Every lane reads a slot of its job
  always_comb begin
    if (rst_n & job_active) begin
      for (int l = 0; l < 2; l++) begin
        if (lane_take[l]) begin
          assert (job.ack_mask[lane_pick_slot[l]] | job.lost_mask[lane_pick_slot[l]] | job.retire_mask[lane_pick_slot[l]]);
        end
      end
    end
  end
  assign job_pop = (job_count != 2'd0) & (~job_active | job_finish);

  clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_pop | job_direct | job_active | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_fresh <= 1'b0;
      remaining <= '0;
    end else if (job_pop) begin
      job_active <= 1'b1;
      job_fresh <= 1'b1;
      remaining <= job_entry[job_read].slots_by_age;
    end else if (job_direct) begin
      job_active <= 1'b1;
      job_fresh <= 1'b1;
      remaining <= job_new.slots_by_age;
    end else if (job_finish) begin
      job_active <= 1'b0;
      job_fresh <= 1'b0;
      remaining <= '0;
    end else begin
      job_fresh <= job_fresh & (lane_take == 2'b00);
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge job_clock) begin
    if (job_pop) begin
      job <= job_entry[job_read];
      job_largest_by_age <= rotate_up(32'd1, job_entry[job_read].largest_slot - job_entry[job_read].base);
      job_largest_odd <= job_entry[job_read].largest_slot[0] ^ job_entry[job_read].base[0];
    end else if (job_direct) begin
      job <= job_new;
      // Only an ACK job reads its largest first, so the stage 4 fields serve every direct job
      job_largest_by_age <= rotate_up(32'd1, stage4_sample_slot - stage4_base);
      job_largest_odd <= stage4_sample_slot[0] ^ stage4_base[0];
    end
  end

  // Places of the job with nothing else occupied below them, one cycle behind the job
  logic [31:0] job_clear_below;

  always_ff @(posedge job_clock) begin
    job_clear_below <= job.queue_direct ? clear_below(job.occupied_by_age & ~job.slots_by_age) : '0;
  end

  // Lane requests and their tags, registered
  typedef struct packed {
    logic [1:0]  lane;
    logic [1:0]  acked;
    logic [1:0]  lost;
    logic [1:0][4:0] slot;
    logic [1:0][4:0] age;
    logic [1:0]  at_base;
    logic        odd_first;
    logic        start;
    logic        last;
    logic [5:0]  conn;
    logic        quiet;
    logic        requeue;
    logic        from_ack;
    logic        frame_start;
    logic        frame_end;
    logic        report;
    logic        sample;
    logic [4:0]  largest_slot;
    logic [31:0] frame_time;
    logic [23:0] ack_delay;
    logic [6:0]  frame_largest;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_first;
  // The read order fields end at the first stage after launch
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t tag_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic tag_issue_valid;
  logic tag_first_valid;
  logic tag_second_valid;
  tag_t tag_new;
  logic tag_new_valid;
  logic tag_clock;

  always_comb begin
    tag_new = '0;
    tag_new.lane = lane_take;
    tag_new.slot = lane_pick_slot;
    tag_new.age = lane_pick_age;
    tag_new.odd_first = odd_first;
    tag_new.start = job_fresh;
    for (int l = 0; l < 2; l++) begin
      tag_new.acked[l] = job.ack_mask[lane_pick_slot[l]];
      tag_new.lost[l] = job.lost_mask[lane_pick_slot[l]];
    end
    tag_new.last = job_finish;
    tag_new.conn = job.conn;
    tag_new.quiet = job.quiet;
    tag_new.requeue = job.requeue;
    tag_new.from_ack = job.from_ack;
    tag_new.frame_start = job_fresh & job.frame_start;
    tag_new.frame_end = job.frame_end;
    tag_new.report = job.report;
    tag_new.sample = job.sample;
    tag_new.largest_slot = job.largest_slot;
    tag_new.frame_time = job.frame_time;
    tag_new.ack_delay = job.ack_delay;
    tag_new.frame_largest = job.frame_largest;
  end

  assign tag_new_valid = (lane_take != 2'b00) | job_finish;

  clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (tag_new_valid | tag_issue_valid | tag_first_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_issue <= tag_new;
    tag_first <= tag_issue;
    tag_first.at_base[0] <= job_clear_below[tag_issue.age[0]];
    tag_first.at_base[1] <= job_clear_below[tag_issue.age[1]];
    tag_second <= tag_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_issue_valid <= 1'b0;
      tag_first_valid <= 1'b0;
      tag_second_valid <= 1'b0;
    end else begin
      tag_issue_valid <= tag_new_valid;
      tag_first_valid <= tag_issue_valid;
      tag_second_valid <= tag_first_valid;
    end
  end

  assign lane_valid = tag_issue_valid ? tag_issue.lane : 2'b00;
  assign lane_conn[0] = tag_issue.conn;
  assign lane_conn[1] = tag_issue.conn;
  assign lane_slot = tag_issue.slot;

  assign walker_idle = (job_count == 2'd0) & ~job_active & ~tag_issue_valid & ~tag_first_valid & ~tag_second_valid & ~free_valid;

  // Data stage: records back from the banks
  logic [1:0]  data_lane;
  logic [1:0]  release_lane;
  logic [1:0]  queue_lane;
  logic [1:0]  wait_lane;
  logic [1:0]  acked_count_lane;
  logic [1:0]  lost_count_lane;
  logic [23:0] acked_bytes;
  logic [23:0] lost_bytes;
  logic        data_clearing;
  logic        data_epoch;

  assign data_lane = tag_second_valid ? (tag_second.lane & lane_data_valid) : 2'b00;
  assign data_clearing = clearing & (clearing_conn == tag_second.conn);
  assign data_epoch = epoch[conn_index(tag_second.conn)];

  // Sums, evaluation and sample registers move only with a record back from the banks
  logic data_clock;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (tag_second_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  // A lost record enters the rebuild queue only from its connection's base, that is when every
  // older place has left the ring; once one waits, every later one of the job waits too.
  // From a clear on, the connection's records are released quietly for the clear's sweep.
  logic        chain_broken;
  logic        chain_broken_next;

  always_comb begin
    logic l;
    release_lane = '0;
    queue_lane = '0;
    wait_lane = '0;
    acked_count_lane = '0;
    lost_count_lane = '0;
    acked_bytes = '0;
    lost_bytes = '0;
    chain_broken_next = ~tag_second.start & chain_broken;
    for (int k = 0; k < 2; k++) begin
      l = (k == 0) ? tag_second.odd_first : ~tag_second.odd_first;
      if (data_lane[l]) begin
        if (data_clearing) begin
          release_lane[l] = 1'b1;
        end else if (tag_second.lost[l] & ~tag_second.quiet) begin
          lost_count_lane[l] = ~tag_second.requeue;
          if (!tag_second.requeue) begin
            lost_bytes = lost_bytes + {8'd0, lane_fields[l].size};
          end
          if (tag_second.at_base[l] & ~chain_broken_next & descriptor_room) begin
            queue_lane[l] = 1'b1;
          end else begin
            wait_lane[l] = 1'b1;
            chain_broken_next = 1'b1;
          end
        end else begin
          release_lane[l] = 1'b1;
          if (tag_second.acked[l] & ~tag_second.quiet) begin
            acked_count_lane[l] = 1'b1;
            if (lane_fields[l].eliciting) begin
              acked_bytes = acked_bytes + {8'd0, lane_fields[l].size};
            end
          end
        end
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      chain_broken <= 1'b0;
    end else if (tag_second_valid) begin
      chain_broken <= chain_broken_next;
    end
  end

  // Slot frees and waits
  logic [31:0] data_free_mask;
  logic [31:0] data_wait_mask;
  logic        data_free_valid;
  logic        free_wait;
  logic        free_clock;

  always_comb begin
    data_free_mask = '0;
    data_wait_mask = '0;
    for (int l = 0; l < 2; l++) begin
      if (data_lane[l]) begin
        if (wait_lane[l]) begin
          data_wait_mask[tag_second.slot[l]] = 1'b1;
        end else begin
          data_free_mask[tag_second.slot[l]] = 1'b1;
        end
      end
    end
  end

  assign data_free_valid = (data_lane != 2'b00);

  // Frees, waits and queued counts are registered on their way to the intake's per-connection
  // registers across the die. Everything in the walker that must agree with the slot status (the
  // waiting flags, the housekeeping stall and the idle flag for a clear) uses the registered copy.
  clock_gate u_free_gate (
    .clk      (clk),
    .enable   (data_free_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(free_clock)
  );

  always_ff @(posedge free_clock) begin
    free_conn <= tag_second.conn;
    free_mask <= data_free_mask;
    wait_mask <= data_wait_mask;
    enqueue_count <= {1'b0, queue_lane[0]} + {1'b0, queue_lane[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_wait <= 1'b0;
    end else begin
      free_valid <= data_free_valid;
      free_wait <= data_free_valid & (wait_lane != 2'b00);
    end
  end

  // Rebuild descriptors, the older first when both lanes queue
  logic descriptor_swap;

  assign descriptor_swap = tag_second.odd_first & (queue_lane == 2'b11);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      descriptor_valid[l] = queue_lane[l];
      descriptor[l].epoch = data_epoch;
      descriptor[l].conn = tag_second.conn;
      descriptor[l].buffer = lane_fields[1'(l) ^ descriptor_swap].buffer;
      descriptor[l].frame_offset = lane_fields[1'(l) ^ descriptor_swap].frame_offset;
      descriptor[l].size = lane_fields[1'(l) ^ descriptor_swap].size;
    end
  end

  // Pointer releases: walker lanes in read order, then a refusal, then a dropped descriptor
  logic [47:0] release_pack;
  logic [1:0]  release_valid;

  // Each source takes lane 0 if it is still empty, else lane 1. The lanes are written with fixed
  // selects, because Yosys reads a part-select indexed by a count kept in this block as lane 0 only.
  always_comb begin
    logic l;
    release_pack = '0;
    release_valid = '0;
    refuse_pop = 1'b0;
    discard_grant = 1'b0;
    for (int k = 0; k < 2; k++) begin
      l = (k == 0) ? tag_second.odd_first : ~tag_second.odd_first;
      if (release_lane[l] & release_valid[0]) begin
        release_pack[47:24] = lane_fields[l].buffer;
        release_valid[1] = 1'b1;
      end else if (release_lane[l]) begin
        release_pack[23:0] = lane_fields[l].buffer;
        release_valid[0] = 1'b1;
      end
    end
    if (refuse_valid & push_room & ~release_valid[1]) begin
      if (release_valid[0]) begin
        release_pack[47:24] = refuse_buffer;
        release_valid[1] = 1'b1;
      end else begin
        release_pack[23:0] = refuse_buffer;
        release_valid[0] = 1'b1;
      end
      refuse_pop = 1'b1;
    end
    if (discard_request & push_room & ~release_valid[1]) begin
      if (release_valid[0]) begin
        release_pack[47:24] = discard_buffer;
        release_valid[1] = 1'b1;
      end else begin
        release_pack[23:0] = discard_buffer;
        release_valid[0] = 1'b1;
      end
      discard_grant = 1'b1;
    end
  end

  assign push_valid = release_valid;
  assign push_buffer = release_pack;

  // Byte sums per frame and per detector job
  logic [23:0] frame_acked;
  logic [23:0] frame_lost;
  logic [23:0] job_lost;
  logic [23:0] frame_acked_total;
  logic [23:0] frame_lost_total;
  logic [23:0] job_lost_total;
  logic        data_last;

  assign data_last = tag_second_valid & tag_second.last;
  assign frame_acked_total = (tag_second.frame_start ? 24'd0 : frame_acked) + acked_bytes;
  assign frame_lost_total = (tag_second.frame_start ? 24'd0 : frame_lost) + lost_bytes;
  assign job_lost_total = job_lost + lost_bytes;

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      frame_acked <= '0;
      frame_lost <= '0;
      job_lost <= '0;
    end else if (tag_second_valid) begin
      if (tag_second.from_ack) begin
        if (data_last & tag_second.frame_end) begin
          frame_acked <= '0;
          frame_lost <= '0;
        end else begin
          frame_acked <= frame_acked_total;
          frame_lost <= frame_lost_total;
        end
      end else begin
        job_lost <= data_last ? '0 : job_lost_total;
      end
    end
  end

  // Frame reports waiting for their evaluation
  // A frame that leaves an ack-eliciting record in flight just below its largest may still lose it
  // to the time threshold, so its report waits for the loss detector's evaluation and goes out as
  // one report with those losses. Evaluations come back in frame order. A frame is reported at once
  // only when no earlier frame holds a place, which keeps the reports of a connection in order.
  localparam int HELD = 4;

  logic                  frame_close;
  logic                  evaluation_close;
  logic                  report_fast;
  logic                  held_push;
  logic                  held_pop;
  logic                  fast_pop;
  logic [3:0]            reserved;
  logic [3:0]            held_count;
  logic [1:0]            held_read;
  logic [1:0]            held_write;
  logic [4:0]            fast_count;
  logic [HELD-1:0][23:0] held_acked;
  logic [HELD-1:0][23:0] held_lost;

  assign frame_close = data_last & tag_second.from_ack & tag_second.frame_end;
  assign evaluation_close = data_last & ~tag_second.from_ack & tag_second.frame_end;
  assign report_hold = stage4_candidate | (reserved != 4'd0);
  assign report_space = (reserved != 4'(HELD));
  assign report_fast = tag_second.report;
  assign held_push = frame_close & ~data_clearing & ~report_fast;
  assign fast_pop = evaluation_close & (fast_count != 5'd0);
  assign held_pop = evaluation_close & (fast_count == 5'd0);

  // A frame closed during a clear asks for no evaluation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluations_open <= '0;
    end else begin
      evaluations_open <= evaluations_open + {3'd0, ack_grant & stage4_last}
                        - {3'd0, detector_mark_grant & detector_mark_evaluation}
                        - {3'd0, frame_close & data_clearing};
    end
  end

  for (genvar i = 0; i < HELD; i++) begin : g_held
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((held_push & (held_write == 2'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [23:0] entry_acked;
    logic [23:0] entry_lost;

    always_ff @(posedge entry_clock) begin
      entry_acked <= frame_acked_total;
      entry_lost <= frame_lost_total;
    end

    assign held_acked[i] = entry_acked;
    assign held_lost[i] = entry_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      held_count <= '0;
      held_read <= '0;
      held_write <= '0;
      fast_count <= '0;
    end else begin
      reserved <= reserved + {3'd0, ack_grant & stage4_last & report_hold} - {3'd0, frame_close & data_clearing & ~report_fast}
                - {3'd0, held_pop};
      held_count <= held_count + {3'd0, held_push} - {3'd0, held_pop};
      held_read <= held_read + {1'b0, held_pop};
      held_write <= held_write + {1'b0, held_push};
      fast_count <= fast_count + {4'd0, frame_close & ~data_clearing & report_fast} - {4'd0, fast_pop};
    end
  end

  always_comb begin
    if (rst_n & evaluation_close) begin
      assert ((fast_count != 5'd0) | (held_count != 4'd0));
    end
    if (rst_n & frame_close & report_fast) begin
      assert (held_count == 4'd0);
    end
  end

  // Byte report, evaluation request and RTT sample
  logic [23:0] report_next_acked;
  logic [23:0] report_next_lost;
  logic        report_next_valid;
  logic        report_clock;

  always_comb begin
    report_next_acked = '0;
    report_next_lost = '0;
    if (frame_close & report_fast) begin
      report_next_acked = frame_acked_total;
      report_next_lost = frame_lost_total;
    end else if (held_pop) begin
      report_next_acked = held_acked[held_read];
      report_next_lost = held_lost[held_read] + job_lost_total;
    end else if (data_last & ~tag_second.from_ack & tag_second.report) begin
      report_next_lost = job_lost_total;
    end
    report_next_valid = ((report_next_acked != 24'd0) | (report_next_lost != 24'd0)) & ~data_clearing;
  end

  // The report is registered before the report FIFO, whose room and clock gate follow its valid.
  // Its room keeps six places, which still covers the one more report in flight.
  clock_gate u_report_gate (
    .clk      (clk),
    .enable   (report_next_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_conn <= tag_second.conn;
    report_acked <= report_next_acked;
    report_lost <= report_next_lost;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      evaluate_valid <= data_last & tag_second.from_ack & tag_second.frame_end & ~data_clearing;
      sample_valid <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        if (data_lane[l] & tag_second.sample & ~data_clearing & (tag_second.slot[l] == tag_second.largest_slot)) begin
          sample_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge data_clock) begin
    if (data_last) begin
      evaluate_conn <= tag_second.conn;
      evaluate_time <= tag_second.frame_time;
      evaluate_largest <= tag_second.frame_largest;
    end
    if (tag_second_valid & tag_second.sample) begin
      sample_conn <= tag_second.conn;
      sample_ack_delay <= tag_second.ack_delay;
      sample_latest <= tag_second.frame_time - ((tag_second.slot[1] == tag_second.largest_slot) & data_lane[1]
                       ? lane_fields[1].send_time : lane_fields[0].send_time);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_packets_acked <= '0;
      inc_packets_lost <= '0;
    end else begin
      inc_packets_acked <= {1'b0, acked_count_lane[0]} + {1'b0, acked_count_lane[1]};
      inc_packets_lost <= {1'b0, lost_count_lane[0]} + {1'b0, lost_count_lane[1]};
    end
  end

  // Waiting descriptors, per connection
  logic [CONNECTIONS-1:0] waiting;
  logic [CONNECTIONS-1:0] stalled;

  assign lost_waiting = waiting;

  // Housekeeping: requeue waiting records from the base, retire an ACK-only record at the base of a
  // full window or of a connection with waiting records
  typedef enum logic [2:0] {
    HOUSE_IDLE,
    HOUSE_LOOKUP,
    HOUSE_ROW,
    HOUSE_READ,
    HOUSE_MARK
  } house_state_t;

  house_state_t house_state;
  logic [5:0]   house_conn;
  logic [CONNECTIONS-1:0] house_candidate;
  logic [CONNECTIONS-1:0] house_pick;
  logic [5:0]   house_index;
  logic [4:0]   base_slot;
  logic [31:0]  waiting_row;
  logic [31:0]  occupied_by_age;
  logic [31:0]  run_by_age;
  logic [31:0]  first_by_age;
  logic [31:0]  first_slot;
  logic         first_retire;
  logic [6:0]   settled_used;
  logic         settled_full;
  logic         house_requeue_now;
  logic         house_retire_now;

  assign house_candidate = (waiting & ~stalled & {CONNECTIONS{descriptor_room}}) | retire_candidate;

  always_comb begin
    house_pick = house_candidate & (~house_candidate + 1'b1);
    house_index = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (house_pick[c]) begin
        house_index = 6'(c);
      end
    end
  end

  // The looked-up row is registered and turned by age first, because the decision below is too
  // deep to follow the shared lookup in one cycle. A wait or a free that the walker writes at the
  // grant edge or in that extra cycle is not in the row, so it is carried beside it.
  logic [4:0]  row_base;
  logic [31:0] row_waiting;
  logic [31:0] row_retire;
  logic [31:0] row_occupied_by_age;
  logic [31:0] row_run_by_age;
  logic [31:0] row_first_by_age;
  logic [5:0]  row_span;
  logic [5:0]  row_queued;
  logic [31:0] lookup_occupied_by_age;
  logic [31:0] lookup_waiting_by_age;
  logic        row_freed;
  logic        row_waited;
  logic [4:0]  lookup_base;
  logic [31:0] lookup_waiting;

  assign lookup_base = lookup_next_pn[4:0] - lookup_span[4:0];
  assign lookup_waiting = ~lookup_in_flight & ~lookup_held & lookup_aux;
  assign lookup_occupied_by_age = to_age(lookup_in_flight | lookup_held | lookup_aux, lookup_base);
  assign lookup_waiting_by_age = to_age(lookup_waiting, lookup_base);

  logic row_clock;
  logic grant_waited;
  logic grant_freed;

  clock_gate u_row_gate (
    .clk      (clk),
    .enable   ((house_state == HOUSE_LOOKUP) | (house_state == HOUSE_ROW) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (house_state == HOUSE_LOOKUP) begin
      grant_waited <= free_wait & (free_conn == house_conn);
      grant_freed <= free_valid;
    end
  end

  always_ff @(posedge row_clock) begin
    if (house_state == HOUSE_ROW) begin
      row_base <= lookup_base;
      row_waiting <= lookup_waiting;
      row_retire <= lookup_in_flight & ~lookup_aux;
      row_occupied_by_age <= lookup_occupied_by_age;
      row_run_by_age <= lookup_waiting_by_age & clear_below(lookup_occupied_by_age & ~lookup_waiting_by_age);
      row_first_by_age <= lowest_one(lookup_occupied_by_age);
      row_span <= lookup_span;
      row_queued <= lookup_queued;
      row_freed <= grant_freed | free_valid;
      row_waited <= grant_waited | (free_wait & (free_conn == house_conn));
    end
  end

  // Oldest place first: a run of waiting records, or an ACK-only record in flight
  assign base_slot = row_base;
  assign waiting_row = row_waiting;
  assign occupied_by_age = row_occupied_by_age;
  assign run_by_age = row_run_by_age;
  assign first_by_age = row_first_by_age;
  assign first_slot = to_slot(first_by_age, base_slot);
  // The retire test counts the window from the oldest occupied slot. The registered span and ring
  // full flag lag while the base walks over freed or skipped slots, one a cycle, and retired records
  // that were still needed.
  assign settled_used = {1'b0, row_span} - {2'b0, encode(first_by_age)} + {1'b0, row_queued};
  assign settled_full = (settled_used >= 7'd24);
  assign first_retire = ((first_slot & row_retire) != 32'd0) & (settled_full | waiting[conn_index(house_conn)]);
  assign house_requeue_now = (run_by_age != 32'd0) & descriptor_room;
  assign house_retire_now = ~house_requeue_now & first_retire;

  assign house_asking = (house_state == HOUSE_LOOKUP);
  assign house_lookup_request = house_asking | ack_low_request;
  assign house_lookup_conn = house_asking ? house_conn : head_lookup_conn;
  assign house_mark_request = (house_state == HOUSE_MARK);
  assign house_mark_conn = house_conn;

  // The intake clears the connection's retire hint at every edge of the lookup up to its grant. A
  // record or base move from the grant edge on is not in the row, so it sets the hint again and
  // the connection is visited once more, even when another connection is picked next.
  assign retire_checked = house_asking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      house_state <= HOUSE_IDLE;
    end else begin
      case (house_state)
        HOUSE_IDLE: begin
          if (house_candidate != '0) begin
            house_state <= HOUSE_LOOKUP;
          end
        end
        HOUSE_LOOKUP: begin
          if (house_lookup_grant) begin
            house_state <= HOUSE_ROW;
          end
        end
        HOUSE_ROW: begin
          house_state <= HOUSE_READ;
        end
        HOUSE_READ: begin
          if (house_requeue_now | house_retire_now) begin
            house_state <= HOUSE_MARK;
          end else begin
            house_state <= HOUSE_IDLE;
          end
        end
        default: begin
          if (house_mark_grant) begin
            house_state <= HOUSE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (house_state == HOUSE_IDLE) begin
      house_conn <= house_index;
      retire_conn <= house_index;
    end
  end

  // Marks of the connection from the grant edge of the lookup on are not in the row either. When
  // one takes a slot of the decided mark (say an ACK of the ACK-only record about to be retired), we
  // drop the whole mark so that no slot is marked twice. The connection comes up again if it still
  // needs the retire.
  logic [31:0] house_marked;
  logic        marked_clock;

  clock_gate u_marked_gate (
    .clk      (clk),
    .enable   ((house_state != HOUSE_IDLE) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(marked_clock)
  );

  always_ff @(posedge marked_clock) begin
    if (house_state == HOUSE_LOOKUP) begin
      house_marked <= (mark_commit & (mark_commit_conn == house_conn)) ? mark_commit_mask : '0;
    end else if (mark_commit & (mark_commit_conn == house_conn)) begin
      house_marked <= house_marked | mark_commit_mask;
    end
  end

  assign house_overtaken = (((house_lost_mask | house_retire_mask) & house_marked) != 32'd0);

  logic house_clock;

  clock_gate u_house_gate (
    .clk      (clk),
    .enable   ((house_state == HOUSE_READ) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(house_clock)
  );

  always_ff @(posedge house_clock) begin
    if (house_state == HOUSE_READ) begin
      house_requeue <= house_requeue_now;
      house_base <= base_slot;
      house_occupied_by_age <= occupied_by_age;
      house_slots_by_age <= house_requeue_now ? run_by_age : first_by_age;
      house_lost_mask <= house_requeue_now ? to_slot(run_by_age, base_slot) : '0;
      house_retire_mask <= house_requeue_now ? '0 : first_slot;
    end
  end

  // A connection whose oldest place cannot move yet is skipped until the walker frees a slot. A run
  // held back only by a full queue does not stall, because the pick already waits for room and room
  // can come back with no free at all.
  logic waiting_clock;

  clock_gate u_waiting_gate (
    .clk      (clk),
    .enable   (free_valid | clear_mark_request | (house_state == HOUSE_READ) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(waiting_clock)
  );

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_waiting
    logic house_here;

    assign house_here = (house_state == HOUSE_READ) & (house_conn == c);

    always_ff @(posedge waiting_clock) begin
      if (!rst_n) begin
        waiting[c] <= 1'b0;
        stalled[c] <= 1'b0;
      end else begin
        if (free_wait & (free_conn == c)) begin
          waiting[c] <= 1'b1;
        end else if (clear_commit & (clearing_conn == c)) begin
          waiting[c] <= 1'b0;
        end else if (house_here & house_requeue_now) begin
          waiting[c] <= ((waiting_row & ~to_slot(run_by_age, base_slot)) != 32'd0) | row_waited;
        end
        if (free_valid) begin
          stalled[c] <= 1'b0;
        end else if (house_here & waiting[c] & (run_by_age == 32'd0) & ~house_retire_now & ~row_freed) begin
          stalled[c] <= 1'b1;
        end
      end
    end
  end

endmodule
