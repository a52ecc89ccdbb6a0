// Scan shift bench of the top

`timescale 1ns/1ps

module scan_top_tb;

  import scan_chains_pkg::*;

  logic        clk;
  logic [10:0] chain_in;
  logic [10:0] chain_out;

  // Run the shift clock at 100 MHz on both clock pins
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Hold the chain order that the ports below assume
  initial begin
    if (CHAINS != 11) begin
      $fatal(1, "scan: the trace found %0d chains, the top has 11", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (NAME[chain] != $sformatf("scan_in[%0d]", chain)) begin
        $fatal(1, "scan: chain %0d of the trace is %s", chain, NAME[chain]);
      end
    end
  end

  // Functional inputs stay unknown to show that no chain depends on them
  usb4_tx dut (
    .clk_tx         (clk),
    .clk_ring       (clk),
    .rst_tx_n       (1'bx),
    .rst_ring_n     (1'bx),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (chain_in),
    .scan_out       (chain_out),
    .tp0_valid      (1'bx),
    .tp0_data       ('x),
    .tp0_credit     (),
    .tp1_valid      (1'bx),
    .tp1_data       ('x),
    .tp1_credit     (),
    .ring_in_valid  (1'bx),
    .ring_in_data   ('x),
    .ring_out_valid (),
    .ring_out_data  (),
    .phy0_word      (),
    .phy0_clk       (),
    .phy0_active    (),
    .phy1_word      (),
    .phy1_clk       (),
    .phy1_active    (),
    .phy2_word      (),
    .phy2_clk       (),
    .phy2_active    (),
    .phy3_word      (),
    .phy3_clk       (),
    .phy3_active    (),
    .phy4_word      (),
    .phy4_clk       (),
    .phy4_active    (),
    .phy5_word      (),
    .phy5_clk       (),
    .phy5_active    (),
    .phy6_word      (),
    .phy6_clk       (),
    .phy6_active    (),
    .phy7_word      (),
    .phy7_clk       (),
    .phy7_active    ()
  );

  scan_shift_check check (
    .clk       (clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

endmodule
