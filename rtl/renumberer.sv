// Rebuild queue and packet renumbering.
// Lost records queue as descriptors in one 512-entry FIFO whose even entries live in one macro and odd
// entries in the other, written through a one-cycle staging register and read ahead into a four-entry
// output FIFO. A descriptor gets its packet number only after its handshake on rbd_: the number is read
// from the connection's counter three cycles later, once every record sent up to the handshake has
// been counted, and rbd_pn with its length is driven from edge h+5 to edge h+6.
module renumberer
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // descriptors from the walker
  input  logic [1:0]             push_valid,
  input  descriptor_t [1:0]      push_descriptor,
  output logic                   push_room,

  // rebuild descriptors
  output logic                   rbd_valid,
  input  logic                   rbd_ready,
  output logic [5:0]             rbd_conn,
  output logic [61:0]            rbd_pn,
  output logic [1:0]             rbd_pn_length,
  output logic [23:0]            rbd_buffer,
  output logic [15:0]            rbd_frame_offset,
  output logic [15:0]            rbd_size,

  // number lookup and commit
  output logic                   lookup_request,
  output logic [5:0]             lookup_conn,
  input  logic                   lookup_grant,
  input  logic [61:0]            lookup_next_pn,
  input  logic [61:0]            lookup_largest,
  input  logic                   lookup_largest_valid,
  output logic                   number_valid,
  output logic [5:0]             number_conn,
  output logic [61:0]            number_next_pn,

  // descriptors dropped by a clear
  output logic                   discard_valid,
  output logic [5:0]             discard_conn,
  output logic                   discard_request,
  output logic [23:0]            discard_buffer,
  input  logic                   discard_grant,

  // clear
  input  logic                   clear_start,
  input  logic [5:0]             clearing_conn,
  output logic [CONNECTIONS-1:0] epoch,

  output logic                   inc_descriptors_sent
);

  // Connection number as an index of the per-connection arrays, out-of-range numbers on entry 0
  localparam int INDEX_BITS = $clog2(CONNECTIONS);

  function automatic logic [INDEX_BITS-1:0] conn_index(input logic [5:0] value);
    return ({26'd0, value} < CONNECTIONS) ? value[INDEX_BITS-1:0] : '0;
  endfunction

  // Wide increment and difference in two halves, the upper half formed for both carries, so that
  // no carry runs across all 62 bits
  function automatic logic [61:0] increment(input logic [61:0] value);
    logic [31:0] low;
    low = {1'b0, value[30:0]} + 32'd1;
    return {low[31] ? (value[61:31] + 31'd1) : value[61:31], low[30:0]};
  endfunction

  function automatic logic [62:0] difference(input logic [61:0] a, input logic [61:0] b);
    logic [31:0] low;
    logic [31:0] high_same;
    logic [31:0] high_borrow;
    low = {1'b0, a[30:0]} - {1'b0, b[30:0]};
    high_same = {1'b0, a[61:31]} - {1'b0, b[61:31]};
    high_borrow = {1'b0, a[61:31]} + {1'b1, ~b[61:31]};
    return {low[31] ? high_borrow : high_same, low[30:0]};
  endfunction

  // Epoch per connection, toggled when a clear starts
  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch[c] <= 1'b0;
      end else if (clear_start & (clearing_conn == c)) begin
        epoch[c] <= ~epoch[c];
      end
    end
  end

  // Write staging
  logic [1:0]        stage_valid;
  descriptor_t [1:0] stage_entry;
  logic [1:0][8:0]   stage_pointer;
  logic [8:0]        write_pointer;
  logic [8:0]        written_pointer;
  logic [8:0]        read_pointer;
  logic [9:0]        stored;
  logic [1:0]        push_count;
  logic              stage_clock;

  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   ((push_valid != 2'b00) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (push_valid[0]) begin
      stage_entry[0] <= push_descriptor[0];
      stage_entry[1] <= push_descriptor[1];
    end else begin
      stage_entry[0] <= push_descriptor[1];
    end
    stage_pointer[0] <= write_pointer;
    stage_pointer[1] <= write_pointer + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      write_pointer <= '0;
      written_pointer <= '0;
    end else begin
      stage_valid <= (push_count == 2'd2) ? 2'b11 : ((push_count == 2'd1) ? 2'b01 : 2'b00);
      write_pointer <= write_pointer + {7'd0, push_count};
      written_pointer <= written_pointer + {8'd0, stage_valid[0]} + {8'd0, stage_valid[1]};
    end
  end

  // Macro ports: staged writes first, then the read ahead
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_write_address;
  logic [1:0][63:0] macro_write_word;
  logic             read_issue;
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write_enable;
  logic [1:0][7:0]  macro_address;
  logic [1:0][63:0] macro_word;
  // Bit 63 of a queue word is written zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      read_word_even;
  logic [63:0]      read_word_odd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]       sram_count;
  logic [2:0]       out_count;
  logic [1:0]       reads_in_flight;

  always_comb begin
    macro_write = '0;
    macro_write_address = '0;
    macro_write_word = '0;
    for (int i = 0; i < 2; i++) begin
      if (stage_valid[i]) begin
        macro_write[stage_pointer[i][0]] = 1'b1;
        macro_write_address[stage_pointer[i][0]] = stage_pointer[i][8:1];
        macro_write_word[stage_pointer[i][0]] = {1'b0, stage_entry[i]};
      end
    end
  end

  assign sram_count = written_pointer - read_pointer;
  assign read_issue = (sram_count != 9'd0) & ({1'b0, out_count} + {2'd0, reads_in_flight} < 4'd4)
                    & ~macro_write[read_pointer[0]];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m] = macro_write[m] | (read_issue & (read_pointer[0] == 1'(m)));
      macro_write_enable[m] = macro_write[m];
      macro_address[m] = macro_write[m] ? macro_write_address[m] : read_pointer[8:1];
      macro_word[m] = macro_write_word[m];
    end
  end

  sram_256x64 u_queue_even (
    .clk  (clk),
    .ce   (macro_enable[0]),
    .we   (macro_write_enable[0]),
    .addr (macro_address[0]),
    .wdata(macro_word[0]),
    .rdata(read_word_even)
  );

  sram_256x64 u_queue_odd (
    .clk  (clk),
    .ce   (macro_enable[1]),
    .we   (macro_write_enable[1]),
    .addr (macro_address[1]),
    .wdata(macro_word[1]),
    .rdata(read_word_odd)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + {8'd0, read_issue};
    end
  end

  // Read registers beside the macros
  logic        read_done;
  logic        read_odd;
  logic        read_landed;
  descriptor_t read_register;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_done <= read_issue;
      read_landed <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_pointer[0];
  end

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_done | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_register <= read_odd ? read_word_odd[62:0] : read_word_even[62:0];
  end

  // Output FIFO
  descriptor_t out_entry [4];
  logic [1:0]  out_read;
  logic [1:0]  out_write;
  logic        out_pop;
  descriptor_t out_head;
  logic        out_head_stale;

  assign out_head = out_entry[out_read];
  assign out_head_stale = (out_head.epoch != epoch[conn_index(out_head.conn)]);

  for (genvar i = 0; i < 4; i++) begin : g_out
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((read_landed & (out_write == 2'(i))) | ~rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    descriptor_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= read_register;
    end

    assign out_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
      reads_in_flight <= '0;
    end else begin
      out_read <= out_read + {1'b0, out_pop};
      out_write <= out_write + {1'b0, read_landed};
      out_count <= out_count + {2'd0, read_landed} - {2'd0, out_pop};
      reads_in_flight <= reads_in_flight + {1'b0, read_issue} - {1'b0, read_landed};
    end
  end

  // Room for two more pushes after this edge
  logic [9:0] stored_next;

  // The pointers wrap at 512, so the difference is taken at their own width
  assign stored = {1'b0, write_pointer - read_pointer};
  assign stored_next = stored + {8'd0, push_count} - {9'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_room <= 1'b0;
    end else begin
      push_room <= (stored_next <= 10'd508);
    end
  end

  // Output register and withdrawal of a descriptor whose connection is being cleared
  logic        handshake;
  logic        output_stale;
  logic        output_epoch;
  logic        output_load;
  logic        discard_busy;
  logic        withdraw;
  logic        head_discard;
  logic        output_clock;

  assign handshake = rbd_valid & rbd_ready;
  assign output_stale = rbd_valid & (output_epoch != epoch[conn_index(rbd_conn)]);
  assign withdraw = output_stale & ~handshake & ~discard_busy;
  assign output_load = (out_count != 3'd0) & ~out_head_stale & ((~rbd_valid & ~output_stale) | handshake);
  assign head_discard = (out_count != 3'd0) & out_head_stale & ~discard_busy & ~withdraw;
  assign out_pop = output_load | head_discard;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    rbd_conn <= out_head.conn;
    rbd_buffer <= out_head.buffer;
    rbd_frame_offset <= out_head.frame_offset;
    rbd_size <= out_head.size;
    output_epoch <= out_head.epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !port_rst_n) begin
      rbd_valid <= 1'b0;
    end else if (output_load) begin
      rbd_valid <= 1'b1;
    end else if (handshake | withdraw) begin
      rbd_valid <= 1'b0;
    end
  end

  // Discard register toward the pointer release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_busy <= 1'b0;
    end else if (withdraw | head_discard) begin
      discard_busy <= 1'b1;
    end else if (discard_grant) begin
      discard_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (withdraw) begin
      discard_buffer <= rbd_buffer;
      discard_conn <= rbd_conn;
    end else if (head_discard) begin
      discard_buffer <= out_head.buffer;
      discard_conn <= out_head.conn;
    end
  end

  assign discard_request = discard_busy;
  assign discard_valid = discard_grant;

  // Numbering: five edges after the handshake
  logic [3:0]      number_stage_valid;
  logic [3:0][5:0] number_stage_conn;
  logic            number_lookup_done;
  logic [5:0]      number_lookup_conn;
  logic [61:0]     last_next_pn;
  logic [61:0]     number;
  logic [62:0]     unacked;
  logic [1:0]      length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_stage_valid <= '0;
      inc_descriptors_sent <= 1'b0;
    end else begin
      number_stage_valid <= {number_stage_valid[2:0], handshake};
      inc_descriptors_sent <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    number_stage_conn <= {number_stage_conn[2:0], rbd_conn};
  end

  assign lookup_request = number_stage_valid[3];
  assign lookup_conn = number_stage_conn[3];

  // The number is taken in a fixed cycle, so the lookup port always serves it first
  always_comb begin
    if (rst_n) begin
      assert (!lookup_request || lookup_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_lookup_done <= 1'b0;
    end else begin
      number_lookup_done <= lookup_request;
    end
  end

  always_ff @(posedge clk) begin
    number_lookup_conn <= lookup_conn;
  end

  // A number handed out in the edge that captured this lookup is forwarded. The choice is made a
  // cycle ahead, from the two lookups in a row.
  logic number_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_forward <= 1'b0;
    end else begin
      number_forward <= number_lookup_done & (number_lookup_conn == lookup_conn);
    end
  end

  assign number = number_forward ? last_next_pn : lookup_next_pn;
  // Both candidates are subtracted and incremented beside each other, and the forward flag only
  // chooses the results
  logic [62:0] unacked_forward;
  logic [62:0] unacked_lookup;

  assign unacked_forward = difference(last_next_pn, lookup_largest);
  assign unacked_lookup = difference(lookup_next_pn, lookup_largest);
  assign unacked = lookup_largest_valid ? (number_forward ? unacked_forward : unacked_lookup) : {&number, number_next_pn};

  always_comb begin
    if (unacked < 63'h80) begin
      length = 2'd0;
    end else if (unacked < 63'h8000) begin
      length = 2'd1;
    end else if (unacked < 63'h80_0000) begin
      length = 2'd2;
    end else begin
      length = 2'd3;
    end
  end

  assign number_valid = number_lookup_done;
  assign number_conn = number_lookup_conn;
  assign number_next_pn = number_forward ? increment(last_next_pn) : increment(lookup_next_pn);

  always_ff @(posedge clk) begin
    if (number_lookup_done) begin
      last_next_pn <= number_next_pn;
      rbd_pn <= number;
      rbd_pn_length <= length;
    end
  end

endmodule
