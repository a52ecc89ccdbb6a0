// Parent level with usb4_tx as u_tx

module usb4_tx_parent (
  input        pll_clk,
  input        ring_clk,
  output [7:0] phy_clk
);

  usb4_tx u_tx (
    .clk_tx    (pll_clk),
    .clk_ring  (ring_clk),
    .test_mode (1'b0),
    .phy0_clk  (phy_clk[0]),
    .phy1_clk  (phy_clk[1]),
    .phy2_clk  (phy_clk[2]),
    .phy3_clk  (phy_clk[3]),
    .phy4_clk  (phy_clk[4]),
    .phy5_clk  (phy_clk[5]),
    .phy6_clk  (phy_clk[6]),
    .phy7_clk  (phy_clk[7])
  );

endmodule
