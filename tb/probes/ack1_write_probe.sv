// Connection-state write of each measured one-range ACK, seen inside the slice

module ack1_write_probe;

  localparam int WINDOW = 200;

  // Edges are numbered as the bench numbers them. This block runs on the rising edge before the
  // edge's updates land, so the bench's cycle still holds the previous count.
  longint edge_count;
  int     measured = 0;
  bit     active = 0;
  int     conn;
  longint largest;
  logic [4:0]  slot;
  logic [23:0] buffer;
  longint start;
  longint marked;
  longint written;
  longint released;

  task automatic close();
    string text;
    text = $sformatf("conn %0d largest %0d", conn, largest);
    if (written < 0)
      $display("ack1_write: FAIL %s: no connection-state write within %0d cycles", text, WINDOW);
    else if (marked < 0 || marked > written)
      $display("ack1_write: FAIL %s: status of the largest not marked by the write at +%0d", text, written);
    else
      $display("ack1_write: %s status +%0d write +%0d release +%0d", text, marked, written, released);
    active = 0;
  endtask

  always @(posedge retx_slice_tb.core_clk) begin
    edge_count = retx_slice_tb.cycle + 1;

    if (active) begin
      // status of the largest, from the ACK path's mark
      if (marked < 0 && retx_slice_tb.dut.mark_valid && retx_slice_tb.dut.u_range_walker.ack_grant
          && int'(retx_slice_tb.dut.mark_conn) == conn && retx_slice_tb.dut.mark_mask[slot])
        marked = edge_count - start;

      // connection-state write, checked against the sample the model took
      if (written < 0 && retx_slice_tb.dut.u_rtt_estimator.chip_enable
          && retx_slice_tb.dut.u_rtt_estimator.write_enable
          && int'(retx_slice_tb.dut.u_rtt_estimator.op_conn) == conn) begin
        written = edge_count - start;
        if (retx_slice_tb.dut.u_rtt_estimator.write_word[127:96] !== retx_slice_tb.model.rtt[conn].latest)
          $display("ack1_write: FAIL conn %0d largest %0d: write +%0d holds latest %0d, the model %0d", conn,
                   largest, written, retx_slice_tb.dut.u_rtt_estimator.write_word[127:96],
                   retx_slice_tb.model.rtt[conn].latest);
      end

      // The release of the largest is counted here as well, and it must agree with the bench's count
      for (int lane = 0; lane < 2; lane++)
        if (released < 0 && retx_slice_tb.rel_ready && retx_slice_tb.rel_valid[lane]
            && retx_slice_tb.rel_buffer[24 * lane +: 24] == buffer) begin
          released = edge_count - start;
          if (retx_slice_tb.measured != released)
            $display("ack1_write: FAIL conn %0d largest %0d: release at +%0d, the bench counts +%0d", conn, largest,
                     released, retx_slice_tb.measured);
        end

      if ((written >= 0 && released >= 0) || edge_count - start >= WINDOW)
        close();
    end

    // first beat of a measured one-range ACK
    if (retx_slice_tb.ack_valid && retx_slice_tb.ack_ready && retx_slice_tb.ack_first
        && retx_slice_tb.beat.tag == 1) begin
      if (active)
        close();
      measured++;
      active = 1;
      conn = int'(retx_slice_tb.ack_conn);
      largest = longint'(retx_slice_tb.ack_largest);
      slot = retx_slice_tb.ack_largest[4:0];
      buffer = retx_slice_tb.measure_buffer;
      start = edge_count;
      marked = -1;
      written = -1;
      released = -1;
      if (retx_slice_tb.measure_start != start)
        $display("ack1_write: FAIL conn %0d largest %0d: beat at edge %0d, the bench starts at %0d", conn, largest,
                 start, retx_slice_tb.measure_start);
    end
  end

  final begin
    if (active)
      close();
    $display("ack1_write: measured %0d", measured);
  end

endmodule

bind retx_slice_tb ack1_write_probe ack1_write_probe();
