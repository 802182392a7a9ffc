// Loss detector: per-connection deadlines and the time-threshold and PTO engine.
// Every connection has a deadline register, a mode (off, time threshold, PTO, or PTO waiting to be
// armed) and a PTO count. The time base is copied into four registers, each feeding sixteen
// comparators, and the lowest-numbered expired connection is picked from registered flags in one
// cycle. A connection waiting to be armed counts as expired once its PTO could be due, so that it is
// armed ahead of any higher-numbered expiry. One engine serves, in turns, the re-evaluation after
// each ACK frame, expired deadlines and PTO arming: it reads the connection's slot status, its RTT and
// up to three send times, declares losses through the walker and writes the next deadline.
module loss_detector
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            time_now,
  input  logic [31:0]            granularity,
  input  logic [31:0]            max_ack_delay,

  // accepted ack-eliciting records
  input  logic                   arm_valid,
  input  logic [5:0]             arm_conn,
  input  logic [31:0]            arm_time,

  // frame ends and acknowledgements from the walker
  input  logic                   evaluate_valid,
  input  logic [5:0]             evaluate_conn,
  input  logic [31:0]            evaluate_time,
  input  logic [6:0]             evaluate_largest,
  input  logic                   acknowledged_valid,
  input  logic [5:0]             acknowledged_conn,
  input  logic [CONNECTIONS-1:0] evaluation_pending,

  // connection lookup
  output logic                   lookup_request,
  output logic [5:0]             lookup_conn,
  input  logic                   lookup_grant,
  input  logic [61:0]            lookup_next_pn,
  input  logic [61:0]            lookup_largest,
  input  logic                   lookup_largest_valid,
  input  logic [31:0]            lookup_in_flight,
  input  logic [31:0]            lookup_aux,

  // RTT
  output logic                   rtt_request,
  output logic [5:0]             rtt_conn,
  input  logic                   rtt_grant,
  input  logic                   rtt_done,
  input  logic [31:0]            rtt_smoothed,
  input  logic [31:0]            rtt_variance,
  input  logic [31:0]            rtt_latest,

  // send times from the banks
  output logic                   read_valid,
  output logic [5:0]             read_conn,
  output logic [4:0]             read_slot,
  input  logic                   read_grant,
  input  logic                   read_data_valid,
  input  logic [31:0]            read_send_time,

  // losses through the walker
  output logic                   mark_request,
  output logic                   mark_evaluation,
  output logic [5:0]             mark_conn,
  output logic [31:0]            mark_lost,
  output logic [31:0]            mark_retire,
  input  logic                   mark_grant,

  // every mark the walker commits
  input  logic                   marked_valid,
  input  logic [5:0]             marked_conn,
  input  logic [31:0]            marked_mask,

  // clear
  input  logic                   clearing,
  input  logic [5:0]             clearing_conn,
  input  logic                   clear_commit,

  output logic                   inc_pto_expiries
);

  // Reorder a slot row by distance below a reference slot
  function automatic logic [31:0] by_offset(input logic [31:0] row, input logic [4:0] reference);
    logic [31:0] mirrored;
    for (int i = 0; i < 32; i++) begin
      mirrored[i] = row[(32 - i) % 32];
    end
    return (mirrored << reference) | (mirrored >> (6'd32 - {1'b0, reference}));
  endfunction

  // Index of the highest or lowest set bit (0 for none), from a mask formed in five doubling steps
  // and an OR of one-hot terms rather than a 32-deep priority loop
  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      result = result | (onehot[i] ? 5'(i) : 5'd0);
    end
    return result;
  endfunction

  function automatic logic [4:0] highest_index(input logic [31:0] row);
    logic [31:0] above;
    above = row;
    for (int step = 1; step < 32; step = step * 2) begin
      above = above | (above >> step);
    end
    return encode(row & ~(above >> 1));
  endfunction

  function automatic logic [4:0] lowest_index(input logic [31:0] row);
    logic [31:0] below;
    below = row;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return encode(row & ~(below << 1));
  endfunction

  // (next - 1) - value, with next - 1 taken modulo 2^62, in two halves whose upper half is formed
  // for both borrows, so that no borrow runs across all 62 bits
  function automatic logic [62:0] distance_below(input logic [61:0] next, input logic [61:0] value);
    logic [31:0] low;
    logic [31:0] high_carry;
    logic [31:0] high_borrow;
    low = {1'b0, next[30:0]} + {1'b0, ~value[30:0]};
    high_carry = {1'b0, next[61:31]} - {1'b0, value[61:31]};
    high_borrow = {1'b0, next[61:31]} + {1'b1, ~value[61:31]};
    return (next == 62'd0) ? {1'b0, ~value} : {low[31] ? high_carry : high_borrow, low[30:0]};
  endfunction

  // Connection number as an index of the per-connection arrays, out-of-range numbers on entry 0
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  function automatic logic [INDEX_BITS-1:0] conn_index(input logic [5:0] value);
    return ({26'd0, value} < CONNECTIONS) ? value[INDEX_BITS-1:0] : '0;
  endfunction

  // Time base copies, sixteen comparators each
  localparam int COPIES = (CONNECTIONS + 15) / 16;

  logic [COPIES-1:0][31:0] time_copy;

  always_ff @(posedge clk) begin
    for (int g = 0; g < COPIES; g++) begin
      time_copy[g] <= time_now;
    end
  end

  // The shortest PTO any connection can have, GRANULARITY + MAX_ACK_DELAY with the PTO's saturation.
  // A connection waiting to be armed holds its record time plus this lead as its deadline.
  logic [32:0] lead_sum;
  logic [31:0] lead_configured;
  logic [31:0] arm_lead;
  logic [31:0] arm_deadline;

  assign lead_sum = {1'b0, granularity} + {1'b0, max_ack_delay};

  always_ff @(posedge clk) begin
    lead_configured <= (lead_sum >= 33'h0_4000_0000) ? 32'h4000_0000 : lead_sum[31:0];
  end

  assign arm_deadline = arm_time + arm_lead;

  // Lead generations. The arming job takes the record time back as the deadline minus the lead that
  // built it, so a configuration write must not change that lead under a waiting connection. Each
  // waiting connection keeps the generation of its lead, and the previous lead is kept beside the
  // current one. A new lead is taken on only once no connection waits with the previous one.
  logic [CONNECTIONS-1:0] arm_generation;
  logic [CONNECTIONS-1:0] waiting_previous;
  logic                   lead_generation;
  logic [31:0]            lead_previous;
  logic                   lead_change;
  logic                   lead_clock;

  assign lead_change = (lead_configured != arm_lead) & (waiting_previous == '0);

  clock_gate u_lead_gate (
    .clk      (clk),
    .enable   (lead_change | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(lead_clock)
  );

  always_ff @(posedge lead_clock) begin
    if (!rst_n) begin
      lead_generation <= 1'b0;
      arm_lead <= lead_configured;
    end else begin
      lead_generation <= ~lead_generation;
      lead_previous <= arm_lead;
      arm_lead <= lead_configured;
    end
  end

  // Evaluation FIFO
  localparam int EVALUATIONS = 8;

  logic [5:0]  evaluation_conn [EVALUATIONS];
  logic [31:0] evaluation_time [EVALUATIONS];
  logic [6:0]  evaluation_largest [EVALUATIONS];
  logic [2:0]  evaluation_read;
  logic [2:0]  evaluation_write;
  logic [3:0]  evaluation_count;
  logic        evaluation_pop;
  logic [3:0]  evaluation_count_next;

  assign evaluation_count_next = evaluation_count + {3'd0, evaluate_valid} - {3'd0, evaluation_pop};

  for (genvar i = 0; i < EVALUATIONS; i++) begin : g_evaluation
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((evaluate_valid & (evaluation_write == 3'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [5:0]  entry_conn;
    logic [31:0] entry_time;
    logic [6:0]  entry_largest;

    always_ff @(posedge entry_clock) begin
      entry_conn <= evaluate_conn;
      entry_time <= evaluate_time;
      entry_largest <= evaluate_largest;
    end

    assign evaluation_conn[i] = entry_conn;
    assign evaluation_time[i] = entry_time;
    assign evaluation_largest[i] = entry_largest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluation_read <= '0;
      evaluation_write <= '0;
      evaluation_count <= '0;
    end else begin
      evaluation_read <= evaluation_read + {2'd0, evaluation_pop};
      evaluation_write <= evaluation_write + {2'd0, evaluate_valid};
      evaluation_count <= evaluation_count_next;
    end
  end

  // Per-connection deadlines
  logic [31:0] deadline [CONNECTIONS];
  logic [1:0]  mode [CONNECTIONS];
  logic [2:0]  pto_count [CONNECTIONS];
  logic [CONNECTIONS-1:0] armed_again;
  logic [CONNECTIONS-1:0] expired;
  logic [CONNECTIONS-1:0] arm_waiting;

  // Engine
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_LOOKUP,
    ENGINE_ROW,
    ENGINE_SELECT,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_DECIDE,
    ENGINE_DEADLINE,
    ENGINE_COMMIT
  } engine_state_t;

  typedef enum logic [1:0] {
    JOB_EVALUATE,
    JOB_EXPIRE,
    JOB_ARM
  } job_kind_t;

  engine_state_t state;
  // The job kind keeps its binary code. Recoded one-hot by synthesis, it left a netlist register with
  // no partner in the RTL, and the comparison of the netlist with the RTL failed.
  (* fsm_encoding = "none" *)
  job_kind_t     kind;
  logic [5:0]    conn;
  logic [31:0]   job_time;
  logic [1:0]    job_mode;
  logic [2:0]    job_pto_count;
  logic [31:0]   job_deadline;
  logic          job_generation;
  logic          job_opening;
  logic [31:0]   job_lead;
  logic [31:0]   marked_since;
  logic          count_now;
  logic          arm_instead;

  // Lowest-numbered expired and waiting-to-arm connections
  logic [CONNECTIONS-1:0] expired_pick;
  logic [CONNECTIONS-1:0] arm_pick;
  logic [5:0]             expired_index;
  logic [5:0]             arm_index;

  // Arming takes turns from the connection armed last, so that a busy low-numbered connection
  // cannot keep a higher one without a deadline
  logic [5:0]             arm_last;
  logic [CONNECTIONS-1:0] arm_above;
  logic [CONNECTIONS-1:0] arm_order;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      arm_above[c] = (6'(c) > arm_last);
    end
    arm_order = ((arm_waiting & arm_above) != '0) ? (arm_waiting & arm_above) : arm_waiting;
  end

  // Lowest set bit in doubling steps rather than through a carry chain
  function automatic logic [CONNECTIONS-1:0] lowest_one(input logic [CONNECTIONS-1:0] row);
    logic [CONNECTIONS-1:0] below;
    below = row;
    for (int step = 1; step < CONNECTIONS; step = step * 2) begin
      below = below | (below << step);
    end
    return row & ~(below << 1);
  endfunction

  always_comb begin
    expired_pick = lowest_one(expired);
    arm_pick = lowest_one(arm_order);
    expired_index = '0;
    arm_index = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      expired_index = expired_index | (expired_pick[c] ? 6'(c) : 6'd0);
      arm_index = arm_index | (arm_pick[c] ? 6'(c) : 6'd0);
    end
  end

  logic start_evaluate;
  logic start_expire;
  logic start_arm;
  logic start;

  // The connection to arm is picked a cycle ahead and checked again when it starts, because arming
  // has no latency bound and its pick would otherwise run into the deadline read
  logic       arm_ready;
  logic [5:0] arm_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_ready <= 1'b0;
    end else begin
      arm_ready <= (arm_waiting != '0);
    end
  end

  always_ff @(posedge clk) begin
    arm_next <= arm_index;
  end

  // The three kinds of job take turns, the kind served last going to the back. Evaluations arrive as
  // fast as ACK frames, so a fixed order would starve expired deadlines and PTO arming.
  logic       evaluate_wanted;
  logic       expire_wanted;
  logic       arm_wanted;
  logic [1:0] served_last;

  assign evaluate_wanted = (state == ENGINE_IDLE) & (evaluation_count != 4'd0);
  assign expire_wanted = (state == ENGINE_IDLE) & (expired != '0);
  assign arm_wanted = (state == ENGINE_IDLE) & arm_ready & arm_waiting[conn_index(arm_next)];

  logic settling;
  logic commit_due;

  always_comb begin
    start_evaluate = 1'b0;
    start_expire = 1'b0;
    start_arm = 1'b0;
    case (served_last)
      JOB_EVALUATE: begin
        start_expire = expire_wanted;
        start_arm = ~expire_wanted & arm_wanted;
        start_evaluate = ~expire_wanted & ~arm_wanted & evaluate_wanted;
      end
      JOB_EXPIRE: begin
        start_arm = arm_wanted;
        start_evaluate = ~arm_wanted & evaluate_wanted;
        start_expire = ~arm_wanted & ~evaluate_wanted & expire_wanted;
      end
      default: begin
        start_evaluate = evaluate_wanted;
        start_expire = ~evaluate_wanted & expire_wanted;
        start_arm = ~evaluate_wanted & ~expire_wanted & arm_wanted;
      end
    endcase
    if (settling) begin
      start_expire = 1'b0;
    end
  end

  assign start = start_evaluate | start_expire | start_arm;
  assign evaluation_pop = start_evaluate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_last <= '0;
      served_last <= JOB_ARM;
    end else begin
      if (start_arm) begin
        arm_last <= arm_next;
      end
      if (start) begin
        served_last <= start_evaluate ? JOB_EVALUATE : (start_expire ? JOB_EXPIRE : JOB_ARM);
      end
    end
  end

  logic [5:0] start_conn;

  assign start_conn = start_evaluate ? evaluation_conn[evaluation_read] : (start_expire ? expired_index : arm_next);

  // Row, RTT and send times of the job
  logic [4:0]  row_next_pn;
  logic [4:0]  row_largest;
  logic [6:0]  job_largest;
  logic [6:0]  job_distance;
  logic        row_largest_valid;
  logic [31:0] row_flight;
  logic [31:0] row_eliciting;
  logic [62:0] largest_distance;
  logic [5:0]  below_limit;
  logic        rtt_ready;
  logic        rtt_asked;
  logic [31:0] job_smoothed;
  logic [31:0] job_rtt_max;
  logic [33:0] pto_floor;

  // Candidates: records in flight below the largest, oldest first, and the newest in flight
  logic [1:0]       candidate_valid;
  logic [1:0][4:0]  candidate_slot;
  logic             newest_valid;
  logic [4:0]       newest_slot;
  logic             oldest_valid;
  logic [4:0]       oldest_slot;
  logic [31:0]      retire_slots;
  logic [1:0]       reads_issued;
  logic [1:0]       reads_sent;
  logic [1:0]       reads_back;
  logic [2:0][1:0]  read_index;
  logic [2:0]       read_needed;
  logic [2:0]       read_left;
  logic [1:0]       read_target;
  logic             read_last;
  logic             delay_ready;
  logic [2:0][31:0] send_time;

  // An expiry of a connection still waiting to be armed arms it instead, without the row
  assign arm_instead = (kind == JOB_EXPIRE) & (job_mode == MODE_ARM);
  assign lookup_request = (state == ENGINE_LOOKUP) & ~arm_instead;
  assign lookup_conn = conn;
  // The RTT is asked for in the cycle the job starts, since its read is the longest wait of a job
  assign rtt_request = (state == ENGINE_IDLE) ? start : ~rtt_asked;
  assign rtt_conn = (state == ENGINE_IDLE) ? start_conn : conn;

  // Read order: candidate 0, candidate 1 (the newest for a PTO expiry), newest (the oldest for a PTO
  // expiry). Places with nothing to read are passed over in the same cycle.
  always_comb begin
    read_needed[0] = candidate_valid[0];
    read_needed[1] = candidate_valid[1] | ((kind == JOB_EXPIRE) & (job_mode == MODE_PTO) & newest_valid);
    read_needed[2] = (kind == JOB_EXPIRE) & (job_mode == MODE_PTO) ? oldest_valid : newest_valid;
    read_left = read_needed & (3'b111 << reads_issued);
    read_target = read_left[0] ? 2'd0 : (read_left[1] ? 2'd1 : 2'd2);
    read_last = ((read_left & ~(3'b001 << read_target)) == 3'd0);
    read_valid = 1'b0;
    read_slot = '0;
    read_conn = conn;
    if ((state == ENGINE_READ) & (read_left != 3'd0)) begin
      read_valid = 1'b1;
      case (read_target)
        2'd0: read_slot = candidate_slot[0];
        2'd1: read_slot = (kind == JOB_EXPIRE) & (job_mode == MODE_PTO) ? newest_slot : candidate_slot[1];
        default: read_slot = (kind == JOB_EXPIRE) & (job_mode == MODE_PTO) ? oldest_slot : newest_slot;
      endcase
    end
  end

  // Selection results
  logic [1:0]      next_candidate_valid;
  logic [1:0][4:0] next_candidate_slot;
  logic [31:0]     next_retire;
  logic [4:0]      newest_pick;
  logic [4:0]      oldest_pick;

  // Loss delay and PTO
  logic [31:0] rtt_max;
  logic [32:0] loss_delay_wide;
  logic [31:0] loss_delay;
  logic [33:0] pto_base;
  logic [2:0]  pto_shift;
  logic [31:0] pto;
  logic [31:0] pto_due;
  logic        not_due;
  logic [31:0] lost_slots;
  logic        keep_loss;
  logic [31:0] keep_send;
  logic        keep_pto;
  logic [31:0] pto_from;
  logic [1:0]  new_mode;
  logic [31:0] new_deadline;
  logic        count_up;

  assign rtt_max = job_rtt_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      inc_pto_expiries <= 1'b0;
    end else begin
      inc_pto_expiries <= 1'b0;
      case (state)
        ENGINE_IDLE: begin
          if (start) begin
            state <= start_arm ? ENGINE_WAIT : ENGINE_LOOKUP;
          end
        end
        ENGINE_LOOKUP: begin
          if (arm_instead) begin
            state <= ENGINE_WAIT;
          end else if (lookup_grant) begin
            state <= ENGINE_ROW;
          end
        end
        ENGINE_ROW: begin
          state <= ENGINE_SELECT;
        end
        ENGINE_SELECT: begin
          state <= ENGINE_READ;
        end
        ENGINE_READ: begin
          if (~read_valid | (read_grant & read_last)) begin
            state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (delay_ready & (reads_back == reads_sent)) begin
            state <= ENGINE_DECIDE;
          end
        end
        ENGINE_DECIDE: begin
          state <= ENGINE_DEADLINE;
        end
        ENGINE_DEADLINE: begin
          state <= ENGINE_COMMIT;
        end
        default: begin
          if (!mark_request | mark_grant) begin
            state <= ENGINE_IDLE;
            inc_pto_expiries <= count_now;
          end
        end
      endcase
    end
  end

  // Job registers
  logic job_clock;

  clock_gate u_job_gate (
    .clk      (clk),
    .enable   ((state != ENGINE_IDLE) | start | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_opening <= start;
    if (start) begin
      kind <= start_evaluate ? JOB_EVALUATE : (start_expire ? JOB_EXPIRE : JOB_ARM);
      conn <= start_conn;
      job_time <= start_evaluate ? evaluation_time[evaluation_read] : time_copy[0];
      job_largest <= evaluation_largest[evaluation_read];
      rtt_asked <= rtt_grant;
      rtt_ready <= 1'b0;
      reads_issued <= '0;
      reads_sent <= '0;
      reads_back <= '0;
      candidate_valid <= '0;
      newest_valid <= 1'b0;
      oldest_valid <= 1'b0;
      retire_slots <= '0;
      marked_since <= '0;
    end else begin
      if ((state == ENGINE_LOOKUP) & arm_instead) begin
        kind <= JOB_ARM;
      end
      if (marked_valid & (marked_conn == conn)) begin
        marked_since <= marked_since | marked_mask;
      end
      if (rtt_request & rtt_grant) begin
        rtt_asked <= 1'b1;
      end
      if (rtt_done) begin
        rtt_ready <= 1'b1;
        job_smoothed <= rtt_smoothed;
        job_rtt_max <= (rtt_smoothed > rtt_latest) ? rtt_smoothed : rtt_latest;
        pto_floor <= ({rtt_variance, 2'd0} > {2'd0, granularity}) ? {rtt_variance, 2'd0} : {2'd0, granularity};
      end
      if (read_valid & read_grant) begin
        reads_issued <= read_target + 2'd1;
        read_index[reads_sent] <= read_target;
        reads_sent <= reads_sent + 2'd1;
      end
      if (read_data_valid) begin
        send_time[read_index[reads_back]] <= read_send_time;
        reads_back <= reads_back + 2'd1;
      end
    end
    if (state == ENGINE_IDLE) begin
      job_mode <= mode[conn_index(start_conn)];
      job_pto_count <= pto_count[conn_index(start_conn)];
      job_deadline <= deadline[conn_index(start_conn)];
      job_generation <= arm_generation[conn_index(start_conn)];
    end
    // The lead is taken in the job's first cycle. Up to that edge the job's connection waits with its
    // generation, which holds its lead in place, and a change at the start edge only moves that lead
    // to lead_previous.
    if (job_opening) begin
      job_lead <= (job_generation == lead_generation) ? arm_lead : lead_previous;
    end
    if (state == ENGINE_ROW) begin
      row_next_pn <= lookup_next_pn[4:0];
      // A frame's evaluation works from the largest that frame left, since a later frame of the
      // connection may already have moved it. Only its low seven bits travel with the frame: its
      // candidates keep the ring within 32 numbers of it, so the rest follows from the next number.
      row_largest <= (kind == JOB_EVALUATE) ? job_largest[4:0] : lookup_largest[4:0];
      row_largest_valid <= lookup_largest_valid;
      row_flight <= lookup_in_flight;
      row_eliciting <= lookup_aux;
    end
    if (state == ENGINE_SELECT) begin
      candidate_valid <= next_candidate_valid;
      candidate_slot <= next_candidate_slot;
      newest_valid <= (row_flight & row_eliciting) != 32'd0;
      newest_slot <= newest_pick;
      oldest_valid <= (row_flight & row_eliciting) != 32'd0;
      oldest_slot <= oldest_pick;
      retire_slots <= next_retire;
    end
  end

  // Selection, from the registered row
  logic [31:0]     below_by_offset;
  logic [31:0]     retire_by_offset;
  logic [31:0]     below_window;
  logic [4:0]      top_slot;
  logic [31:0]     flight_by_age;
  logic [4:0]      first_offset;
  logic [4:0]      second_offset;
  logic [31:0]     below_rest;

  // The distance of the largest below the newest number is taken as the row arrives, so that the
  // selection starts from a register
  logic [5:0] row_below_limit;
  logic       largest_wrapped;

  assign largest_distance = distance_below(lookup_next_pn, lookup_largest);

  // A frame's distance comes from its seven bits. Where the next number is too small for that
  // distance, the rebuilt largest would wrap below zero, and the window is closed as the 62-bit
  // difference would close it.
  assign job_distance = lookup_next_pn[6:0] - 7'd1 - job_largest;
  assign largest_wrapped = (lookup_next_pn[61:7] == 55'd0) & (lookup_next_pn[6:0] != 7'd0) & (lookup_next_pn[6:0] <= job_distance);

  always_ff @(posedge clk) begin
    if (state == ENGINE_ROW) begin
      if (kind == JOB_EVALUATE) begin
        row_below_limit <= ((job_distance[6:5] != 2'd0) | largest_wrapped) ? 6'd32 : {1'b0, job_distance[4:0]};
      end else begin
        row_below_limit <= (largest_distance[62:5] != 58'd0) ? 6'd32 : {1'b0, largest_distance[4:0]};
      end
    end
  end

  assign below_limit = row_below_limit;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      below_window[o] = (o != 0) & ({1'b0, 6'(o)} + {1'b0, below_limit} <= 7'd31) & row_largest_valid;
    end
    below_by_offset = by_offset(row_flight & row_eliciting, row_largest[4:0]) & below_window;
    retire_by_offset = by_offset(row_flight & ~row_eliciting, row_largest[4:0]) & below_window;
    if (kind == JOB_EVALUATE) begin
      below_by_offset = below_by_offset & 32'h0000_0006;
    end
    first_offset = highest_index(below_by_offset);
    below_rest = below_by_offset;
    below_rest[first_offset] = 1'b0;
    second_offset = highest_index(below_rest);
    next_candidate_valid[0] = (below_by_offset != 32'd0) & ~((kind == JOB_EXPIRE) & (job_mode == MODE_PTO));
    next_candidate_valid[1] = (below_rest != 32'd0) & ~((kind == JOB_EXPIRE) & (job_mode == MODE_PTO));
    next_candidate_slot[0] = row_largest[4:0] - first_offset;
    next_candidate_slot[1] = row_largest[4:0] - second_offset;
    next_retire = ((kind == JOB_EXPIRE) & (job_mode == MODE_LOSS)) ? by_offset(retire_by_offset, row_largest[4:0]) : '0;
    top_slot = row_next_pn[4:0] - 5'd1;
    flight_by_age = by_offset(row_flight & row_eliciting, top_slot);
    newest_pick = top_slot - lowest_index(flight_by_age);
    oldest_pick = top_slot - highest_index(flight_by_age);
  end

  // Decision, over three cycles, the first overlapping the reads once the RTT is in. The PTO floor
  // (with the RTT reply), the PTO sum and the candidates' ages are registered a cycle ahead of their
  // compares and additions, so that no cycle holds two wide carry chains in a row.
  logic [1:0][31:0] elapsed;
  logic [31:0]      decided_loss_delay;

  always_ff @(posedge clk) begin
    if (start) begin
      delay_ready <= 1'b0;
    end else if (((state == ENGINE_READ) | (state == ENGINE_WAIT)) & rtt_ready) begin
      delay_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (((state == ENGINE_READ) | (state == ENGINE_WAIT)) & rtt_ready) begin
      loss_delay_wide <= {1'b0, rtt_max} + {4'd0, rtt_max[31:3]};
      pto_base <= {2'd0, job_smoothed} + pto_floor + {2'd0, max_ack_delay};
      pto_shift <= (kind == JOB_EXPIRE) & (job_mode == MODE_PTO) ? ((job_pto_count == 3'd6) ? 3'd6 : job_pto_count + 3'd1) : job_pto_count;
    end
    // The last send time is in by the final cycle of the wait, which is where the ages are taken
    if (state == ENGINE_WAIT) begin
      for (int k = 0; k < 2; k++) begin
        elapsed[k] <= job_time - send_time[k];
      end
    end
    if (state == ENGINE_DECIDE) begin
      decided_loss_delay <= loss_delay;
    end
  end

  assign loss_delay = (loss_delay_wide[32] | (loss_delay_wide[31:0] < granularity)) ? ((loss_delay_wide[32]) ? 32'hFFFF_FFFF : granularity) : loss_delay_wide[31:0];
  assign pto = ((pto_base << pto_shift) >= 34'h4000_0000) ? 32'h4000_0000 : 32'((pto_base << pto_shift));
  assign pto_due = ((pto_base << job_pto_count) >= 34'h4000_0000) ? 32'h4000_0000 : 32'((pto_base << job_pto_count));

  always_ff @(posedge clk) begin
    if (state == ENGINE_DECIDE) begin
      lost_slots <= '0;
      keep_loss <= 1'b0;
      keep_pto <= 1'b0;
      count_up <= 1'b0;
      not_due <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (candidate_valid[k] & (elapsed[k] >= loss_delay)) begin
          lost_slots[candidate_slot[k]] <= 1'b1;
        end
      end
      if (candidate_valid[0] & (elapsed[0] < loss_delay)) begin
        keep_loss <= 1'b1;
        keep_send <= send_time[0];
      end else if (candidate_valid[1] & (elapsed[1] < loss_delay)) begin
        keep_loss <= 1'b1;
        keep_send <= send_time[1];
      end
      // An accepted record does not move a PTO deadline, so the deadline may come early. The expiry
      // then checks the newest record in flight and only re-arms while that one is not yet due.
      if ((kind == JOB_EXPIRE) & (job_mode == MODE_PTO) & newest_valid & ($signed(elapsed[1] - pto_due) < 32'sd0)) begin
        not_due <= 1'b1;
        keep_pto <= 1'b1;
        pto_from <= send_time[1];
      end else if ((kind == JOB_EXPIRE) & (job_mode == MODE_PTO)) begin
        if (oldest_valid) begin
          lost_slots[oldest_slot] <= 1'b1;
          count_up <= 1'b1;
        end
        keep_pto <= oldest_valid & (oldest_slot != newest_slot);
        pto_from <= job_time;
      end else if (kind == JOB_ARM) begin
        pto_from <= job_deadline - job_lead;
      end else begin
        keep_pto <= newest_valid & ~(candidate_valid[0] & (newest_slot == candidate_slot[0]))
                  & ~(candidate_valid[1] & (newest_slot == candidate_slot[1]));
        pto_from <= send_time[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_DEADLINE) begin
      if (kind == JOB_ARM) begin
        new_mode <= MODE_PTO;
        new_deadline <= pto_from + pto;
      end else if (keep_loss) begin
        new_mode <= MODE_LOSS;
        new_deadline <= keep_send + decided_loss_delay;
      end else if (keep_pto) begin
        new_mode <= MODE_PTO;
        new_deadline <= pto_from + (not_due ? pto_due : pto);
      end else begin
        new_mode <= MODE_OFF;
        new_deadline <= '0;
      end
    end
  end

  // Commit: losses through the walker, then the deadline
  logic commit;
  logic commit_blocked;

  // A slot marked since the row was read (an ACK won the race) is left out of the loss. Every
  // evaluation gets a mark, empty or not, so that the walker can close the frame's report.
  assign mark_lost = lost_slots & ~marked_since;
  assign mark_retire = retire_slots & ~marked_since;
  assign mark_evaluation = (kind == JOB_EVALUATE);
  assign mark_request = (state == ENGINE_COMMIT) & (((mark_lost | mark_retire) != 32'd0) | mark_evaluation);
  assign mark_conn = conn;
  assign count_now = count_up & ~marked_since[oldest_slot];
  assign commit = (state == ENGINE_COMMIT) & (~mark_request | mark_grant);
  assign commit_blocked = clearing & (clearing_conn == conn);

  // Connection selects, decoded once for the whole array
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

  logic [CONNECTIONS-1:0] arm_select;
  logic [CONNECTIONS-1:0] job_select;
  logic [CONNECTIONS-1:0] acknowledged_select;
  logic [CONNECTIONS-1:0] clearing_select;
  logic [CONNECTIONS-1:0] start_select;
  logic                   job_busy;
  logic                   commit_write;

  assign arm_select = select_of(arm_valid, arm_conn);
  assign job_select = select_of(1'b1, conn);
  assign acknowledged_select = select_of(acknowledged_valid, acknowledged_conn);
  assign clearing_select = select_of(clearing, clearing_conn);

  // The expired and arming flags see the clear a cycle late, from a registered copy, because the
  // clear connection comes from across the die. A job started in that cycle is still blocked at its
  // commit and at the walker, which both use the live clear.
  logic [CONNECTIONS-1:0] clearing_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_late <= '0;
    end else begin
      clearing_late <= clearing_select;
    end
  end
  assign start_select = select_of(start, start_conn);
  assign job_busy = (state != ENGINE_IDLE);
  assign commit_write = commit & ~commit_blocked;

  // A record accepted during the job is newer than anything the job read. A PTO result is early
  // for it, which the expiry corrects, but an off result would lose it, so the deadline is set due
  // at once and the expiry re-arms from that record.
  logic        job_armed_again;
  logic [1:0]  commit_mode;
  logic [31:0] commit_deadline;

  assign job_armed_again = armed_again[conn_index(conn)] | arm_select[conn_index(conn)];
  assign commit_mode = ((new_mode == MODE_OFF) & job_armed_again) ? MODE_PTO : new_mode;
  assign commit_deadline = ((new_mode == MODE_OFF) & job_armed_again) ? job_time : new_deadline;

  // A job holds off its own connection's expired flag up to its commit, so the flag of a deadline
  // that it leaves due comes a cycle after the engine is free. No expiry starts in that cycle, or a
  // higher-numbered connection could be served ahead of it.
  assign commit_due = (new_mode == MODE_OFF) ? job_armed_again : ($signed(time_copy[0] - new_deadline) >= 32'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 1'b0;
    end else begin
      settling <= commit & commit_due;
    end
  end

  // Per-connection registers
  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_conn
    logic arm_here;
    logic job_here;
    logic commit_here;
    logic count_here;
    logic reset_count;
    logic clear_here;
    logic write_deadline;
    logic enable;
    logic gated_clock;

    assign job_here = job_select[c];
    assign arm_here = arm_select[c] & ((mode[c] == MODE_OFF) | (mode[c] == MODE_ARM));
    assign clear_here = clearing_select[c] & clear_commit;
    assign commit_here = commit_write & job_here;
    assign count_here = commit & job_here & count_now;
    assign reset_count = acknowledged_select[c];
    assign write_deadline = arm_here | commit_here | clear_here;
    assign enable = write_deadline | reset_count | count_here | ~rst_n;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .gated_clk(gated_clock)
    );

    logic [31:0] deadline_q;
    logic        generation_q;
    logic [1:0]  mode_q;
    logic [2:0]  count_q;

    always_ff @(posedge gated_clock) begin
      if (!rst_n | clear_here) begin
        mode_q <= MODE_OFF;
        count_q <= '0;
      end else begin
        if (arm_here) begin
          mode_q <= MODE_ARM;
        end else if (commit_here) begin
          mode_q <= commit_mode;
        end
        if (reset_count) begin
          count_q <= '0;
        end else if (count_here & (count_q != 3'd6)) begin
          count_q <= count_q + 3'd1;
        end
      end
    end

    // No reset on the deadline or its lead generation, because they are only read in the
    // time-threshold, PTO and arming modes
    always_ff @(posedge gated_clock) begin
      if (arm_here) begin
        deadline_q <= arm_deadline;
        generation_q <= lead_generation;
      end else if (commit_here) begin
        deadline_q <= commit_deadline;
      end
    end

    assign deadline[c] = deadline_q;
    assign arm_generation[c] = generation_q;
    assign mode[c] = mode_q;
    assign pto_count[c] = count_q;

    // Arming seen while the engine works on this connection
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed_again[c] <= 1'b0;
      end else if (arm_select[c]) begin
        armed_again[c] <= 1'b1;
      end else if (start_select[c]) begin
        armed_again[c] <= 1'b0;
      end
    end

    // Registered expiry flag, the deadline compared modulo 2^32. A connection whose frame still waits
    // for its evaluation keeps its old deadline until then, so that deadline does not count. One
    // waiting to be armed is flagged from its record time plus the shortest PTO.
    logic reached;
    logic expired_q;

    assign reached = ($signed(time_copy[c / 16] - deadline[c]) >= 32'sd0);
    assign expired[c] = expired_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expired_q <= 1'b0;
      end else begin
        expired_q <= (mode[c] != MODE_OFF) & reached
                    & ~(job_busy & job_here) & ~clearing_late[c] & ~evaluation_pending[c];
      end
    end

    assign arm_waiting[c] = (mode[c] == MODE_ARM) & ~clearing_late[c];
    assign waiting_previous[c] = (mode[c] == MODE_ARM) & (arm_generation[c] != lead_generation);
  end

endmodule
