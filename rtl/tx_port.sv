// Transmit port

module tx_port
  import usb4_tx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic                      phase_odd,
  input  logic                      clk_ring,
  input  logic                      ring_rst,

  // transport interface
  input  logic                      tp_valid,
  input  logic [WORD_BITS-1:0]      tp_data,
  output logic                      tp_credit,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,

  // slices of the port
  output logic [3:0][BEAT_BITS-1:0] slot_data,
  output logic [3:0][1:0]           slot_kind,
  output logic [3:0]                slot_valid,
  output logic [3:0][1:0]           lane_state,
  input  logic [3:0]                slot_credit,
  input  logic [3:0]                slot_marker
);

  logic                      group_step;
  logic                      slot_step;

  logic                      fifo_valid;
  logic [WORD_BITS-1:0]      fifo_data;
  logic                      fifo_ready;
  logic                      buffer_valid;
  logic [WORD_BITS-1:0]      buffer_data;
  logic                      buffer_ready;

  logic                      lanes_on;
  logic                      three_lanes;
  logic                      reversed;
  logic                      stopped;
  logic                      credit_ready;
  logic                      changing;
  logic [7:0]                switch_marker;
  logic                      issue;
  logic                      partial;
  logic [3:0]                active_slots;
  logic [3:0][1:0]           state_request;

  logic                      beat_valid;
  logic [1:0]                beat_kind;
  logic [2:0][BEAT_BITS-1:0] beat_data;
  logic [3:0]                credit_sample;
  logic                      marker_sample;

  logic                      cfg_request;
  logic                      cfg_three_lanes;
  logic                      cfg_reversed;
  logic                      cfg_ack;
  logic                      target_three_lanes;
  logic                      target_reversed;
  logic                      target_valid;
  logic                      target_missing;
  logic                      cfg_wanted;

  // Step strobes: groups enter the beat registers on the edges into phases
  // 0 and 2, the slot registers on the edges into phases 1 and 3. Each has
  // its own register for its fanout.
  always_ff @(posedge clk) begin
    group_step <= !phase_odd;
    slot_step <= phase_odd;
  end

  tx_ingress_fifo u_ingress (
    .clk       (clk),
    .rst       (rst),
    .tp_valid  (tp_valid),
    .tp_data   (tp_data),
    .tp_credit (tp_credit),
    .out_valid (fifo_valid),
    .out_data  (fifo_data),
    .out_ready (fifo_ready)
  );

  tx_stripe_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .change_pending (changing),
    .in_valid       (fifo_valid),
    .in_data        (fifo_data),
    .in_ready       (fifo_ready),
    .out_valid      (buffer_valid),
    .out_data       (buffer_data),
    .out_ready      (buffer_ready)
  );

  tx_striper u_striper (
    .clk          (clk),
    .rst          (rst),
    .group_step   (group_step),
    .lanes_on     (lanes_on),
    .three_lanes  (three_lanes),
    .stopped      (stopped),
    .credit_ready (credit_ready),
    .issue        (issue),
    .partial      (partial),
    .in_valid     (buffer_valid),
    .in_data      (buffer_data),
    .in_ready     (buffer_ready),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data)
  );

  tx_lane_map u_lane_map (
    .clk           (clk),
    .rst           (rst),
    .slot_step     (slot_step),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_data     (beat_data),
    .reversed      (reversed),
    .active_slots  (active_slots),
    .state_request (state_request),
    .slot_data     (slot_data),
    .slot_kind     (slot_kind),
    .slot_valid    (slot_valid),
    .lane_state    (lane_state),
    .slot_credit   (slot_credit),
    .slot_marker   (slot_marker),
    .credit_sample (credit_sample),
    .marker_sample (marker_sample)
  );

  tx_port_ctrl u_ctrl (
    .clk                (clk),
    .rst                (rst),
    .group_step         (group_step),
    .target_three_lanes (target_three_lanes),
    .target_reversed    (target_reversed),
    .target_valid       (target_valid),
    .credit_sample      (credit_sample),
    .marker_sample      (marker_sample),
    .issue              (issue),
    .partial            (partial),
    .lanes_on           (lanes_on),
    .three_lanes        (three_lanes),
    .reversed           (reversed),
    .stopped            (stopped),
    .credit_ready       (credit_ready),
    .active_slots       (active_slots),
    .state_request      (state_request),
    .changing           (changing),
    .switch_marker      (switch_marker)
  );

  // Registers on the ring and the LANE_CFG transfer
  tx_port_regs u_regs (
    .clk_ring           (clk_ring),
    .ring_rst           (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .status_lanes       ({lanes_on, three_lanes}),
    .status_reversed    (reversed),
    .status_changing    (changing),
    .status_enabled     (!rst),
    .status_wants_cfg   (cfg_wanted),
    .status_slot_states (state_request),
    .status_switch      (switch_marker),
    .cfg_request        (cfg_request),
    .cfg_three_lanes    (cfg_three_lanes),
    .cfg_reversed       (cfg_reversed),
    .cfg_ack            (cfg_ack)
  );

  tx_cfg_receive u_cfg (
    .clk                (clk),
    .rst                (rst),
    .cfg_request        (cfg_request),
    .cfg_three_lanes    (cfg_three_lanes),
    .cfg_reversed       (cfg_reversed),
    .cfg_ack            (cfg_ack),
    .target_three_lanes (target_three_lanes),
    .target_reversed    (target_reversed),
    .target_valid       (target_valid),
    .target_missing     (target_missing),
    .wanting            (cfg_wanted)
  );

endmodule
