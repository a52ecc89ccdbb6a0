// Lane slice

module usb4_tx_slice
  import usb4_tx_pkg::*;
#(
  parameter int SKEW_DEPTH = 31
) (
  input  logic                 clk_div2,
  input  logic                 clk_div4,
  input  logic                 clk_ring,
  input  logic                 rst_div,
  input  logic                 ring_rst,

  // lane beats from the port
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [1:0]           in_kind,
  input  logic                 in_valid,
  input  logic [1:0]           lane_state,
  output logic                 in_credit,
  output logic                 in_marker,

  // PHY
  output logic [PHY_BITS-1:0]  phy_word,
  output logic                 phy_clk,
  output logic                 phy_active,

  // register ring
  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 scan_in,
  output logic                 scan_out,
  input  logic                 scan_ring_in,
  output logic                 scan_ring_out
);

  localparam int ADVANCE_READ = 0;
  localparam int ADVANCE_CODE = 1;
  localparam int ADVANCE_FRAME = 2;
  localparam int ADVANCE_SKEW = 3;
  localparam int ADVANCE_COPIES = 4;

  logic                 rst_fifo_q;
  logic                 rst_read_q;
  logic                 rst_code_q;
  logic                 rst_frame_q;
  logic                 rst_skew_q;
  logic                 rst_gear_q;
  logic                 rst_config_q;
  logic                 ring_rst_q;
  logic [ADVANCE_COPIES-1:0] advance;

  logic                 fifo_read;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [1:0]           head_kind;

  logic                 slot_payload;
  logic                 slot_type;
  logic                 slot_parity;
  logic                 slot_marker;
  logic                 slot_last;
  logic                 slot_training;
  logic                 slot_data;
  logic [2:0]           block_index;
  logic [BEAT_BITS-1:0] marker_beat;
  logic [1:0]           applied_state;

  logic                 read_valid;
  logic [BEAT_BITS-1:0] read_data;
  logic                 read_codeword;
  logic                 read_parity;
  logic                 read_use_parity;
  logic                 read_active;

  logic                 coded_valid;
  logic [BEAT_BITS-1:0] coded_data;
  logic                 coded_active;

  logic [BEAT_BITS-1:0] delayed_data;
  logic                 delayed_active;

  logic [SKEW_BITS-1:0] delay;
  logic                 bypass;
  logic                 running;
  logic                 config_request;
  logic [SKEW_BITS-1:0] config_skew;
  logic                 config_acknowledge;

  // Register the resets. Every slice leaves reset on the same div4 edge, and
  // the div2 logic takes the same registers. Each unit has a copy of its own
  // to keep the fanout small.
  always_ff @(posedge clk_div4) begin
    rst_fifo_q <= rst_div;
    rst_read_q <= rst_div;
    rst_code_q <= rst_div;
    rst_frame_q <= rst_div;
    rst_skew_q <= rst_div;
    rst_gear_q <= rst_div;
    rst_config_q <= rst_div;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_q <= ring_rst;
  end

  // Datapath
  slice_in_fifo u_in_fifo (
    .clk        (clk_div2),
    .rst        (rst_fifo_q),
    .test_mode  (test_mode),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_kind    (in_kind),
    .in_credit  (in_credit),
    .read       (fifo_read),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_kind  (head_kind)
  );

  slice_scrambler u_scrambler (
    .clk            (clk_div2),
    .rst            (rst_read_q),
    .advance        (advance[ADVANCE_READ]),
    .slot_payload   (slot_payload),
    .slot_type      (slot_type),
    .slot_parity    (slot_parity),
    .slot_marker    (slot_marker),
    .slot_last      (slot_last),
    .slot_training  (slot_training),
    .slot_data      (slot_data),
    .block_index    (block_index),
    .marker_beat    (marker_beat),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_kind      (head_kind),
    .read           (fifo_read),
    .out_valid      (read_valid),
    .out_data       (read_data),
    .out_codeword   (read_codeword),
    .out_parity     (read_parity),
    .out_use_parity (read_use_parity),
    .out_active     (read_active)
  );

  slice_rs_encoder u_rs_encoder (
    .clk           (clk_div2),
    .rst           (rst_code_q),
    .advance       (advance[ADVANCE_CODE]),
    .in_valid      (read_valid),
    .in_data       (read_data),
    .in_codeword   (read_codeword),
    .in_parity     (read_parity),
    .in_use_parity (read_use_parity),
    .in_active     (read_active),
    .out_valid     (coded_valid),
    .out_data      (coded_data),
    .out_active    (coded_active)
  );

  slice_marker_gen u_marker_gen (
    .clk           (clk_div2),
    .rst           (rst_frame_q),
    .advance       (advance[ADVANCE_FRAME]),
    .lane_state    (lane_state),
    .in_marker     (in_marker),
    .applied_state (applied_state),
    .slot_payload  (slot_payload),
    .slot_type     (slot_type),
    .slot_parity   (slot_parity),
    .slot_marker   (slot_marker),
    .slot_last     (slot_last),
    .slot_training (slot_training),
    .slot_data     (slot_data),
    .block_index   (block_index),
    .marker_beat   (marker_beat)
  );

  slice_skew_line #(
    .DEPTH (SKEW_DEPTH)
  ) u_skew_line (
    .clk        (clk_div2),
    .rst        (rst_skew_q),
    .test_mode  (test_mode),
    .advance    (advance[ADVANCE_SKEW]),
    .delay      (delay),
    .bypass     (bypass),
    .in_data    (coded_data),
    .in_active  (coded_active),
    .out_data   (delayed_data),
    .out_active (delayed_active)
  );

  // Only the two stages that are empty after reset carry invalid beats. They
  // reach the gearbox before a delay can be set, so the valid flag bypasses
  // the skew line.
  slice_gearbox #(
    .ADVANCE_COPIES (ADVANCE_COPIES)
  ) u_gearbox (
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst        (rst_gear_q),
    .rst_div    (rst_div),
    .in_valid   (coded_valid),
    .in_data    (delayed_data),
    .in_active  (delayed_active),
    .advance    (advance),
    .phy_word   (phy_word),
    .phy_active (phy_active)
  );

  // Forward div4 with the words
  clk_buf u_phy_clk_buf (
    .clk_in  (clk_div4),
    .clk_out (phy_clk)
  );

  // Configuration
  slice_config_sync u_config_sync (
    .clk         (clk_div2),
    .rst         (rst_config_q),
    .request     (config_request),
    .held_skew   (config_skew),
    .acknowledge (config_acknowledge),
    .delay       (delay),
    .bypass      (bypass),
    .running     (running)
  );

  slice_regs #(
    .SKEW_DEPTH (SKEW_DEPTH)
  ) u_regs (
    .clk                (clk_ring),
    .rst                (ring_rst_q),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .datapath_state     (applied_state),
    .datapath_running   (running),
    .config_request     (config_request),
    .config_skew        (config_skew),
    .config_acknowledge (config_acknowledge)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 1'b0;
  assign scan_ring_out = 1'b0;

  // Check the port rules. Note that lane_state may change with beats still
  // held when a port reset begins, before rst_div arrives.
  assert property (@(posedge clk_div2) disable iff (rst_frame_q) !in_valid || (applied_state == STATE_DATA))
    else $error("beat sent to a slot that is not in the data state");
  assert property (@(posedge clk_div2) disable iff (rst_frame_q) !(in_credit && in_marker))
    else $error("credit and marker in one cycle");
  assert property (@(posedge clk_div4) rst_div |=> (phy_word == '0) && !phy_active)
    else $error("PHY word sent on a div4 edge that sampled rst_div");

endmodule
