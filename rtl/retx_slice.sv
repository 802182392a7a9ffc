// Transmit-side retransmission scheduler slice of the QUIC offload engine
module retx_slice
  import retx_pkg::*;
#(
  parameter int CONNECTIONS = 32
) (
  // clock, reset and scan
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  // Scan inputs are stitched to the chains by the flow's scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]            scan_out,

  // send records
  input  logic                   rec_valid,
  output logic                   rec_ready,
  input  logic [5:0]             rec_conn,
  input  logic [61:0]            rec_pn,
  input  logic [31:0]            rec_time,
  input  logic [15:0]            rec_size,
  input  logic [23:0]            rec_buffer,
  input  logic [15:0]            rec_frame_offset,
  input  logic                   rec_ack_eliciting,
  output logic [CONNECTIONS-1:0] rec_ring_full,
  input  logic [31:0]            time_now,

  // rebuild descriptors
  output logic                   rbd_valid,
  input  logic                   rbd_ready,
  output logic [5:0]             rbd_conn,
  output logic [61:0]            rbd_pn,
  output logic [1:0]             rbd_pn_length,
  output logic [23:0]            rbd_buffer,
  output logic [15:0]            rbd_frame_offset,
  output logic [15:0]            rbd_size,

  // ACK beats
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [5:0]             ack_conn,
  input  logic                   ack_first,
  input  logic                   ack_last,
  input  logic [2:0]             ack_count,
  input  logic [61:0]            ack_largest,
  input  logic [31:0]            ack_delay,
  input  logic [63:0]            ack_gap,
  input  logic [63:0]            ack_range,

  // pointer releases and byte reports
  output logic [1:0]             rel_valid,
  input  logic                   rel_ready,
  output logic [47:0]            rel_buffer,
  output logic                   cc_valid,
  input  logic                   cc_ready,
  output logic [5:0]             cc_conn,
  output logic [23:0]            cc_acked_bytes,
  output logic [23:0]            cc_lost_bytes,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core reset and time base, registered at the port
  logic        rst_n;
  logic [31:0] time_registered;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    time_registered <= time_now;
  end

  // Configuration and counters
  logic [31:0] cfg_max_ack_delay;
  logic [31:0] cfg_granularity;
  logic [31:0] cfg_initial_rtt;
  logic        clear_valid;
  logic [5:0]  clear_conn;
  logic        clear_done;
  logic        rtt_read_valid;
  logic [5:0]  rtt_read_conn;
  logic        rtt_read_done;
  logic [31:0] rtt_read_smoothed;
  logic [31:0] rtt_read_variance;
  logic [31:0] rtt_read_min;
  logic [31:0] rtt_read_latest;
  logic        rtt_read_first;
  logic        inc_records_accepted;
  logic        inc_records_refused;
  logic        inc_ack_frames;
  logic        inc_ack_frames_dropped;
  logic [1:0]  inc_packets_acked;
  logic [1:0]  inc_packets_lost;
  logic        inc_descriptors_sent;
  logic        inc_pto_expiries;

  // Intake to banks
  logic [3:0]                  pool_valid;
  logic [3:0][5:0]             pool_conn;
  logic [3:0][4:0]             pool_slot;
  logic [3:0][RECORD_BITS-1:0] pool_word;
  logic [3:0]                  pool_written;

  // Refusals
  logic        refuse_valid;
  logic [23:0] refuse_buffer;
  logic        refuse_pop;

  // PTO arming
  logic        arm_valid;
  logic [5:0]  arm_conn;
  logic [31:0] arm_time;

  // Connection lookup
  logic [3:0]      lookup_request;
  logic [3:0][5:0] lookup_conn;
  logic [3:0]      lookup_grant;
  logic [61:0]     lookup_next_pn;
  logic [61:0]     lookup_largest;
  logic            lookup_largest_valid;
  logic [5:0]      lookup_span;
  logic [5:0]      lookup_queued;
  logic [31:0]     lookup_in_flight;
  logic [31:0]     lookup_held;
  logic [31:0]     lookup_aux;

  // Slot updates
  logic        mark_valid;
  logic [5:0]  mark_conn;
  logic [31:0] mark_mask;
  logic        free_valid;
  logic [5:0]  free_conn;
  logic [31:0] free_mask;
  logic [31:0] wait_mask;
  logic [1:0]  enqueue_count;
  logic        number_valid;
  logic [5:0]  number_conn;
  logic [61:0] number_next_pn;
  logic        discard_valid;
  logic [5:0]  discard_conn;
  logic        largest_update;
  logic [5:0]  largest_conn;
  logic [61:0] largest_value;
  logic [CONNECTIONS-1:0] retire_candidate;
  logic [CONNECTIONS-1:0] lost_waiting;
  logic        retire_checked;
  logic [5:0]  retire_conn;

  // Clear
  logic        clearing;
  logic [5:0]  clearing_conn;
  logic        clear_start;
  logic        clear_commit;
  logic        clear_mark_request;
  logic [31:0] clear_mark_mask;
  logic        clear_mark_grant;
  logic        walker_idle;
  logic        clear_frames_pending;

  // ACK beats
  logic         arrive_valid;
  logic [5:0]   arrive_conn;
  logic         head_valid;
  logic [255:0] head_beat;
  logic [5:0]   head_conn;
  logic         head_pop;

  // Loss detector
  logic        detector_mark_request;
  logic        detector_mark_evaluation;
  logic [5:0]  detector_mark_conn;
  logic [31:0] detector_lost_mask;
  logic [31:0] detector_retire_mask;
  logic        detector_mark_grant;
  logic        evaluate_valid;
  logic [5:0]  evaluate_conn;
  logic [31:0] evaluate_time;
  logic [6:0]  evaluate_largest;
  logic        acknowledged_valid;
  logic [5:0]  acknowledged_conn;
  logic [CONNECTIONS-1:0] evaluation_pending;
  logic        detector_rtt_request;
  logic [5:0]  detector_rtt_conn;
  logic        detector_rtt_grant;
  logic        detector_rtt_done;
  logic [31:0] detector_smoothed;
  logic [31:0] detector_variance;
  logic [31:0] detector_latest;
  logic        other_valid;
  logic [5:0]  other_conn;
  logic [4:0]  other_slot;
  logic        other_grant;
  logic        other_data_valid;
  logic [31:0] other_send_time;

  // RTT samples
  logic        sample_valid;
  logic [5:0]  sample_conn;
  logic [31:0] sample_latest;
  logic [23:0] sample_ack_delay;
  logic        sample_room;

  // Walker lanes
  logic [1:0]           lane_valid;
  logic [1:0][5:0]      lane_conn;
  logic [1:0][4:0]      lane_slot;
  logic [1:0]           lane_data_valid;
  record_fields_t [1:0] lane_fields;

  // Rebuild queue
  logic [1:0]             descriptor_valid;
  descriptor_t [1:0]      descriptor;
  logic                   descriptor_room;
  logic [CONNECTIONS-1:0] epoch;
  logic                   discard_request;
  logic [23:0]            discard_buffer;
  logic                   discard_grant;

  // Release and report FIFOs
  logic [1:0]  push_valid;
  logic [47:0] push_buffer;
  logic        push_room;
  logic        report_valid;
  logic [5:0]  report_conn;
  logic [23:0] report_acked;
  logic [23:0] report_lost;
  logic        report_room;

  record_intake #(
    .CONNECTIONS(CONNECTIONS)
  ) u_record_intake (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .port_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_conn            (rec_conn),
    .rec_pn              (rec_pn),
    .rec_time            (rec_time),
    .rec_size            (rec_size),
    .rec_buffer          (rec_buffer),
    .rec_frame_offset    (rec_frame_offset),
    .rec_ack_eliciting   (rec_ack_eliciting),
    .rec_ring_full       (rec_ring_full),
    .pool_valid          (pool_valid),
    .pool_conn           (pool_conn),
    .pool_slot           (pool_slot),
    .pool_word           (pool_word),
    .pool_written        (pool_written),
    .refuse_valid        (refuse_valid),
    .refuse_buffer       (refuse_buffer),
    .refuse_pop          (refuse_pop),
    .arm_valid           (arm_valid),
    .arm_conn            (arm_conn),
    .arm_time            (arm_time),
    .lookup_request      (lookup_request),
    .lookup_conn         (lookup_conn),
    .lookup_grant        (lookup_grant),
    .lookup_next_pn      (lookup_next_pn),
    .lookup_largest      (lookup_largest),
    .lookup_largest_valid(lookup_largest_valid),
    .lookup_span         (lookup_span),
    .lookup_queued       (lookup_queued),
    .lookup_in_flight    (lookup_in_flight),
    .lookup_held         (lookup_held),
    .lookup_aux          (lookup_aux),
    .mark_valid          (mark_valid),
    .mark_conn           (mark_conn),
    .mark_mask           (mark_mask),
    .free_valid          (free_valid),
    .free_conn           (free_conn),
    .free_mask           (free_mask),
    .wait_mask           (wait_mask),
    .enqueue_count       (enqueue_count),
    .number_valid        (number_valid),
    .number_conn         (number_conn),
    .number_next_pn      (number_next_pn),
    .discard_valid       (discard_valid),
    .discard_conn        (discard_conn),
    .largest_update      (largest_update),
    .largest_conn        (largest_conn),
    .largest_value       (largest_value),
    .retire_candidate    (retire_candidate),
    .retire_checked      (retire_checked),
    .lost_waiting        (lost_waiting),
    .retire_conn         (retire_conn),
    .clear_valid         (clear_valid),
    .clear_conn          (clear_conn),
    .clear_done          (clear_done),
    .clearing            (clearing),
    .clearing_conn       (clearing_conn),
    .clear_start         (clear_start),
    .clear_commit        (clear_commit),
    .clear_mark_request  (clear_mark_request),
    .clear_mark_mask     (clear_mark_mask),
    .clear_mark_grant    (clear_mark_grant),
    .walker_idle         (walker_idle),
    .clear_frames_pending(clear_frames_pending),
    .inc_records_accepted(inc_records_accepted),
    .inc_records_refused (inc_records_refused)
  );

  record_banks u_record_banks (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_conn       (lane_conn),
    .lane_slot       (lane_slot),
    .lane_data_valid (lane_data_valid),
    .lane_fields     (lane_fields),
    .pool_valid      (pool_valid),
    .pool_conn       (pool_conn),
    .pool_slot       (pool_slot),
    .pool_word       (pool_word),
    .pool_written    (pool_written),
    .other_valid     (other_valid),
    .other_conn      (other_conn),
    .other_slot      (other_slot),
    .other_grant     (other_grant),
    .other_data_valid(other_data_valid),
    .other_send_time (other_send_time)
  );

  ack_buffer u_ack_buffer (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_conn   (ack_conn),
    .ack_first  (ack_first),
    .ack_last   (ack_last),
    .ack_count  (ack_count),
    .ack_largest(ack_largest),
    .ack_delay  (ack_delay),
    .ack_gap    (ack_gap),
    .ack_range  (ack_range),
    .time_now   (time_registered),
    .arrive_valid(arrive_valid),
    .arrive_conn(arrive_conn),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .head_conn  (head_conn),
    .head_pop   (head_pop)
  );

  range_walker #(
    .CONNECTIONS(CONNECTIONS)
  ) u_range_walker (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .arrive_valid          (arrive_valid),
    .arrive_conn           (arrive_conn),
    .head_valid            (head_valid),
    .head_beat             (head_beat),
    .head_lookup_conn      (head_conn),
    .head_pop              (head_pop),
    .ack_lookup_request    (lookup_request[1]),
    .ack_lookup_conn       (lookup_conn[1]),
    .ack_lookup_grant      (lookup_grant[1]),
    .house_lookup_request  (lookup_request[3]),
    .house_lookup_conn     (lookup_conn[3]),
    .house_lookup_grant    (lookup_grant[3]),
    .lookup_next_pn        (lookup_next_pn),
    .lookup_largest        (lookup_largest),
    .lookup_largest_valid  (lookup_largest_valid),
    .lookup_span           (lookup_span),
    .lookup_queued         (lookup_queued),
    .lookup_in_flight      (lookup_in_flight),
    .lookup_held           (lookup_held),
    .lookup_aux            (lookup_aux),
    .mark_valid            (mark_valid),
    .mark_conn             (mark_conn),
    .mark_mask             (mark_mask),
    .free_valid            (free_valid),
    .free_conn             (free_conn),
    .free_mask             (free_mask),
    .wait_mask             (wait_mask),
    .enqueue_count         (enqueue_count),
    .largest_update        (largest_update),
    .largest_conn          (largest_conn),
    .largest_value         (largest_value),
    .retire_candidate      (retire_candidate),
    .retire_checked        (retire_checked),
    .lost_waiting          (lost_waiting),
    .retire_conn           (retire_conn),
    .pool_valid            (pool_valid),
    .pool_conn             (pool_conn),
    .pool_slot             (pool_slot),
    .clearing              (clearing),
    .clearing_conn         (clearing_conn),
    .clear_commit          (clear_commit),
    .clear_mark_request    (clear_mark_request),
    .clear_mark_mask       (clear_mark_mask),
    .clear_mark_grant      (clear_mark_grant),
    .walker_idle           (walker_idle),
    .clear_frames_pending  (clear_frames_pending),
    .detector_mark_request (detector_mark_request),
    .detector_mark_evaluation (detector_mark_evaluation),
    .detector_mark_conn    (detector_mark_conn),
    .detector_lost_mask    (detector_lost_mask),
    .detector_retire_mask  (detector_retire_mask),
    .detector_mark_grant   (detector_mark_grant),
    .evaluate_valid        (evaluate_valid),
    .evaluate_conn         (evaluate_conn),
    .evaluate_time         (evaluate_time),
    .evaluate_largest      (evaluate_largest),
    .acknowledged_valid    (acknowledged_valid),
    .acknowledged_conn     (acknowledged_conn),
    .evaluation_pending    (evaluation_pending),
    .sample_valid          (sample_valid),
    .sample_conn           (sample_conn),
    .sample_latest         (sample_latest),
    .sample_ack_delay      (sample_ack_delay),
    .sample_room           (sample_room),
    .lane_valid            (lane_valid),
    .lane_conn             (lane_conn),
    .lane_slot             (lane_slot),
    .lane_data_valid       (lane_data_valid),
    .lane_fields           (lane_fields),
    .descriptor_valid      (descriptor_valid),
    .descriptor            (descriptor),
    .descriptor_room       (descriptor_room),
    .epoch                 (epoch),
    .refuse_valid          (refuse_valid),
    .refuse_buffer         (refuse_buffer),
    .refuse_pop            (refuse_pop),
    .discard_request       (discard_request),
    .discard_buffer        (discard_buffer),
    .discard_grant         (discard_grant),
    .push_valid            (push_valid),
    .push_buffer           (push_buffer),
    .push_room             (push_room),
    .report_valid          (report_valid),
    .report_conn           (report_conn),
    .report_acked          (report_acked),
    .report_lost           (report_lost),
    .report_room           (report_room),
    .inc_ack_frames        (inc_ack_frames),
    .inc_ack_frames_dropped(inc_ack_frames_dropped),
    .inc_packets_acked     (inc_packets_acked),
    .inc_packets_lost      (inc_packets_lost)
  );

  rtt_estimator #(
    .CONNECTIONS(CONNECTIONS)
  ) u_rtt_estimator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .max_ack_delay     (cfg_max_ack_delay),
    .initial_rtt       (cfg_initial_rtt),
    .sample_valid      (sample_valid),
    .sample_conn       (sample_conn),
    .sample_latest     (sample_latest),
    .sample_ack_delay  (sample_ack_delay),
    .sample_room       (sample_room),
    .detector_request  (detector_rtt_request),
    .detector_conn     (detector_rtt_conn),
    .detector_grant    (detector_rtt_grant),
    .detector_done     (detector_rtt_done),
    .detector_smoothed (detector_smoothed),
    .detector_variance (detector_variance),
    .detector_latest   (detector_latest),
    .register_request  (rtt_read_valid),
    .register_conn     (rtt_read_conn),
    .register_done     (rtt_read_done),
    .register_smoothed (rtt_read_smoothed),
    .register_variance (rtt_read_variance),
    .register_min      (rtt_read_min),
    .register_latest   (rtt_read_latest),
    .register_first    (rtt_read_first),
    .clear_commit      (clear_commit),
    .clearing_conn     (clearing_conn)
  );

  loss_detector #(
    .CONNECTIONS(CONNECTIONS)
  ) u_loss_detector (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .time_now            (time_registered),
    .granularity         (cfg_granularity),
    .max_ack_delay       (cfg_max_ack_delay),
    .arm_valid           (arm_valid),
    .arm_conn            (arm_conn),
    .arm_time            (arm_time),
    .evaluate_valid      (evaluate_valid),
    .evaluate_conn       (evaluate_conn),
    .evaluate_time       (evaluate_time),
    .evaluate_largest    (evaluate_largest),
    .acknowledged_valid  (acknowledged_valid),
    .acknowledged_conn   (acknowledged_conn),
    .evaluation_pending  (evaluation_pending),
    .lookup_request      (lookup_request[2]),
    .lookup_conn         (lookup_conn[2]),
    .lookup_grant        (lookup_grant[2]),
    .lookup_next_pn      (lookup_next_pn),
    .lookup_largest      (lookup_largest),
    .lookup_largest_valid(lookup_largest_valid),
    .lookup_in_flight    (lookup_in_flight),
    .lookup_aux          (lookup_aux),
    .rtt_request         (detector_rtt_request),
    .rtt_conn            (detector_rtt_conn),
    .rtt_grant           (detector_rtt_grant),
    .rtt_done            (detector_rtt_done),
    .rtt_smoothed        (detector_smoothed),
    .rtt_variance        (detector_variance),
    .rtt_latest          (detector_latest),
    .read_valid          (other_valid),
    .read_conn           (other_conn),
    .read_slot           (other_slot),
    .read_grant          (other_grant),
    .read_data_valid     (other_data_valid),
    .read_send_time      (other_send_time),
    .mark_request        (detector_mark_request),
    .mark_evaluation     (detector_mark_evaluation),
    .mark_conn           (detector_mark_conn),
    .mark_lost           (detector_lost_mask),
    .mark_retire         (detector_retire_mask),
    .mark_grant          (detector_mark_grant),
    .marked_valid        (mark_valid),
    .marked_conn         (mark_conn),
    .marked_mask         (mark_mask),
    .clearing            (clearing),
    .clearing_conn       (clearing_conn),
    .clear_commit        (clear_commit),
    .inc_pto_expiries    (inc_pto_expiries)
  );

  renumberer #(
    .CONNECTIONS(CONNECTIONS)
  ) u_renumberer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .port_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .push_valid          (descriptor_valid),
    .push_descriptor     (descriptor),
    .push_room           (descriptor_room),
    .rbd_valid           (rbd_valid),
    .rbd_ready           (rbd_ready),
    .rbd_conn            (rbd_conn),
    .rbd_pn              (rbd_pn),
    .rbd_pn_length       (rbd_pn_length),
    .rbd_buffer          (rbd_buffer),
    .rbd_frame_offset    (rbd_frame_offset),
    .rbd_size            (rbd_size),
    .lookup_request      (lookup_request[0]),
    .lookup_conn         (lookup_conn[0]),
    .lookup_grant        (lookup_grant[0]),
    .lookup_next_pn      (lookup_next_pn),
    .lookup_largest      (lookup_largest),
    .lookup_largest_valid(lookup_largest_valid),
    .number_valid        (number_valid),
    .number_conn         (number_conn),
    .number_next_pn      (number_next_pn),
    .discard_valid       (discard_valid),
    .discard_conn        (discard_conn),
    .discard_request     (discard_request),
    .discard_buffer      (discard_buffer),
    .discard_grant       (discard_grant),
    .clear_start         (clear_start),
    .clearing_conn       (clearing_conn),
    .epoch               (epoch),
    .inc_descriptors_sent(inc_descriptors_sent)
  );

  release_report u_release_report (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_buffer   (push_buffer),
    .push_room     (push_room),
    .report_valid  (report_valid),
    .report_conn   (report_conn),
    .report_acked  (report_acked),
    .report_lost   (report_lost),
    .report_room   (report_room),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_buffer    (rel_buffer),
    .cc_valid      (cc_valid),
    .cc_ready      (cc_ready),
    .cc_conn       (cc_conn),
    .cc_acked_bytes(cc_acked_bytes),
    .cc_lost_bytes (cc_lost_bytes)
  );

  ahb_registers #(
    .CONNECTIONS(CONNECTIONS)
  ) u_ahb_registers (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_en               (scan_en),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hburst                (hburst),
    .hprot                 (hprot),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .cfg_max_ack_delay     (cfg_max_ack_delay),
    .cfg_granularity       (cfg_granularity),
    .cfg_initial_rtt       (cfg_initial_rtt),
    .clear_valid           (clear_valid),
    .clear_conn            (clear_conn),
    .clear_done            (clear_done),
    .rtt_read_valid        (rtt_read_valid),
    .rtt_read_conn         (rtt_read_conn),
    .rtt_read_done         (rtt_read_done),
    .rtt_read_smoothed     (rtt_read_smoothed),
    .rtt_read_variance     (rtt_read_variance),
    .rtt_read_min          (rtt_read_min),
    .rtt_read_latest       (rtt_read_latest),
    .rtt_read_first        (rtt_read_first),
    .inc_records_accepted  (inc_records_accepted),
    .inc_records_refused   (inc_records_refused),
    .inc_ack_frames        (inc_ack_frames),
    .inc_ack_frames_dropped(inc_ack_frames_dropped),
    .inc_packets_acked     (inc_packets_acked),
    .inc_packets_lost      (inc_packets_lost),
    .inc_descriptors_sent  (inc_descriptors_sent),
    .inc_pto_expiries      (inc_pto_expiries)
  );

endmodule
