// Transport credit rate test

`timescale 1ns/1ps

module credit_rate_test;
  import usb4_tx_model_pkg::*;

  localparam realtime PERIOD = 0.6835;
  localparam realtime RING_PERIOD = 10.0;
  localparam int INGRESS_CREDITS = 8;
  localparam int STRIPE_WORDS = 1024;
  localparam int WINDOW_CYCLES = 600;
  localparam int FULL_CYCLES = 300;
  localparam int SEND_LIMIT = 4000;
  localparam bit [7:0] ADDRESS_LANE_CFG = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS = 8'h01;
  localparam bit [1:0] OP_READ = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;

  logic                clk_tx = 1'b0;
  logic                clk_ring = 1'b0;
  logic                rst_tx_n = 1'b0;
  logic                rst_ring_n = 1'b0;
  logic                tp0_valid = 1'b0;
  logic [127:0]        tp0_data = '0;
  logic                tp0_credit;
  logic                tp1_credit;
  logic                ring_in_valid = 1'b0;
  logic [31:0]         ring_in_data = '0;
  logic                ring_out_valid;
  logic [31:0]         ring_out_data;
  logic [10:0]         scan_out;
  logic [PHY_BITS-1:0] phy_word [8];
  logic                phy_clk [8];
  logic                phy_active [8];

  usb4_tx dut (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'b0),
    .scan_out       (scan_out),
    .tp0_valid      (tp0_valid),
    .tp0_data       (tp0_data),
    .tp0_credit     (tp0_credit),
    .tp1_valid      (1'b0),
    .tp1_data       (128'b0),
    .tp1_credit     (tp1_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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

  // Clocks, clk_ring at an offset that the seed sets
  int          seed = 1;

  always #(PERIOD / 2) clk_tx = !clk_tx;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + (seed * 37 % 89) / 10.0);
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  // Results
  int          errors [string];
  int          error_count;
  port_receiver receiver;

  // Sender
  bit          live;
  bit          sending;
  int          credits;
  int          send_cycles;
  int          waits;
  int          window_waits;
  int          first_wait_cycle;
  longint      first_wait_inside;
  longint      words_sent;
  longint      words_out;
  string       case_name = "power-up";

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_count++;
    if (errors[check] <= 5) $display("ERROR %.3f ns case %s: %s", $realtime, case_name, message);
  endfunction

  // Count a word as inside from the cycle that drives it until the receiver
  // model has decoded its last byte at the PHY
  function automatic longint words_inside();
    return words_sent - words_out;
  endfunction

  // Send a new word in every cycle that a credit allows
  always @(posedge clk_tx) begin
    if (live && tp0_credit === 1'b1) credits++;
    tp0_valid <= 1'b0;
    if (sending) begin
      send_cycles++;
      if (credits > 0) begin
        credits--;
        words_sent++;
        tp0_valid <= 1'b1;
        tp0_data <= {32'hC0DE_0000 | 32'(seed), 32'(words_sent), $urandom, $urandom};
      end else begin
        waits++;
        if (send_cycles <= WINDOW_CYCLES) window_waits++;
        if (first_wait_cycle < 0) begin
          first_wait_cycle = send_cycles;
          first_wait_inside = words_inside();
          $display("%.3f ns case %s: first wait for a credit after %0d cycles, %0d words inside", $realtime, case_name, send_cycles,
            first_wait_inside);
        end

        // The port holds 1,024 words in the stripe buffer alone. The count of
        // words inside runs ahead of the true one by up to an FEC block, so a
        // wait below the bound is a fault, while one just above it may not be.
        if (words_inside() < STRIPE_WORDS) begin
          fail("credit", $sformatf("the sender waits for a credit with %0d words inside the port", words_inside()));
        end
      end
    end
  end

  // Decode the PHY words of port 0 and count the words that left
  for (genvar s = 0; s < 4; s++) begin : g_phy
    realtime rise_time;

    always @(posedge phy_clk[s]) rise_time = $realtime;

    always @(negedge phy_clk[s]) begin
      if (live) begin
        receiver.push(s, phy_word[s], phy_active[s] === 1'b1, rise_time);
        while (receiver.received.size() >= 16) begin
          repeat (16) void'(receiver.received.pop_front());
          words_out++;
        end
      end
    end
  end

  // Send one request flit to port 0 and return the flit that comes back
  task automatic ring_request(bit [1:0] op, bit [7:0] address, bit [15:0] data, output bit [31:0] reply);
    int waited = 0;

    @(negedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {op, 4'd0, 2'b00, address, data};
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    while (ring_out_valid !== 1'b1 && waited < 40) begin
      @(negedge clk_ring);
      waited++;
    end
    reply = ring_out_data;
    if (ring_out_valid !== 1'b1) fail("ring", $sformatf("request %h got no flit back", {op, 4'd0, 2'b00, address, data}));
  endtask

  // Wait until port 0 runs the configuration with every lane in data
  task automatic wait_config(bit [15:0] value);
    lane_config_t setting = '{lanes: int'(value[1:0]), map: int'(value[3:2])};
    bit [3:0] slots = slots_of(setting);
    bit [31:0] reply;
    bit ready = 1'b0;
    realtime start = $realtime;

    while (!ready && $realtime - start < 20000.0) begin
      #(100.0);
      ring_request(OP_READ, ADDRESS_STATUS, 16'h0, reply);
      ready = reply[1:0] == value[1:0] && reply[3:2] == value[3:2] && !reply[4] && reply[5];
      for (int slot = 0; slot < 4; slot++) ready &= reply[8 + 2 * slot +: 2] == (slots[slot] ? 2'b10 : 2'b00);
    end
    if (!ready) fail("setup", $sformatf("port 0 not at LANE_CFG %h after 20 us, STATUS %h", value, reply[15:0]));
    $display("%.3f ns case %s: port 0 runs %0d lanes, map %0d, STATUS %h", $realtime, case_name, setting.lanes, setting.map,
      reply[15:0]);
  endtask

  // Wait until every word sent has left at the PHY and every credit is back
  task automatic wait_idle();
    realtime start = $realtime;

    while ((words_inside() != 0 || credits != INGRESS_CREDITS) && $realtime - start < 20000.0) @(posedge clk_tx);
    if (words_inside() != 0 || credits != INGRESS_CREDITS) begin
      fail("setup", $sformatf("port 0 not idle after 20 us: %0d words inside, %0d credits held", words_inside(), credits));
    end
    repeat (200) @(posedge clk_tx);
  endtask

  // Send at full rate for the window, and on while the port is full
  task automatic send_full_rate(bit [15:0] value);
    @(negedge clk_tx);
    send_cycles = 0;
    waits = 0;
    window_waits = 0;
    first_wait_cycle = -1;
    first_wait_inside = -1;
    $display("%.3f ns case %s: a word in every cycle with a credit, from %0d credits", $realtime, case_name, credits);
    sending = 1'b1;
    while ((send_cycles < WINDOW_CYCLES || first_wait_cycle < 0 || send_cycles < first_wait_cycle + FULL_CYCLES) &&
           send_cycles < SEND_LIMIT) begin
      @(negedge clk_tx);
    end
    sending = 1'b0;
    $display("%.3f ns case %s: waited %0d of the first %0d cycles and %0d of %0d in all, %s", $realtime, case_name, window_waits,
      WINDOW_CYCLES, waits, send_cycles, first_wait_cycle < 0 ? "no wait" :
        $sformatf("the first wait after %0d cycles with %0d words inside", first_wait_cycle, first_wait_inside));
  endtask

  // Count the groups that the striper closed in one run. The receiver model
  // decodes a group long after it was sent, so the count is taken between two
  // idle points. Only the last group of the run may be closed, and only when
  // the words sent do not fill whole groups.
  task automatic check_closed_groups(bit [15:0] value, longint closed_before, longint sent_before);
    int lanes = int'(value[1:0]);
    longint closed = receiver.closed_groups - closed_before;
    longint words = words_sent - sent_before;
    longint end_closed = (lanes == 3 && words * 16 % 24 != 0) ? 1 : 0;

    $display("%.3f ns case %s: %0d groups closed in a run of %0d words at %0d lanes, %0d allowed at the end of traffic",
      $realtime, case_name, closed, words, lanes, end_closed);
    if (closed != end_closed) begin
      fail("closed groups", $sformatf("%0d groups closed in a run of %0d words at full rate, where only the end of traffic closes %0d",
        closed, words, end_closed));
    end
  endtask

  task automatic run_config(bit [15:0] value, bit write);
    bit [31:0] reply;
    longint closed_before;
    longint sent_before;

    case_name = $sformatf("LANE_CFG %h", value);
    if (write) begin
      $display("%.3f ns case %s: ring write of LANE_CFG", $realtime, case_name);
      receiver.expect_config('{lanes: int'(value[1:0]), map: int'(value[3:2])}, $realtime);
      ring_request(OP_WRITE, ADDRESS_LANE_CFG, value, reply);
    end
    wait_config(value);
    wait_idle();
    closed_before = receiver.closed_groups;
    sent_before = words_sent;
    send_full_rate(value);
    wait_idle();
    check_closed_groups(value, closed_before, sent_before);
    $display("%.3f ns case %s: %0d words sent, all seen at the PHY", $realtime, case_name, words_sent);
  endtask

  initial begin
    bit [15:0] values [3] = '{16'h0006, 16'h0003, 16'h0007};

    void'($urandom(seed));
    $display("credit rate test: port 0 with %0d credits, a %0d-word stripe buffer, seed %0d", INGRESS_CREDITS, STRIPE_WORDS, seed);
    receiver = new("port 0");

    // Reset both domains, then release the ring first
    #(20 * RING_PERIOD);
    @(posedge clk_ring);
    #(1.0);
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_tx);
    #(PERIOD / 4);
    rst_tx_n = 1'b1;
    live = 1'b1;
    receiver.expect_config('{lanes: 2, map: 0}, $realtime);
    $display("%.3f ns case %s: both resets released, LANE_CFG at its default", $realtime, case_name);

    run_config(16'h0002, 1'b0);
    foreach (values[i]) run_config(values[i], 1'b1);

    // Verdict
    case_name = "end";
    if (receiver.total_errors() != 0) fail("PHY stream", $sformatf("%0d errors of the receiver model", receiver.total_errors()));
    if (error_count == 0) begin
      $display("TEST PASS credit rate");
    end else begin
      foreach (errors[check]) $display("  %s: %0d errors", check, errors[check]);
      $display("TEST FAIL credit rate: %0d errors", error_count);
    end
    $finish;
  end

endmodule
