// ACK beat buffer.
// A beat is registered at the port and then goes straight to the consumer, into a four-beat register
// FIFO, or, once that is full, through a two-beat staging register into the SRAM as two words. Beats
// leave in arrival order: the SRAM refills the register FIFO, and the port bypass is used only while
// everything else is empty. Each beat carries the time base value of its transfer edge.
module ack_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // ACK beats
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [5:0]   ack_conn,
  input  logic         ack_first,
  input  logic         ack_last,
  input  logic [2:0]   ack_count,
  input  logic [61:0]  ack_largest,
  input  logic [31:0]  ack_delay,
  input  logic [63:0]  ack_gap,
  input  logic [63:0]  ack_range,
  input  logic [31:0]  time_now,

  // first beat of a frame, one edge after its transfer
  output logic         arrive_valid,
  output logic [5:0]   arrive_conn,

  // oldest beat
  output logic         head_valid,
  output logic [255:0] head_beat,
  output logic [5:0]   head_conn,
  input  logic         head_pop
);

  localparam int FIFO = 4;

  // Port register
  logic         port_valid;
  logic [5:0]   port_conn;
  logic         port_first;
  logic         port_last;
  logic [2:0]   port_count;
  logic [61:0]  port_largest;
  logic [31:0]  port_delay;
  logic [63:0]  port_gap;
  logic [63:0]  port_range;
  logic         transfer;
  logic         port_clock;

  assign transfer = ack_valid & ack_ready;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (transfer | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_conn <= ack_conn;
    port_first <= ack_first;
    port_last <= ack_last;
    port_count <= ack_count;
    port_largest <= ack_largest;
    port_delay <= ack_delay;
    port_gap <= ack_gap;
    port_range <= ack_range;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer & port_rst_n;
    end
  end

  assign arrive_valid = port_valid & port_first;
  assign arrive_conn = port_conn;

  // Beat word: the delay is cut to 24 bits, which loses nothing against MAX_ACK_DELAY
  logic [1:0]   pair_count;
  logic [23:0]  delay_short;
  logic [255:0] port_beat;

  assign pair_count = (port_count == 3'd0) ? 2'd0 : ((port_count > 3'd4) ? 2'd3 : 2'(port_count - 3'd1));
  assign delay_short = (port_delay[31:24] != 8'd0) ? 24'hFF_FFFF : port_delay[23:0];
  assign port_beat = {port_conn, port_first, port_last, pair_count, port_largest, delay_short, time_now,
                      port_gap, port_range};

  // Occupancy
  logic [255:0] fifo_entry [FIFO];
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;
  logic [2:0]   fifo_count;
  logic [255:0] stage_entry [2];
  logic         stage_read;
  logic         stage_write;
  logic [1:0]   stage_count;
  logic [7:0]   sram_count;
  logic [6:0]   sram_read;
  logic [6:0]   sram_write;
  logic         refill_transit;
  logic         behind_empty;

  // The head flags come from registered empty flags that follow the counts, because head_valid
  // starts the shared connection lookup and its fan-out across the die
  logic fifo_empty;
  logic stage_empty;
  logic sram_empty;

  assign behind_empty = fifo_empty & stage_empty & sram_empty & ~refill_transit;

  // Head: FIFO, else the port register when nothing older waits
  logic bypass;

  assign bypass = behind_empty & port_valid;
  assign head_valid = ~fifo_empty | bypass;
  assign head_beat = fifo_empty ? port_beat : fifo_entry[fifo_read];

  logic fifo_pop;
  logic port_to_fifo;
  logic port_to_stage;
  logic refill_push;
  logic [255:0] refill_beat;

  assign fifo_pop = head_pop & (fifo_count != 3'd0);
  assign port_to_fifo = port_valid & ~(bypass & head_pop) & (stage_count == 2'd0) & (sram_count == 8'd0)
                      & ~refill_transit & (fifo_count < 3'(FIFO));
  assign port_to_stage = port_valid & ~(bypass & head_pop) & ~port_to_fifo;

  // Register FIFO, one clock gate an entry
  for (genvar i = 0; i < FIFO; i++) begin : g_fifo
    logic entry_write;
    logic entry_clock;

    assign entry_write = (port_to_fifo | refill_push) & (fifo_write == 2'(i));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= port_to_fifo ? port_beat : refill_beat;
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read <= fifo_read + {1'b0, fifo_pop};
      fifo_write <= fifo_write + {1'b0, port_to_fifo | refill_push};
      fifo_count <= fifo_count + {2'd0, port_to_fifo | refill_push} - {2'd0, fifo_pop};
    end
  end

  // Staging toward the SRAM
  logic stage_done;

  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((port_to_stage & (stage_write == 1'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= port_beat;
    end

    assign stage_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      stage_count <= '0;
    end else begin
      stage_read <= stage_read ^ stage_done;
      stage_write <= stage_write ^ port_to_stage;
      stage_count <= stage_count + {1'b0, port_to_stage} - {1'b0, stage_done};
    end
  end

  // SRAM port: two-cycle write or read bursts, reads first while the FIFO runs dry
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE,
    PORT_READ
  } port_state_t;

  port_state_t  port_state;
  logic         want_write;
  logic         want_read;
  logic         start_write;
  logic         start_read;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_word;
  logic [127:0] read_word;

  assign want_write = (stage_count != 2'd0) & (sram_count < 8'd128);
  assign want_read = (sram_count != 8'd0) & ~refill_transit & (fifo_count < 3'd3);
  assign start_read = (port_state == PORT_IDLE) & want_read & (~want_write | (fifo_count == 3'd0));
  assign start_write = (port_state == PORT_IDLE) & want_write & ~start_read;
  assign stage_done = (port_state == PORT_WRITE);

  always_comb begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_word = '0;
    if (start_write) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = {sram_write, 1'b0};
      write_word = stage_entry[stage_read][127:0];
    end else if (port_state == PORT_WRITE) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = {sram_write, 1'b1};
      write_word = stage_entry[stage_read][255:128];
    end else if (start_read) begin
      chip_enable = 1'b1;
      address = {sram_read, 1'b0};
    end else if (port_state == PORT_READ) begin
      chip_enable = 1'b1;
      address = {sram_read, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      sram_read <= '0;
      sram_write <= '0;
      sram_count <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start_read) begin
            port_state <= PORT_READ;
          end else if (start_write) begin
            port_state <= PORT_WRITE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
      if (port_state == PORT_WRITE) begin
        sram_write <= sram_write + 7'd1;
      end
      if (port_state == PORT_READ) begin
        sram_read <= sram_read + 7'd1;
      end
      sram_count <= sram_count + {7'd0, port_state == PORT_WRITE} - {7'd0, port_state == PORT_READ};
    end
  end

  sram_256x128 u_sram (
    .clk  (clk),
    .ce   (chip_enable),
    .we   (write_enable),
    .addr (address),
    .wdata(write_word),
    .rdata(read_word)
  );

  // Read registers beside the macro, then the refill push
  logic [2:0]   refill_phase;
  logic [127:0] refill_low;
  logic [127:0] refill_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_phase <= '0;
    end else begin
      refill_phase <= {refill_phase[1:0], start_read};
    end
  end

  assign refill_transit = (refill_phase != 3'd0) | (port_state == PORT_READ);

  logic refill_low_clock;
  logic refill_high_clock;

  clock_gate u_refill_low_gate (
    .clk      (clk),
    .enable   (refill_phase[0] | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(refill_low_clock)
  );

  clock_gate u_refill_high_gate (
    .clk      (clk),
    .enable   (refill_phase[1] | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(refill_high_clock)
  );

  always_ff @(posedge refill_low_clock) begin
    refill_low <= read_word;
  end

  always_ff @(posedge refill_high_clock) begin
    refill_high <= read_word;
  end

  assign refill_push = refill_phase[2];
  assign refill_beat = {refill_high, refill_low};

  // Ready: a new beat always finds a place in the staging register
  logic [1:0] stage_count_next;
  logic [7:0] sram_count_next;

  assign stage_count_next = stage_count + {1'b0, port_to_stage} - {1'b0, stage_done};
  assign sram_count_next = sram_count + {7'd0, port_state == PORT_WRITE} - {7'd0, port_state == PORT_READ};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_empty <= 1'b1;
      stage_empty <= 1'b1;
      sram_empty <= 1'b1;
    end else begin
      fifo_empty <= (fifo_count + {2'd0, port_to_fifo | refill_push} - {2'd0, fifo_pop} == 3'd0);
      stage_empty <= (stage_count_next == 2'd0);
      sram_empty <= (sram_count_next == 8'd0);
    end
  end

  // Head connection, registered from the next head. The shared lookup selects a connection's row
  // with it, and the head mux and its wire across the die left no time for that.
  logic [1:0] next_read;
  logic       next_empty;
  logic [5:0] next_port_conn;
  logic [5:0] next_entry_conn;

  assign next_read = rst_n ? (fifo_read + {1'b0, fifo_pop}) : 2'd0;
  assign next_empty = ~rst_n | (fifo_count + {2'd0, port_to_fifo | refill_push} - {2'd0, fifo_pop} == 3'd0);
  assign next_port_conn = (transfer | ~rst_n) ? ack_conn : port_conn;

  always_comb begin
    next_entry_conn = fifo_entry[next_read][255:250];
    if ((port_to_fifo | refill_push) & (fifo_write == next_read)) begin
      next_entry_conn = port_to_fifo ? port_conn : refill_beat[255:250];
    end
  end

  always_ff @(posedge clk) begin
    head_conn <= next_empty ? next_port_conn : next_entry_conn;
  end

  always_comb begin
    if (rst_n & head_valid) begin
      assert (head_conn == head_beat[255:250]);
    end
  end

  // Like rec_ready, ack_ready falls at the first edge that samples the reset pin low
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack_ready <= 1'b0;
    end else begin
      ack_ready <= ({1'b0, stage_count_next} + {2'd0, transfer} <= 3'd1) & (sram_count_next <= 8'd124);
    end
  end

endmodule
