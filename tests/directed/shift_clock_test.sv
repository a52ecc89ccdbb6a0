// Shift clock test

`timescale 1ns/1ps

module shift_clock_test;
  import usb4_tx_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int CLOCKS = 10;

  logic                clk_tx = 1'b0;
  logic                clk_ring = 1'b0;
  logic                rst_tx_n = 1'b0;
  logic                rst_ring_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [10:0]         scan_in = '0;
  logic [10:0]         scan_out;
  logic                tp0_credit;
  logic                tp1_credit;
  logic                ring_out_valid;
  logic [31:0]         ring_out_data;
  logic [PHY_BITS-1:0] phy_word [8];
  logic                phy_clk [8];
  logic                phy_active [8];

  usb4_tx dut (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tp0_valid      (1'b0),
    .tp0_data       (128'b0),
    .tp0_credit     (tp0_credit),
    .tp1_valid      (1'b0),
    .tp1_data       (128'b0),
    .tp1_credit     (tp1_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .phy0_word      (phy_word[0]),
    .phy0_clk       (phy_clk[0]),
    .phy0_active    (phy_active[0]),
    .phy1_word      (phy_word[1]),
    .phy1_clk       (phy_clk[1]),
    .phy1_active    (phy_active[1]),
    .phy2_word      (phy_word[2]),
    .phy2_clk       (phy_clk[2]),
    .phy2_active    (phy_active[2]),
    .phy3_word      (phy_word[3]),
    .phy3_clk       (phy_clk[3]),
    .phy3_active    (phy_active[3]),
    .phy4_word      (phy_word[4]),
    .phy4_clk       (phy_clk[4]),
    .phy4_active    (phy_active[4]),
    .phy5_word      (phy_word[5]),
    .phy5_clk       (phy_clk[5]),
    .phy5_active    (phy_active[5]),
    .phy6_word      (phy_word[6]),
    .phy6_clk       (phy_clk[6]),
    .phy6_active    (phy_active[6]),
    .phy7_word      (phy_word[7]),
    .phy7_clk       (phy_clk[7]),
    .phy7_active    (phy_active[7])
  );

  // Both clocks at the shift rate, clk_ring at an offset that the seed sets
  int          seed = 1;

  always #(PERIOD / 2) clk_tx = !clk_tx;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + (seed * 37 % 89) / 10.0);
    forever #(PERIOD / 2) clk_ring = !clk_ring;
  end

  // Results
  int          errors [string];
  int          error_count;
  int          samples;
  string       case_name = "reset";

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_count++;
    if (errors[check] <= 3) $display("ERROR %.3f ns case %s: %s", $realtime, case_name, message);
  endfunction

  // Divided clocks at the slices, then the forwarded clocks at the ports
  logic [CLOCKS-1:0] clocks;
  string             clock_names [CLOCKS] = '{"div2", "div4", "phy0_clk", "phy1_clk", "phy2_clk", "phy3_clk", "phy4_clk",
                                              "phy5_clk", "phy6_clk", "phy7_clk"};

  assign clocks[0] = dut.clk_div2;
  assign clocks[1] = dut.clk_div4;

  for (genvar s = 0; s < 8; s++) begin : g_phy
    assign clocks[s + 2] = phy_clk[s];
  end

  // Sample every clock a quarter period after each clk_tx edge. In shift
  // each of them carries clk_tx, so it must have the level of clk_tx there.
  always @(clk_tx) begin
    logic  level;
    string edge_name;

    level = clk_tx;
    edge_name = level ? "rising" : "falling";
    #(PERIOD / 4);
    samples++;
    for (int i = 0; i < CLOCKS; i++) begin
      if (clocks[i] !== level) begin
        fail(clock_names[i], $sformatf("%s is %b a quarter period after a %s clk_tx edge, where in shift it carries clk_tx",
          clock_names[i], clocks[i], edge_name));
      end
    end
  end

  // Drive the scan inputs of one cycle after the edge
  task automatic run(int cycles, bit shift);
    repeat (cycles) begin
      @(posedge clk_tx);
      scan_en <= shift;
      scan_in <= shift ? 11'($urandom) : '0;
    end
  endtask

  initial begin
    // Turn off the design's assertions. They state functional rules, which
    // scan shift and capture from unknown contents do not keep.
    $assertoff(0, dut);
    $display("shift clock test: test_mode 1, clk_tx and clk_ring at %.1f ns, seed %0d", PERIOD, seed);

    $display("%.3f ns case reset: both resets low for %0d cycles", $realtime, RESET_CYCLES);
    run(RESET_CYCLES, 1'b0);

    case_name = "capture";
    $display("%.3f ns case capture: both resets released, scan_en 0", $realtime);
    rst_tx_n <= 1'b1;
    rst_ring_n <= 1'b1;
    run(100, 1'b0);

    case_name = "shift";
    $display("%.3f ns case shift: scan_en 1 with random scan inputs", $realtime);
    run(100, 1'b1);

    case_name = "reset_tx";
    $display("%.3f ns case reset_tx: rst_tx_n alone low for %0d cycles, then released", $realtime, RESET_CYCLES);
    rst_tx_n <= 1'b0;
    run(RESET_CYCLES, 1'b0);
    rst_tx_n <= 1'b1;
    run(60, 1'b0);
    @(negedge clk_tx);
    #(PERIOD / 2);

    // Verdict
    if (samples < 600) fail("coverage", $sformatf("only %0d samples of the clocks", samples));
    $display("shift clock test: %0d clocks compared with clk_tx at %0d samples", CLOCKS, samples);
    if (error_count == 0) begin
      $display("TEST PASS shift clock");
    end else begin
      foreach (errors[check]) $display("  %s: %0d errors", check, errors[check]);
      $display("TEST FAIL shift clock: %0d errors", error_count);
    end
    $finish;
  end

endmodule
