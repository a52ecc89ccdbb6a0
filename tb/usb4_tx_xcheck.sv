// Four-state reset check

`timescale 1ns/1ps

module usb4_tx_xcheck;

  logic         clk_tx;
  logic         clk_ring;
  logic         rst_tx_n;
  logic         rst_ring_n;
  logic [127:0] tp_data [2];
  logic [1:0]   tp_valid;
  logic [1:0]   tp_credit;
  logic [7:0][109:0] phy_word;
  logic [7:0]   phy_clk;
  logic [7:0]   phy_active;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [10:0]  scan_out;
  int           errors;
  int           checked;

  usb4_tx dut (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .tp0_valid      (tp_valid[0]),
    .tp0_data       (tp_data[0]),
    .tp0_credit     (tp_credit[0]),
    .tp1_valid      (tp_valid[1]),
    .tp1_data       (tp_data[1]),
    .tp1_credit     (tp_credit[1]),
    .phy0_word      (phy_word[0]),
    .phy1_word      (phy_word[1]),
    .phy2_word      (phy_word[2]),
    .phy3_word      (phy_word[3]),
    .phy4_word      (phy_word[4]),
    .phy5_word      (phy_word[5]),
    .phy6_word      (phy_word[6]),
    .phy7_word      (phy_word[7]),
    .phy0_clk       (phy_clk[0]),
    .phy1_clk       (phy_clk[1]),
    .phy2_clk       (phy_clk[2]),
    .phy3_clk       (phy_clk[3]),
    .phy4_clk       (phy_clk[4]),
    .phy5_clk       (phy_clk[5]),
    .phy6_clk       (phy_clk[6]),
    .phy7_clk       (phy_clk[7]),
    .phy0_active    (phy_active[0]),
    .phy1_active    (phy_active[1]),
    .phy2_active    (phy_active[2]),
    .phy3_active    (phy_active[3]),
    .phy4_active    (phy_active[4]),
    .phy5_active    (phy_active[5]),
    .phy6_active    (phy_active[6]),
    .phy7_active    (phy_active[7]),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // Drive the clocks at their functional periods
  initial begin
    clk_tx = 1'b0;
    forever #0.34175 clk_tx = !clk_tx;
  end

  initial begin
    clk_ring = 1'b0;
    #1.3;
    forever #5 clk_ring = !clk_ring;
  end

  // Report an unknown control output
  task automatic check_controls(string when);
    logic [63:0] controls;
    controls = {tp_credit, phy_active, phy_clk, ring_out_valid, scan_out};
    checked++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK unknown control output at %0t (%s): credit %b active %b clk %b ring %b scan %b",
                 $realtime, when, tp_credit, phy_active, phy_clk, ring_out_valid, scan_out);
      end
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    tp_valid = 2'b00;
    tp_data[0] = '0;
    tp_data[1] = '0;

    // Hold both resets from the unknown start for their minimum lengths. With
    // +skip_tx_reset the datapath never sees its reset, which must fail.
    rst_tx_n = $test$plusargs("skip_tx_reset") ? 1'b1 : 1'b0;
    rst_ring_n = 1'b0;
    $display("XCHECK resets asserted from the unknown start, datapath reset %s",
             rst_tx_n ? "skipped" : "applied");
    #100;
    rst_ring_n = 1'b1;
    #20;
    rst_tx_n = 1'b1;
    $display("XCHECK resets released");

    // Check from the first div4 edge after the release, which presents the
    // first PHY word. From a power-up start the divider has not run before it.
    // The wait is bounded, since without a reset the clock may never rise.
    fork
      @(posedge phy_clk[0]);
      #200;
    join_any
    disable fork;
    $display("XCHECK checking the control outputs for 2 us from the first PHY clock edge");
    repeat (2000) begin
      @(negedge clk_tx);
      check_controls("after reset");
    end

    // Reset the datapath alone and check again
    if (!$test$plusargs("skip_tx_reset")) begin
      rst_tx_n = 1'b0;
      #30;
      rst_tx_n = 1'b1;
    end
    #100;
    repeat (1000) begin
      @(negedge clk_tx);
      check_controls("after rst_tx_n");
    end

    if (errors == 0) begin
      $display("XCHECK PASS: %0d samples, every control output known", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", errors, checked);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
