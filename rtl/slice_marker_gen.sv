// Marker and training-sequence generator

module slice_marker_gen
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,

  // slot state from the port
  input  logic [1:0]           lane_state,
  output logic                 in_marker,
  output logic [1:0]           applied_state,

  // frame position of the read stage
  output logic                 slot_payload,
  output logic                 slot_type,
  output logic                 slot_parity,
  output logic                 slot_marker,
  output logic                 slot_last,
  output logic                 slot_training,
  output logic                 slot_data,
  output logic [2:0]           block_index,

  // marker beat for the read stage
  output logic [BEAT_BITS-1:0] marker_beat
);

  localparam int LAST_SLOT = BLOCK_SLOTS - 1;
  localparam int LAST_BLOCK = INTERVAL_BLOCKS - 1;

  logic [1:0]           lane_state_q;
  logic [1:0]           requested_state;

  logic [4:0]           slot_next;
  logic [2:0]           block_next;
  logic                 marker_next;

  logic [4:0]           slot_q;
  logic [2:0]           block_q;
  logic                 marker_q;
  logic                 payload_q;
  logic                 type_q;
  logic                 parity_q;
  logic                 last_q;
  logic [1:0]           state_q;
  logic                 marker_report_q;
  logic [7:0]           marker_count_q;

  // Register the requested state at the partition boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_state_q <= STATE_OFF;
    end else begin
      lane_state_q <= lane_state;
    end
  end

  // Treat the reserved code as off
  assign requested_state = (lane_state_q == STATE_TRAINING || lane_state_q == STATE_DATA) ? lane_state_q : STATE_OFF;

  // Find the next slot. The marker stands between payload slots 13 and 14
  // of block 0, and the slot count resumes after it.
  always_comb begin
    slot_next = slot_q;
    block_next = block_q;
    marker_next = 1'b0;
    if (!marker_q) begin
      if (block_q == 3'd0 && slot_q == 5'(MARKER_BEFORE_PAYLOAD - 1)) begin
        slot_next = 5'(MARKER_BEFORE_PAYLOAD);
        marker_next = 1'b1;
      end else begin
        slot_next = slot_q + 1'b1;
        if (slot_q == 5'(LAST_SLOT)) begin
          block_next = block_q + 1'b1;
        end
      end
    end
  end

  // Step through the marker interval, keeping the slot's class in registers
  // because it selects whole beats in the read stage. The new state is taken
  // as the read stage reaches the marker, and the marker already follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      block_q <= '0;
      marker_q <= 1'b0;
      payload_q <= 1'b1;
      type_q <= 1'b0;
      parity_q <= 1'b0;
      last_q <= 1'b0;
      state_q <= STATE_OFF;
    end else if (advance) begin
      slot_q <= slot_next;
      block_q <= block_next;
      marker_q <= marker_next;
      payload_q <= !marker_next && (slot_next < 5'(PAYLOAD_SLOTS));
      type_q <= !marker_next && (slot_next == 5'(TYPE_SLOT));
      parity_q <= !marker_next && (slot_next > 5'(TYPE_SLOT));
      last_q <= (block_next == 3'(LAST_BLOCK)) && (slot_next == 5'(LAST_SLOT));
      if (marker_next) begin
        state_q <= requested_state;
      end
    end
  end

  // Report the marker as the read stage passes it
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_report_q <= 1'b0;
    end else begin
      marker_report_q <= advance && marker_q;
    end
  end

  assign in_marker = marker_report_q;
  assign applied_state = state_q;

  assign slot_marker = marker_q;
  assign slot_payload = payload_q;
  assign slot_type = type_q;
  assign slot_parity = parity_q;
  assign slot_last = last_q;
  assign slot_training = (state_q == STATE_TRAINING);
  assign slot_data = (state_q == STATE_DATA);
  assign block_index = block_q;

  // Count the markers, the first after reset being 0
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count_q <= '0;
    end else if (advance && marker_q) begin
      marker_count_q <= marker_count_q + 1'b1;
    end
  end

  assign marker_beat = {~marker_count_q, marker_count_q, MARKER_PATTERN};

endmodule
