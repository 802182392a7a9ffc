// Shared sizes, record layout and job format of the retransmission scheduler slice
package retx_pkg;

  // Connection-state word and record word sizes
  localparam int RECORD_BITS = 128;
  localparam int STATE_BITS = 256;

  // Record fields kept after the read register (record word bits [120:32])
  typedef struct packed {
    logic        eliciting;
    logic [15:0] frame_offset;
    logic [23:0] buffer;
    logic [15:0] size;
    logic [31:0] send_time;
  } record_fields_t;

  // Rebuild queue entry
  typedef struct packed {
    logic        epoch;
    logic [5:0]  conn;
    logic [23:0] buffer;
    logic [15:0] frame_offset;
    logic [15:0] size;
  } descriptor_t;

  // Work handed to the walker with a mark
  typedef struct packed {
    logic [5:0]  conn;
    logic [31:0] ack_mask;
    logic [31:0] lost_mask;
    logic [31:0] retire_mask;
    logic        quiet;
    logic        requeue;
    logic        from_ack;
    logic        frame_start;
    logic        frame_end;
    logic        report;
    logic        sample;
    logic [4:0]  largest_slot;
    logic        largest_first;
    logic [31:0] frame_time;
    logic [23:0] ack_delay;
    logic [6:0]  frame_largest;
    logic        queue_direct;
    logic [4:0]  base;
    logic [31:0] slots_by_age;
    logic [31:0] occupied_by_age;
  } job_t;

  // Deadline modes
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_LOSS = 2'd1;
  localparam logic [1:0] MODE_PTO = 2'd2;
  localparam logic [1:0] MODE_ARM = 2'd3;

endpackage
