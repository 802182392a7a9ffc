// AHB-Lite register slave with the configuration and counters of the slice.
// The fabric side registers each transfer and answers ID, CONNECTIONS and
// STATUS itself. Every other register lives on the core clock and is reached by
// a four-phase req/ack handshake, with the request held while req is high and
// the response held while ack is high. A fabric reset drops req and the next
// request waits for ack to be low, while a core reset drops ack and makes the
// fabric side answer ERROR.
module ahb_registers #(
  parameter int CONNECTIONS = 64
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic [31:0] cfg_max_ack_delay,
  output logic [31:0] cfg_granularity,
  output logic [31:0] cfg_initial_rtt,
  output logic        clear_valid,
  output logic [5:0]  clear_conn,
  input  logic        clear_done,
  output logic        rtt_read_valid,
  output logic [5:0]  rtt_read_conn,
  input  logic        rtt_read_done,
  input  logic [31:0] rtt_read_smoothed,
  input  logic [31:0] rtt_read_variance,
  input  logic [31:0] rtt_read_min,
  input  logic [31:0] rtt_read_latest,
  input  logic        rtt_read_first,
  input  logic        inc_records_accepted,
  input  logic        inc_records_refused,
  input  logic        inc_ack_frames,
  input  logic        inc_ack_frames_dropped,
  input  logic [1:0]  inc_packets_acked,
  input  logic [1:0]  inc_packets_lost,
  input  logic        inc_descriptors_sent,
  input  logic        inc_pto_expiries
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5831;
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  // Word indices of the core-side registers
  localparam logic [5:0] INDEX_MAX_ACK_DELAY = 6'h04;
  localparam logic [5:0] INDEX_GRANULARITY = 6'h05;
  localparam logic [5:0] INDEX_INITIAL_RTT = 6'h06;
  localparam logic [5:0] INDEX_CLEAR = 6'h08;
  localparam logic [5:0] INDEX_CLEAR_STATUS = 6'h09;
  localparam logic [5:0] INDEX_RTT_SELECT = 6'h0C;
  localparam logic [5:0] INDEX_SMOOTHED_RTT = 6'h0D;
  localparam logic [5:0] INDEX_RTT_VARIANCE = 6'h0E;
  localparam logic [5:0] INDEX_MIN_RTT = 6'h0F;
  localparam logic [5:0] INDEX_LATEST_RTT = 6'h10;
  localparam logic [5:0] INDEX_RTT_VALID = 6'h11;
  localparam logic [5:0] INDEX_COUNTERS = 6'h20;

  localparam logic [23:0] RESET_MAX_ACK_DELAY = 24'd2812500;
  localparam logic [31:0] RESET_GRANULARITY = 32'd112500;
  localparam logic [31:0] RESET_INITIAL_RTT = 32'd37462500;

  // Crossing lines
  logic req;
  logic ack;
  logic core_ready;
  logic req_synced;
  logic ack_synced;
  logic core_ready_synced;

  // The synchronisers are never reset, so each side sees the other's true line
  // level from the first edge after its own reset. The minimum reset lengths
  // flush them at power-up.
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_synced)
  );

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_synced)
  );

  sync_2ff u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  // Fabric side

  // Fabric reset
  logic fabric_rst_n;

  always_ff @(posedge hclk) begin
    fabric_rst_n <= hresetn;
  end

  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_DECODE,
    FABRIC_HOLD,
    FABRIC_WAIT,
    FABRIC_RESPOND,
    FABRIC_ERROR_FIRST,
    FABRIC_ERROR_SECOND
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic          hreadyout_next;
  logic          hresp_next;
  logic          req_next;

  // Address phase
  // Every selected NONSEQ or SEQ transfer gets at least one wait state,
  // because the decode works on registered inputs.
  logic        accept;
  logic        address_clk;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;

  assign accept = fabric_rst_n & hsel & hready & htrans[1] & ((fabric_state == FABRIC_IDLE) | (fabric_state == FABRIC_ERROR_SECOND));

  clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= haddr;
    write <= hwrite;
    size <= hsize;
  end

  // Address decode
  logic       aligned;
  logic [9:0] word_index;
  logic       fabric_hit;
  logic       core_hit;

  assign aligned = address[1:0] == 2'b00;
  assign word_index = address[11:2];

  always_comb begin
    fabric_hit = 1'b0;
    core_hit = 1'b0;
    if (aligned) begin
      case (word_index)
        10'h000,
        10'h001,
        10'h002: fabric_hit = 1'b1;
        10'h004,
        10'h005,
        10'h006,
        10'h008,
        10'h009,
        10'h00C,
        10'h00D,
        10'h00E,
        10'h00F,
        10'h010,
        10'h011,
        10'h020,
        10'h021,
        10'h022,
        10'h023,
        10'h024,
        10'h025,
        10'h026,
        10'h027: core_hit = 1'b1;
        default: ;
      endcase
    end
  end

  // Fabric-side registers
  logic [31:0] fabric_value;

  always_comb begin
    case (word_index[1:0])
      2'd0: fabric_value = ID_VALUE;
      2'd1: fabric_value = 32'(CONNECTIONS);
      default: fabric_value = {31'd0, core_ready_synced};
    endcase
  end

  // Response captured from the core domain
  logic        response_clk;
  logic        response_capture;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_response_error;
  logic [31:0] core_response_data;

  assign response_capture = (fabric_state == FABRIC_WAIT) & core_ready_synced & ack_synced;

  clock_gate u_response_gate (
    .clk       (hclk),
    .enable    (response_capture),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= core_response_error;
    response_data <= core_response_data;
  end

  // Fabric state machine
  // A core-side access starts only while core_ready is seen and ack is low.
  logic        raise;
  logic        hrdata_load;
  logic [31:0] hrdata_next;

  always_comb begin
    fabric_state_next = fabric_state;
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    req_next = req;
    raise = 1'b0;
    hrdata_load = 1'b0;
    hrdata_next = 32'd0;
    case (fabric_state)
      FABRIC_IDLE: begin
        if (accept) begin
          fabric_state_next = FABRIC_DECODE;
          hreadyout_next = 1'b0;
        end
      end
      FABRIC_DECODE,
      FABRIC_HOLD: begin
        if (!fabric_hit && !core_hit) begin
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (size != SIZE_WORD) begin
          fabric_state_next = FABRIC_IDLE;
          hreadyout_next = 1'b1;
          hrdata_load = ~write;
        end else if (fabric_hit) begin
          fabric_state_next = FABRIC_IDLE;
          hreadyout_next = 1'b1;
          hrdata_load = ~write;
          hrdata_next = fabric_value;
        end else if (!core_ready_synced) begin
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
        end else if (ack_synced) begin
          fabric_state_next = FABRIC_HOLD;
        end else begin
          fabric_state_next = FABRIC_WAIT;
          req_next = 1'b1;
          raise = 1'b1;
        end
      end
      FABRIC_WAIT: begin
        if (!core_ready_synced) begin
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
          req_next = 1'b0;
        end else if (ack_synced) begin
          fabric_state_next = FABRIC_RESPOND;
          req_next = 1'b0;
        end
      end
      FABRIC_RESPOND: begin
        if (response_error) begin
          fabric_state_next = FABRIC_ERROR_FIRST;
          hresp_next = 1'b1;
        end else begin
          fabric_state_next = FABRIC_IDLE;
          hreadyout_next = 1'b1;
          hrdata_load = ~write;
          hrdata_next = response_data;
        end
      end
      FABRIC_ERROR_FIRST: begin
        fabric_state_next = FABRIC_ERROR_SECOND;
        hreadyout_next = 1'b1;
      end
      // second ERROR cycle, and the unused state code
      default: begin
        hresp_next = 1'b0;
        if (accept) begin
          fabric_state_next = FABRIC_DECODE;
          hreadyout_next = 1'b0;
        end else begin
          fabric_state_next = FABRIC_IDLE;
        end
      end
    endcase
  end

  // Fabric control registers
  logic fabric_control_clk;

  clock_gate u_fabric_control_gate (
    .clk       (hclk),
    .enable    (~fabric_rst_n | ~hresetn | (fabric_state != FABRIC_IDLE) | accept),
    .scan_en   (scan_en),
    .gated_clk (fabric_control_clk)
  );

  always_ff @(posedge fabric_control_clk) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      // From the edge that first samples hresetn low the bus sees a ready, OKAY slave, and no
      // request is raised there, because hwdata then comes from a master in reset.
      hreadyout <= hreadyout_next | ~hresetn;
      hresp <= hresp_next & hresetn;
      req <= req_next & hresetn;
    end
  end

  // Read data
  logic hrdata_clk;

  clock_gate u_hrdata_gate (
    .clk       (hclk),
    .enable    (hrdata_load),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    hrdata <= hrdata_next;
  end

  // Request fields, held while req is high
  logic        request_clk;
  logic [5:0]  request_index;
  logic        request_write;
  logic [31:0] request_data;

  clock_gate u_request_gate (
    .clk       (hclk),
    .enable    (raise & hresetn),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= address[7:2];
    request_write <= write;
    request_data <= hwdata;
  end

  // Core side

  // Core ready
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_RTT_WAIT,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        ack_next;
  logic        abandoned;
  logic        abandoned_next;
  logic        clear_valid_next;
  logic        rtt_read_valid_next;

  // Command captured from the fabric domain
  logic        command_clk;
  logic        command_capture;
  logic [5:0]  command_index;
  logic        command_write;
  logic [31:0] command_data;

  assign command_capture = (core_state == CORE_IDLE) & req_synced;

  clock_gate u_command_gate (
    .clk       (core_clk),
    .enable    (command_capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_index <= request_index;
    command_write <= request_write;
    command_data <= request_data;
  end

  // Command decode
  logic execute;
  logic write_strobe;
  logic rtt_field;
  logic clear_write;
  logic clear_refused;
  logic clear_accept;
  logic busy;
  logic [5:0] last_conn;

  assign execute = core_state == CORE_EXECUTE;
  assign write_strobe = execute & command_write;
  assign rtt_field = (command_index >= INDEX_SMOOTHED_RTT) & (command_index <= INDEX_RTT_VALID);
  assign clear_write = write_strobe & (command_index == INDEX_CLEAR);
  assign clear_refused = busy | ({1'b0, command_data[5:0]} >= 7'(CONNECTIONS));
  assign clear_accept = clear_write & ~clear_refused;

  // Configuration
  logic        max_ack_delay_clk;
  logic        granularity_clk;
  logic        initial_rtt_clk;
  logic        rtt_select_clk;
  logic [23:0] max_ack_delay;
  logic [31:0] granularity;
  logic [31:0] initial_rtt;
  logic [5:0]  rtt_select;

  clock_gate u_max_ack_delay_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | (write_strobe & (command_index == INDEX_MAX_ACK_DELAY))),
    .scan_en   (scan_en),
    .gated_clk (max_ack_delay_clk)
  );

  clock_gate u_granularity_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | (write_strobe & (command_index == INDEX_GRANULARITY))),
    .scan_en   (scan_en),
    .gated_clk (granularity_clk)
  );

  clock_gate u_initial_rtt_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | (write_strobe & (command_index == INDEX_INITIAL_RTT))),
    .scan_en   (scan_en),
    .gated_clk (initial_rtt_clk)
  );

  clock_gate u_rtt_select_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | (write_strobe & (command_index == INDEX_RTT_SELECT))),
    .scan_en   (scan_en),
    .gated_clk (rtt_select_clk)
  );

  always_ff @(posedge max_ack_delay_clk) begin
    if (!core_rst_n) begin
      max_ack_delay <= RESET_MAX_ACK_DELAY;
    end else begin
      max_ack_delay <= command_data[23:0];
    end
  end

  always_ff @(posedge granularity_clk) begin
    if (!core_rst_n) begin
      granularity <= RESET_GRANULARITY;
    end else begin
      granularity <= command_data;
    end
  end

  always_ff @(posedge initial_rtt_clk) begin
    if (!core_rst_n) begin
      initial_rtt <= RESET_INITIAL_RTT;
    end else begin
      initial_rtt <= command_data;
    end
  end

  always_ff @(posedge rtt_select_clk) begin
    if (!core_rst_n) begin
      rtt_select <= 6'd0;
    end else begin
      rtt_select <= command_data[5:0];
    end
  end

  assign cfg_max_ack_delay = {8'd0, max_ack_delay};
  assign cfg_granularity = granularity;
  assign cfg_initial_rtt = initial_rtt;
  assign rtt_read_conn = rtt_select;

  // Per-connection clear
  logic clear_clk;

  clock_gate u_clear_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | clear_accept | clear_done),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      last_conn <= 6'd0;
    end else if (clear_accept) begin
      busy <= 1'b1;
      last_conn <= command_data[5:0];
    end else begin
      busy <= 1'b0;
    end
  end

  assign clear_conn = last_conn;

  // Counters
  logic [1:0]  counter_step [8];
  logic [31:0] counter_value [8];

  assign counter_step[0] = {1'b0, inc_records_accepted};
  assign counter_step[1] = {1'b0, inc_records_refused};
  assign counter_step[2] = {1'b0, inc_ack_frames};
  assign counter_step[3] = {1'b0, inc_ack_frames_dropped};
  assign counter_step[4] = inc_packets_acked;
  assign counter_step[5] = inc_packets_lost;
  assign counter_step[6] = {1'b0, inc_descriptors_sent};
  assign counter_step[7] = {1'b0, inc_pto_expiries};

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (~core_rst_n | (counter_step[index] != 2'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + {30'd0, counter_step[index]};
      end
    end

    assign counter_value[index] = count;
  end

  // Read data of the core-side registers
  logic [31:0] register_value;
  logic [31:0] rtt_value;

  always_comb begin
    case (command_index)
      INDEX_MAX_ACK_DELAY: register_value = cfg_max_ack_delay;
      INDEX_GRANULARITY: register_value = granularity;
      INDEX_INITIAL_RTT: register_value = initial_rtt;
      INDEX_CLEAR_STATUS: register_value = {18'd0, last_conn, 7'd0, busy};
      INDEX_RTT_SELECT: register_value = {26'd0, rtt_select};
      default: register_value = 32'd0;
    endcase
    if (command_index[5:3] == INDEX_COUNTERS[5:3]) begin
      register_value = counter_value[command_index[2:0]];
    end
  end

  // The connection-state word means nothing before the first sample, so
  // every field reads 0 until then.
  always_comb begin
    case (command_index)
      INDEX_SMOOTHED_RTT: rtt_value = rtt_read_smoothed;
      INDEX_RTT_VARIANCE: rtt_value = rtt_read_variance;
      INDEX_MIN_RTT: rtt_value = rtt_read_min;
      INDEX_LATEST_RTT: rtt_value = rtt_read_latest;
      default: rtt_value = {31'd0, rtt_read_first};
    endcase
    if (!rtt_read_first) begin
      rtt_value = 32'd0;
    end
  end

  // Core state machine
  // An RTT read whose req falls before the estimator answers is abandoned,
  // and its answer is dropped without an ack.
  logic respond;

  always_comb begin
    core_state_next = core_state;
    ack_next = ack;
    abandoned_next = abandoned;
    clear_valid_next = 1'b0;
    rtt_read_valid_next = 1'b0;
    respond = 1'b0;
    case (core_state)
      CORE_IDLE: begin
        if (req_synced) begin
          core_state_next = CORE_EXECUTE;
        end
      end
      CORE_EXECUTE: begin
        if (rtt_field && !command_write) begin
          core_state_next = CORE_RTT_WAIT;
          abandoned_next = 1'b0;
          rtt_read_valid_next = 1'b1;
        end else begin
          core_state_next = CORE_ACKED;
          ack_next = 1'b1;
          respond = 1'b1;
          clear_valid_next = clear_accept;
        end
      end
      CORE_RTT_WAIT: begin
        if (!req_synced) begin
          abandoned_next = 1'b1;
        end
        if (rtt_read_done) begin
          if (abandoned || !req_synced) begin
            core_state_next = CORE_IDLE;
          end else begin
            core_state_next = CORE_ACKED;
            ack_next = 1'b1;
            respond = 1'b1;
          end
        end
      end
      CORE_ACKED: begin
        if (!req_synced) begin
          core_state_next = CORE_IDLE;
          ack_next = 1'b0;
        end
      end
    endcase
  end

  // Core control registers
  logic core_control_clk;

  clock_gate u_core_control_gate (
    .clk       (core_clk),
    .enable    (~core_rst_n | (core_state != CORE_IDLE) | req_synced),
    .scan_en   (scan_en),
    .gated_clk (core_control_clk)
  );

  always_ff @(posedge core_control_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      abandoned <= 1'b0;
      clear_valid <= 1'b0;
      rtt_read_valid <= 1'b0;
    end else begin
      core_state <= core_state_next;
      ack <= ack_next;
      abandoned <= abandoned_next;
      clear_valid <= clear_valid_next;
      rtt_read_valid <= rtt_read_valid_next;
    end
  end

  // Response, held while ack is high
  logic response_source_clk;

  clock_gate u_core_response_gate (
    .clk       (core_clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_source_clk)
  );

  always_ff @(posedge response_source_clk) begin
    core_response_error <= clear_write & clear_refused;
    core_response_data <= execute ? register_value : rtt_value;
  end

endmodule
