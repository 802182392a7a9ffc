// RTT estimator on the connection-state SRAM.
// One operation runs at a time on the single-ported word of a connection: an RTT sample is a read,
// five register steps and a write, a read for the loss detector or the registers is a read alone.
// Serialising the operations is what lets a second ACK of the same connection see the first one's
// update. A connection's word is trusted only once its first-sample flag is set.
module rtt_estimator
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  max_ack_delay,
  input  logic [31:0]  initial_rtt,

  // samples from the walker
  input  logic         sample_valid,
  input  logic [5:0]   sample_conn,
  input  logic [31:0]  sample_latest,
  input  logic [23:0]  sample_ack_delay,
  output logic         sample_room,

  // loss detector reads
  input  logic         detector_request,
  input  logic [5:0]   detector_conn,
  output logic         detector_grant,
  output logic         detector_done,
  output logic [31:0]  detector_smoothed,
  output logic [31:0]  detector_variance,
  output logic [31:0]  detector_latest,

  // register reads
  input  logic         register_request,
  input  logic [5:0]   register_conn,
  output logic         register_done,
  output logic [31:0]  register_smoothed,
  output logic [31:0]  register_variance,
  output logic [31:0]  register_min,
  output logic [31:0]  register_latest,
  output logic         register_first,

  // clear
  input  logic         clear_commit,
  input  logic [5:0]   clearing_conn
);

  // Connection number as an index of the per-connection arrays, out-of-range numbers on entry 0
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  function automatic logic [INDEX_BITS-1:0] conn_index(input logic [5:0] value);
    return ({26'd0, value} < CONNECTIONS) ? value[INDEX_BITS-1:0] : '0;
  endfunction

  function automatic logic conn_outside(input logic [5:0] value);
    return {26'd0, value} >= CONNECTIONS;
  endfunction

  // Sample FIFO
  // A sample is pushed up to five cycles after the walker last saw room, so room is kept for that
  localparam int SAMPLES = 8;

  logic [5:0]  sample_entry_conn [SAMPLES];
  logic [31:0] sample_entry_latest [SAMPLES];
  logic [23:0] sample_entry_delay [SAMPLES];
  logic [2:0]  sample_read;
  logic [2:0]  sample_write;
  logic [3:0]  sample_count;
  logic        sample_pop;
  logic [3:0]  sample_count_next;

  assign sample_count_next = sample_count + {3'd0, sample_valid} - {3'd0, sample_pop};

  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((sample_valid & (sample_write == 3'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [5:0]  entry_conn;
    logic [31:0] entry_latest;
    logic [23:0] entry_delay;

    always_ff @(posedge entry_clock) begin
      entry_conn <= sample_conn;
      entry_latest <= sample_latest;
      entry_delay <= sample_ack_delay;
    end

    assign sample_entry_conn[i] = entry_conn;
    assign sample_entry_latest[i] = entry_latest;
    assign sample_entry_delay[i] = entry_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_read <= '0;
      sample_write <= '0;
      sample_count <= '0;
      sample_room <= 1'b0;
    end else begin
      sample_read <= sample_read + {2'd0, sample_pop};
      sample_write <= sample_write + {2'd0, sample_valid};
      sample_count <= sample_count_next;
      sample_room <= (sample_count_next <= 4'd2);
    end
  end

  always_comb begin
    if (rst_n & sample_valid & ~sample_pop) begin
      assert (sample_count != 4'(SAMPLES));
    end
  end

  // Register read request, held until served
  logic       register_pending;
  logic [5:0] register_pending_conn;
  logic       register_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
    end else if (register_request) begin
      register_pending <= 1'b1;
    end else if (register_start) begin
      register_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_request) begin
      register_pending_conn <= register_conn;
    end
  end

  // First-sample flags
  logic [CONNECTIONS-1:0] first_taken;

  // Operation sequencer
  typedef enum logic [2:0] {
    OP_IDLE,
    OP_READ,
    OP_COMPUTE1,
    OP_COMPUTE2,
    OP_COMPUTE3,
    OP_COMPUTE4,
    OP_COMPUTE5,
    OP_WRITE
  } op_state_t;

  typedef enum logic [1:0] {
    KIND_SAMPLE,
    KIND_DETECTOR,
    KIND_REGISTER
  } op_kind_t;

  op_state_t  state;
  op_kind_t   kind;
  logic [5:0] op_conn;
  logic       op_first;
  logic       detector_turn;
  logic       start;
  op_kind_t   start_kind;
  logic [5:0] start_conn;
  logic       start_sample;
  logic       start_detector;

  logic       detector_behind;

  // A detector read waits for the queued samples of its connection, so that the re-evaluation after
  // a frame sees the RTT that frame produced
  always_comb begin
    detector_behind = 1'b0;
    for (int i = 0; i < SAMPLES; i++) begin
      if ((4'(3'(i) - sample_read) < sample_count) & (sample_entry_conn[i] == detector_conn)) begin
        detector_behind = 1'b1;
      end
    end
  end

  assign start_sample = (sample_count != 4'd0) & ~(detector_request & detector_turn & ~detector_behind);
  assign start_detector = detector_request & ~detector_behind & ~start_sample;
  assign register_start = (state == OP_IDLE) & register_pending & ~start_sample & ~start_detector;
  assign start = (state == OP_IDLE) & (start_sample | start_detector | register_pending);
  assign detector_grant = (state == OP_IDLE) & start_detector;
  assign sample_pop = (state == OP_IDLE) & start_sample;

  always_comb begin
    if (start_sample) begin
      start_kind = KIND_SAMPLE;
      start_conn = sample_entry_conn[sample_read];
    end else if (start_detector) begin
      start_kind = KIND_DETECTOR;
      start_conn = detector_conn;
    end else begin
      start_kind = KIND_REGISTER;
      start_conn = register_pending_conn;
    end
  end

  // Operation registers
  logic [31:0] op_latest;
  logic [23:0] op_delay;
  logic        op_clock;

  clock_gate u_op_gate (
    .clk      (clk),
    .enable   (start | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(op_clock)
  );

  always_ff @(posedge op_clock) begin
    kind <= start_kind;
    op_conn <= start_conn;
    op_latest <= sample_entry_latest[sample_read];
    op_delay <= sample_entry_delay[sample_read];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OP_IDLE;
      detector_turn <= 1'b0;
    end else begin
      case (state)
        OP_IDLE: begin
          if (start) begin
            state <= OP_READ;
            detector_turn <= start_sample;
          end
        end
        OP_READ: begin
          state <= OP_COMPUTE1;
        end
        OP_COMPUTE1: begin
          state <= OP_COMPUTE2;
        end
        OP_COMPUTE2: begin
          state <= (kind == KIND_SAMPLE) ? OP_COMPUTE3 : OP_IDLE;
        end
        OP_COMPUTE3: begin
          state <= OP_COMPUTE4;
        end
        OP_COMPUTE4: begin
          state <= OP_COMPUTE5;
        end
        OP_COMPUTE5: begin
          state <= OP_WRITE;
        end
        default: begin
          state <= OP_IDLE;
        end
      endcase
    end
  end

  // Connection-state SRAM
  logic [STATE_BITS-1:0] write_word;
  // The upper half of a connection word is written zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STATE_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  chip_enable;
  logic                  write_enable;

  assign chip_enable = (state == OP_READ) | (state == OP_WRITE);
  assign write_enable = (state == OP_WRITE);

  sram_64x256 u_sram (
    .clk  (clk),
    .ce   (chip_enable),
    .we   (write_enable),
    .addr (op_conn),
    .wdata(write_word),
    .rdata(read_word)
  );

  // Read register beside the macro
  logic [31:0] word_smoothed;
  logic [31:0] word_variance;
  logic [31:0] word_min;
  logic [31:0] word_latest;
  logic        read_clock;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   ((state == OP_COMPUTE1) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    word_smoothed <= read_word[31:0];
    word_variance <= read_word[63:32];
    word_min <= read_word[95:64];
    word_latest <= read_word[127:96];
  end

  // A number at or above CONNECTIONS has no row of its own, so it reads as a connection before its
  // first sample
  always_ff @(posedge clk) begin
    if (state == OP_READ) begin
      op_first <= ~first_taken[conn_index(op_conn)] | conn_outside(op_conn);
    end
  end

  // Values as the loss rules see them before the first sample
  logic [31:0] seen_smoothed;
  logic [31:0] seen_variance;
  logic [31:0] seen_min;
  logic [31:0] seen_latest;

  assign seen_smoothed = op_first ? initial_rtt : word_smoothed;
  assign seen_variance = op_first ? {1'b0, initial_rtt[31:1]} : word_variance;
  assign seen_min = op_first ? 32'd0 : word_min;
  assign seen_latest = op_first ? 32'd0 : word_latest;

  // Compute states
  logic compute_clock;

  clock_gate u_compute_gate (
    .clk      (clk),
    .enable   ((state == OP_COMPUTE2) | (state == OP_COMPUTE3) | (state == OP_COMPUTE4) | (state == OP_COMPUTE5)
               | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(compute_clock)
  );

  // Read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detector_done <= 1'b0;
      register_done <= 1'b0;
    end else begin
      detector_done <= (state == OP_COMPUTE2) & (kind == KIND_DETECTOR);
      register_done <= (state == OP_COMPUTE2) & (kind == KIND_REGISTER);
    end
  end

  always_ff @(posedge compute_clock) begin
    if ((state == OP_COMPUTE2) & (kind == KIND_DETECTOR)) begin
      detector_smoothed <= seen_smoothed;
      detector_variance <= seen_variance;
      detector_latest <= seen_latest;
    end
    if ((state == OP_COMPUTE2) & (kind == KIND_REGISTER)) begin
      register_smoothed <= op_first ? 32'd0 : word_smoothed;
      register_variance <= op_first ? 32'd0 : word_variance;
      register_min <= seen_min;
      register_latest <= seen_latest;
      register_first <= ~op_first;
    end
  end

  // Update, in four stages
  logic [31:0] new_min;
  logic [32:0] reduced;
  logic [31:0] adjusted;
  logic [31:0] difference;
  logic [31:0] new_variance;
  logic [31:0] new_smoothed;

  always_ff @(posedge compute_clock) begin
    if (state == OP_COMPUTE2) begin
      new_min <= (op_first | (op_latest < word_min)) ? op_latest : word_min;
      // latest >= min + delay is tested as latest - delay >= min, with both differences formed
      // beside the delay compare, so that the next stage holds one compare only
      reduced <= ({8'd0, op_delay} < max_ack_delay) ? ({1'b0, op_latest} - {9'd0, op_delay})
                                                     : ({1'b0, op_latest} - {9'd0, max_ack_delay[23:0]});
    end
    if (state == OP_COMPUTE3) begin
      adjusted <= (~reduced[32] & (reduced[31:0] >= new_min)) ? reduced[31:0] : op_latest;
    end
    if (state == OP_COMPUTE4) begin
      difference <= (word_smoothed >= adjusted) ? (word_smoothed - adjusted) : (adjusted - word_smoothed);
    end
    if (state == OP_COMPUTE5) begin
      new_variance <= 32'(({2'd0, word_variance, 1'b0} + {3'd0, word_variance} + {3'd0, difference}) >> 2);
      new_smoothed <= 32'(({word_smoothed, 3'd0} - {3'd0, word_smoothed} + {3'd0, adjusted}) >> 3);
    end
  end

  always_comb begin
    if (op_first) begin
      write_word = {128'd0, op_latest, op_latest, {1'b0, op_latest[31:1]}, op_latest};
    end else begin
      write_word = {128'd0, op_latest, new_min, new_variance, new_smoothed};
    end
  end

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_taken[c] <= 1'b0;
      end else if (clear_commit & (clearing_conn == c)) begin
        first_taken[c] <= 1'b0;
      end else if ((state == OP_WRITE) & (op_conn == c)) begin
        first_taken[c] <= 1'b1;
      end
    end
  end

endmodule
