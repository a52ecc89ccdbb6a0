// Scan shift bench of the slice

`timescale 1ns/1ps

module scan_slice_tb;

  import scan_chains_pkg::*;

  logic              clk;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  // Run the shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the chain order that the ports below assume
  initial begin
    if (CHAINS != 2 || NAME[0] != "scan_in" || NAME[1] != "scan_ring_in") begin
      $fatal(1, "scan: chain order of the trace does not match the slice bench");
    end
  end

  // In shift the top bypasses its divider, so div2 and div4 are both the test clock.
  // Functional inputs stay unknown to show that no chain depends on them.
  usb4_tx_slice dut (
    .clk_div2      (clk),
    .clk_div4      (clk),
    .clk_ring      (clk),
    .rst_div       (1'bx),
    .ring_rst      (1'bx),
    .in_data       ('x),
    .in_kind       ('x),
    .in_valid      (1'bx),
    .lane_state    ('x),
    .in_credit     (),
    .in_marker     (),
    .phy_word      (),
    .phy_clk       (),
    .phy_active    (),
    .ring_in_valid (1'bx),
    .ring_in_data  ('x),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (chain_in[0]),
    .scan_out      (chain_out[0]),
    .scan_ring_in  (chain_in[1]),
    .scan_ring_out (chain_out[1])
  );

  scan_shift_check check (
    .clk       (clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

endmodule
