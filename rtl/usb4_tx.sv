// USB4 v2 transmit block

module usb4_tx
  import usb4_tx_pkg::*;
(
  // clocks, resets and test
  input  logic                 clk_tx,
  input  logic                 clk_ring,
  input  logic                 rst_tx_n,
  input  logic                 rst_ring_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [10:0]          scan_in,
  output logic [10:0]          scan_out,

  // transport interface
  input  logic                 tp0_valid,
  input  logic [WORD_BITS-1:0] tp0_data,
  output logic                 tp0_credit,
  input  logic                 tp1_valid,
  input  logic [WORD_BITS-1:0] tp1_data,
  output logic                 tp1_credit,

  // register ring
  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  // PHY interface
  output logic [PHY_BITS-1:0]  phy0_word,
  output logic                 phy0_clk,
  output logic                 phy0_active,
  output logic [PHY_BITS-1:0]  phy1_word,
  output logic                 phy1_clk,
  output logic                 phy1_active,
  output logic [PHY_BITS-1:0]  phy2_word,
  output logic                 phy2_clk,
  output logic                 phy2_active,
  output logic [PHY_BITS-1:0]  phy3_word,
  output logic                 phy3_clk,
  output logic                 phy3_active,
  output logic [PHY_BITS-1:0]  phy4_word,
  output logic                 phy4_clk,
  output logic                 phy4_active,
  output logic [PHY_BITS-1:0]  phy5_word,
  output logic                 phy5_clk,
  output logic                 phy5_active,
  output logic [PHY_BITS-1:0]  phy6_word,
  output logic                 phy6_clk,
  output logic                 phy6_active,
  output logic [PHY_BITS-1:0]  phy7_word,
  output logic                 phy7_clk,
  output logic                 phy7_active
);

  localparam int SLICES = 8;

  logic                          clk_root;
  logic                          clk_div2;
  logic                          clk_div4;
  logic [1:0]                    phase;
  logic                          tx_reset;
  logic                          ring_reset;
  logic                          div_run;
  logic                          div_clear;
  logic                          rst_div;
  logic [1:0]                    datapath_reset;

  // slot interface, slice s on slot s mod 4 of port s / 4
  logic [SLICES-1:0][BEAT_BITS-1:0] slot_data;
  logic [SLICES-1:0][1:0]           slot_kind;
  logic [SLICES-1:0]                slot_valid;
  logic [SLICES-1:0][1:0]           lane_state;
  logic [SLICES-1:0]                slot_credit;
  logic [SLICES-1:0]                slot_marker;

  // ring links; link k enters ring position k
  logic [RING_NODES:0]              link_valid;
  logic [RING_NODES:0][31:0]        link_data;

  // ring-domain scan chain through the slices
  logic [SLICES:0]                  scan_ring;

  // Clock divider and roots
  tx_clock_div u_clkdiv (
    .clk_tx    (clk_tx),
    .test_mode (test_mode),
    .run       (div_run),
    .clear     (div_clear),
    .clk_root  (clk_root),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .phase     (phase)
  );

  // Synchronize the reset pins
  sync_2ff u_tx_reset_sync (
    .clk (clk_root),
    .rst (1'b0),
    .d   (!rst_tx_n),
    .q   (tx_reset)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (!rst_ring_n),
    .q   (ring_reset)
  );

  tx_reset_seq u_reset_seq (
    .clk            (clk_root),
    .rst_sync       (tx_reset),
    .phase          (phase),
    .div_run        (div_run),
    .div_clear      (div_clear),
    .rst_div        (rst_div),
    .datapath_reset (datapath_reset)
  );

  // Ring order: port 0, slices 0 to 3, port 1, slices 4 to 7
  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;
  assign ring_out_valid = link_valid[RING_NODES];
  assign ring_out_data = link_data[RING_NODES];

  // Port 0 and its slices
  tx_port u_port0 (
    .clk            (clk_root),
    .rst            (datapath_reset[0]),
    .test_mode      (test_mode),
    .phase_odd      (phase[0]),
    .clk_ring       (clk_ring),
    .ring_rst       (ring_reset),
    .tp_valid       (tp0_valid),
    .tp_data        (tp0_data),
    .tp_credit      (tp0_credit),
    .ring_in_valid  (link_valid[0]),
    .ring_in_data   (link_data[0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_data  (link_data[1]),
    .slot_data      (slot_data[3:0]),
    .slot_kind      (slot_kind[3:0]),
    .slot_valid     (slot_valid[3:0]),
    .lane_state     (lane_state[3:0]),
    .slot_credit    (slot_credit[3:0]),
    .slot_marker    (slot_marker[3:0])
  );

  usb4_tx_slice u_slice0 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[0]),
    .in_kind        (slot_kind[0]),
    .in_valid       (slot_valid[0]),
    .lane_state     (lane_state[0]),
    .in_credit      (slot_credit[0]),
    .in_marker      (slot_marker[0]),
    .phy_word       (phy0_word),
    .phy_clk        (phy0_clk),
    .phy_active     (phy0_active),
    .ring_in_valid  (link_valid[1]),
    .ring_in_data   (link_data[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_data  (link_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0]),
    .scan_ring_in   (scan_ring[0]),
    .scan_ring_out  (scan_ring[1])
  );

  usb4_tx_slice u_slice1 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[1]),
    .in_kind        (slot_kind[1]),
    .in_valid       (slot_valid[1]),
    .lane_state     (lane_state[1]),
    .in_credit      (slot_credit[1]),
    .in_marker      (slot_marker[1]),
    .phy_word       (phy1_word),
    .phy_clk        (phy1_clk),
    .phy_active     (phy1_active),
    .ring_in_valid  (link_valid[2]),
    .ring_in_data   (link_data[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_data  (link_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1]),
    .scan_ring_in   (scan_ring[1]),
    .scan_ring_out  (scan_ring[2])
  );

  usb4_tx_slice u_slice2 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[2]),
    .in_kind        (slot_kind[2]),
    .in_valid       (slot_valid[2]),
    .lane_state     (lane_state[2]),
    .in_credit      (slot_credit[2]),
    .in_marker      (slot_marker[2]),
    .phy_word       (phy2_word),
    .phy_clk        (phy2_clk),
    .phy_active     (phy2_active),
    .ring_in_valid  (link_valid[3]),
    .ring_in_data   (link_data[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_data  (link_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2]),
    .scan_ring_in   (scan_ring[2]),
    .scan_ring_out  (scan_ring[3])
  );

  usb4_tx_slice u_slice3 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[3]),
    .in_kind        (slot_kind[3]),
    .in_valid       (slot_valid[3]),
    .lane_state     (lane_state[3]),
    .in_credit      (slot_credit[3]),
    .in_marker      (slot_marker[3]),
    .phy_word       (phy3_word),
    .phy_clk        (phy3_clk),
    .phy_active     (phy3_active),
    .ring_in_valid  (link_valid[4]),
    .ring_in_data   (link_data[4]),
    .ring_out_valid (link_valid[5]),
    .ring_out_data  (link_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3]),
    .scan_ring_in   (scan_ring[3]),
    .scan_ring_out  (scan_ring[4])
  );

  // Port 1 and its slices
  tx_port u_port1 (
    .clk            (clk_root),
    .rst            (datapath_reset[1]),
    .test_mode      (test_mode),
    .phase_odd      (phase[0]),
    .clk_ring       (clk_ring),
    .ring_rst       (ring_reset),
    .tp_valid       (tp1_valid),
    .tp_data        (tp1_data),
    .tp_credit      (tp1_credit),
    .ring_in_valid  (link_valid[5]),
    .ring_in_data   (link_data[5]),
    .ring_out_valid (link_valid[6]),
    .ring_out_data  (link_data[6]),
    .slot_data      (slot_data[7:4]),
    .slot_kind      (slot_kind[7:4]),
    .slot_valid     (slot_valid[7:4]),
    .lane_state     (lane_state[7:4]),
    .slot_credit    (slot_credit[7:4]),
    .slot_marker    (slot_marker[7:4])
  );

  usb4_tx_slice u_slice4 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[4]),
    .in_kind        (slot_kind[4]),
    .in_valid       (slot_valid[4]),
    .lane_state     (lane_state[4]),
    .in_credit      (slot_credit[4]),
    .in_marker      (slot_marker[4]),
    .phy_word       (phy4_word),
    .phy_clk        (phy4_clk),
    .phy_active     (phy4_active),
    .ring_in_valid  (link_valid[6]),
    .ring_in_data   (link_data[6]),
    .ring_out_valid (link_valid[7]),
    .ring_out_data  (link_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4]),
    .scan_ring_in   (scan_ring[4]),
    .scan_ring_out  (scan_ring[5])
  );

  usb4_tx_slice u_slice5 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[5]),
    .in_kind        (slot_kind[5]),
    .in_valid       (slot_valid[5]),
    .lane_state     (lane_state[5]),
    .in_credit      (slot_credit[5]),
    .in_marker      (slot_marker[5]),
    .phy_word       (phy5_word),
    .phy_clk        (phy5_clk),
    .phy_active     (phy5_active),
    .ring_in_valid  (link_valid[7]),
    .ring_in_data   (link_data[7]),
    .ring_out_valid (link_valid[8]),
    .ring_out_data  (link_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5]),
    .scan_ring_in   (scan_ring[5]),
    .scan_ring_out  (scan_ring[6])
  );

  usb4_tx_slice u_slice6 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[6]),
    .in_kind        (slot_kind[6]),
    .in_valid       (slot_valid[6]),
    .lane_state     (lane_state[6]),
    .in_credit      (slot_credit[6]),
    .in_marker      (slot_marker[6]),
    .phy_word       (phy6_word),
    .phy_clk        (phy6_clk),
    .phy_active     (phy6_active),
    .ring_in_valid  (link_valid[8]),
    .ring_in_data   (link_data[8]),
    .ring_out_valid (link_valid[9]),
    .ring_out_data  (link_data[9]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6]),
    .scan_ring_in   (scan_ring[6]),
    .scan_ring_out  (scan_ring[7])
  );

  usb4_tx_slice u_slice7 (
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_ring       (clk_ring),
    .rst_div        (rst_div),
    .ring_rst       (ring_reset),
    .in_data        (slot_data[7]),
    .in_kind        (slot_kind[7]),
    .in_valid       (slot_valid[7]),
    .lane_state     (lane_state[7]),
    .in_credit      (slot_credit[7]),
    .in_marker      (slot_marker[7]),
    .phy_word       (phy7_word),
    .phy_clk        (phy7_clk),
    .phy_active     (phy7_active),
    .ring_in_valid  (link_valid[9]),
    .ring_in_data   (link_data[9]),
    .ring_out_valid (link_valid[10]),
    .ring_out_data  (link_data[10]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7]),
    .scan_ring_in   (scan_ring[7]),
    .scan_ring_out  (scan_ring[8])
  );

  // Chain the slices' ring-domain scan; chains 8 and 9 of the top are stitched after placement
  assign scan_ring[0] = scan_in[10];
  assign scan_out[10] = scan_ring[SLICES];
  assign scan_out[9:8] = 2'b00;

endmodule
