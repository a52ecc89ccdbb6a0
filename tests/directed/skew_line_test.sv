// Skew line unit test

`timescale 1ns/1ps

module skew_line_test;
  import usb4_tx_pkg::*;

  localparam int DEPTH = 31;
  localparam int ENTRIES = DEPTH - 2;
  localparam int GROUPS = (ENTRIES + 3) / 4;
  localparam realtime PERIOD = 1.367;
  localparam int RESET_CYCLES = 8;
  localparam int OFF_CYCLES = 74;
  localparam int GEAR_GAP_PERCENT = 14;

  typedef struct packed {
    logic                 active;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 test_mode = 1'b0;
  logic                 advance = 1'b0;
  logic [SKEW_BITS-1:0] delay = SKEW_BITS'(17);
  logic                 bypass = 1'b0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic                 in_active = 1'b0;
  logic [BEAT_BITS-1:0] out_data;
  logic                 out_active;

  slice_skew_line #(
    .DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .advance    (advance),
    .delay      (delay),
    .bypass     (bypass),
    .in_data    (in_data),
    .in_active  (in_active),
    .out_data   (out_data),
    .out_active (out_active)
  );

  always #(PERIOD / 2) clk = !clk;

  // Reference model
  beat_t             history [DEPTH];
  logic [GROUPS-1:0] group_used;
  logic              output_used;
  bit                group_open [GROUPS];
  bit                output_open;
  string             edge_inputs;
  bit                reset_sampled;
  bit                first_reset_edge;
  bit                function_checking;
  bit                gate_checking;

  // Bench state
  string             case_name = "a";
  logic [15:0]       epoch = 16'hB000;
  int unsigned       serial;
  longint            drives;
  longint            last_active_drive;
  bit                active_since_reset;
  int                seed = 1;

  // Results
  int                errors [string];
  int                error_count;
  int                beats_compared;
  int                cycles_checked;
  int                gate_cycles;
  int                group_edges [GROUPS];
  int                output_edges;
  longint            group_edge_total [GROUPS];
  longint            output_edge_total;

  // Count the edges that each gate passes
  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(posedge dut.g_group[g].u_gate.gated_clk) group_edges[g]++;
  end

  always @(posedge dut.u_output_gate.gated_clk) output_edges++;

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_count++;
    if (errors[check] <= 5) $display("ERROR %.3f ns case %s: %s", $realtime, case_name, message);
  endfunction

  // Step the model at each edge, from the inputs before the edge
  always @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_open[g] = test_mode || rst || (advance && !in_active) || (advance && group_used[g]);
    end
    output_open = test_mode || rst || (advance && !in_active) || (advance && output_used);
    edge_inputs = $sformatf("reset %b, advance %b, active %b, delay %0d, test_mode %b", rst, advance, in_active, delay, test_mode);

    // Test mode clocks every register whether the frame advances or not
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) history[k] = '0;
    end else if (advance || test_mode) begin
      for (int k = DEPTH - 1; k > 0; k--) history[k] = history[k-1];
      history[0] = in_active ? {1'b1, in_data} : '0;
    end

    // Follow the delay one cycle late
    for (int g = 0; g < GROUPS; g++) begin
      group_used[g] = !rst && (delay >= SKEW_BITS'(4 * g + 2));
    end
    output_used = !rst && (delay != 0);

    first_reset_edge = rst && !reset_sampled;
    reset_sampled = rst;
    if (rst) begin
      function_checking = 1'b1;
      gate_checking = 1'b1;
    end
  end

  // Check the line between edges
  always @(negedge clk) begin
    if (gate_checking) begin
      gate_cycles++;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_edges[g] != int'(group_open[g])) begin
          fail("gate", $sformatf("gate g_group[%0d] passed %0d edges, the gating table gives %0d (%s)",
            g, group_edges[g], group_open[g], edge_inputs));
        end
        group_edge_total[g] += group_edges[g];
      end
      if (output_edges != int'(output_open)) begin
        fail("gate", $sformatf("gate u_output_gate passed %0d edges, the gating table gives %0d (%s)",
          output_edges, output_open, edge_inputs));
      end
      output_edge_total += output_edges;
    end
    for (int g = 0; g < GROUPS; g++) group_edges[g] = 0;
    output_edges = 0;

    if (function_checking) check_output();
  end

  task automatic check_output();
    beat_t expected;
    string source;

    expected = (delay == 0) ? {in_active, in_data} : history[delay - 1];
    cycles_checked++;

    // Compare the active flag, then the data. The data is not compared
    // after the first edge of a reset, where the output register may take a
    // beat from before the reset while its flag is cleared.
    if (out_active !== expected.active) begin
      if (expected.active === 1'b1) begin
        fail("active", $sformatf("beat %h missing at delay %0d, active flag %b", expected.data, delay, out_active));
      end else begin
        source = (out_data[63:48] !== epoch) ? ", from before the last reset" : "";
        fail("active", $sformatf("active flag %b with beat %h at delay %0d where the model has none%s",
          out_active, out_data, delay, source));
      end
    end else if (!first_reset_edge && out_data !== expected.data) begin
      if (expected.active) begin
        fail("data", $sformatf("beat %h at delay %0d, the model gives %h", out_data, delay, expected.data));
      end else begin
        fail("zero", $sformatf("inactive beat carries %h at delay %0d, the model gives %h", out_data, delay, expected.data));
      end
    end else if (expected.active) begin
      beats_compared++;
    end
  endtask

  // Drive the inputs of one cycle after the edge
  task automatic drive(bit reset, bit step, bit active);
    @(posedge clk);
    drives++;
    rst <= reset;
    advance <= step;
    in_active <= active;
    if (active) begin
      serial++;
      in_data <= {epoch, 16'(serial), 32'($urandom)};
      last_active_drive = drives;
      active_since_reset = 1'b1;
    end else begin
      in_data <= {$urandom, $urandom};
    end
  endtask

  function automatic bit frame_step(int gap_percent);
    return $urandom_range(99) >= gap_percent;
  endfunction

  task automatic traffic(int cycles, int gap_percent);
    repeat (cycles) drive(1'b0, frame_step(gap_percent), 1'b1);
  endtask

  task automatic slot_off(int cycles, int gap_percent);
    repeat (cycles) drive(1'b0, frame_step(gap_percent), 1'b0);
  endtask

  // Hold the line in reset. The delay drops to zero from the second cycle
  // when the configuration is reset with it, as in the slice.
  task automatic reset_line(int advance_mode, bit clear_delay);
    epoch++;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      drive(1'b1, advance_mode == 2 || (advance_mode == 1 && frame_step(50)), 1'($urandom));
      if (clear_delay && i == 1) begin
        delay <= '0;
        bypass <= 1'b1;
      end
    end
    active_since_reset = 1'b0;
  endtask

  // Write a delay as SKEW would, only while the slot is off
  task automatic set_delay(int value);
    if (active_since_reset && drives - last_active_drive < OFF_CYCLES) begin
      fail("stimulus", $sformatf("delay %0d set %0d cycles after the last active beat", value, drives - last_active_drive));
    end
    @(posedge clk);
    delay <= SKEW_BITS'(value);
    bypass <= value == 0;
  endtask

  // Load random contents into every register of the line
  event                 scramble_event;
  logic [BEAT_BITS-1:0] scramble_data [ENTRIES];
  logic                 scramble_active [ENTRIES];
  logic [BEAT_BITS-1:0] scramble_line_data;
  logic                 scramble_line_active;
  logic [ENTRIES:0]     scramble_taps;
  logic [GROUPS-1:0]    scramble_used;
  logic                 scramble_output_used;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_scramble
    always @(scramble_event) begin
      force dut.g_entry[k].data_q = scramble_data[k];
      force dut.g_entry[k].active_q = scramble_active[k];
      release dut.g_entry[k].data_q;
      release dut.g_entry[k].active_q;
    end
  end

  task automatic scramble();
    for (int k = 0; k < ENTRIES; k++) begin
      scramble_data[k] = {$urandom, $urandom};
      scramble_active[k] = 1'($urandom);
    end
    -> scramble_event;
    scramble_line_data = {$urandom, $urandom};
    scramble_line_active = 1'($urandom);
    scramble_taps = {$urandom, $urandom};
    scramble_used = GROUPS'($urandom);
    scramble_output_used = 1'($urandom);
    force dut.line_data_q = scramble_line_data;
    force dut.line_active_q = scramble_line_active;
    force dut.tap_q = scramble_taps;
    force dut.group_used_q = scramble_used;
    force dut.output_used_q = scramble_output_used;
    release dut.line_data_q;
    release dut.line_active_q;
    release dut.tap_q;
    release dut.group_used_q;
    release dut.output_used_q;
    #(PERIOD / 8);
  endtask

  // Power up with random contents and a nonzero delay, then reset. The
  // advance modes are none, random and every cycle.
  task automatic power_up(int trial, int start_delay, int advance_mode);
    string mode_name [3] = '{"no frame advance", "random frame advances", "a frame advance in every cycle"};
    bit first_gap;

    $display("%.3f ns case a: power-up %0d from random contents, delay %0d, reset with %s", $realtime, trial, start_delay,
      mode_name[advance_mode]);
    @(posedge clk);
    function_checking = 1'b0;
    gate_checking = 1'b0;
    rst <= 1'b1;
    advance <= advance_mode == 2;
    delay <= SKEW_BITS'(start_delay);
    bypass <= start_delay == 0;
    #(PERIOD / 4);
    scramble();
    reset_line(advance_mode, 1'b0);

    // Start the traffic after a frame stall or an inactive beat. The slice
    // clears its delay with the line, so it never sends an active beat in
    // the first cycle after reset at a nonzero delay.
    first_gap = trial % 2 == 0;
    drive(1'b0, !first_gap, 1'b0);
    traffic(start_delay + 40, GEAR_GAP_PERCENT);
  endtask

  // Cases
  task automatic case_power_up();
    int delays [12] = '{30, 2, 6, 1, 9, 26, 14, 22, 5, 29, 10, 18};

    case_name = "a";
    $display("%.3f ns case a: power-up 0 from the simulator's start state, delay 17, reset with no frame advance", $realtime);
    reset_line(0, 1'b0);
    drive(1'b0, 1'b0, 1'b1);
    drive(1'b0, 1'b0, 1'b1);
    traffic(80, GEAR_GAP_PERCENT);
    for (int trial = 1; trial <= 12; trial++) begin
      power_up(trial, delays[trial - 1], trial % 3);
    end
  endtask

  task automatic case_reset_in_traffic();
    case_name = "b";
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    set_delay(20);
    slot_off(3, GEAR_GAP_PERCENT);
    $display("%.3f ns case b: delay 20 with traffic, then reset alone, the delay cleared and sent again", $realtime);
    traffic(100, GEAR_GAP_PERCENT);
    reset_line(1, 1'b1);
    slot_off(29, GEAR_GAP_PERCENT);
    set_delay(20);
    slot_off(60, GEAR_GAP_PERCENT);
    traffic(100, GEAR_GAP_PERCENT);

    $display("%.3f ns case b: reset with no frame advance at delay 20 in traffic, the delay kept", $realtime);
    reset_line(0, 1'b0);
    drive(1'b0, 1'b0, 1'b1);
    traffic(100, GEAR_GAP_PERCENT);

    $display("%.3f ns case b: reset at delay 20 in traffic, active beat in the first cycle after it at delay 0", $realtime);
    reset_line(2, 1'b1);
    traffic(30, GEAR_GAP_PERCENT);
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    set_delay(20);
    slot_off(3, GEAR_GAP_PERCENT);
    traffic(100, GEAR_GAP_PERCENT);
  endtask

  task automatic case_delay_change(int high, int low);
    case_name = "c";
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    set_delay(high);
    slot_off(3, GEAR_GAP_PERCENT);
    $display("%.3f ns case c: on at delay %0d, off for %0d cycles, delay %0d, then %0d again just before the slot turns on",
      $realtime, high, OFF_CYCLES, low, high);
    traffic(120, GEAR_GAP_PERCENT);
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    set_delay(low);
    slot_off(40, GEAR_GAP_PERCENT);
    set_delay(high);
    slot_off(2, GEAR_GAP_PERCENT);
    traffic(high + 60, GEAR_GAP_PERCENT);
  endtask

  task automatic case_power_claim();
    longint group_start [GROUPS];
    longint output_start;
    longint cycles_start;
    longint edges;
    int window;

    case_name = "d";
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    set_delay(0);
    slot_off(3, GEAR_GAP_PERCENT);

    // Count the gated edges with the slot on at delay zero. The totals are
    // read at rising edges, between the checker's updates.
    window = 200;
    $display("%.3f ns case d: delay 0, slot on for %0d cycles, no gate may pass an edge", $realtime, window);
    traffic(2, GEAR_GAP_PERCENT);
    group_start = group_edge_total;
    output_start = output_edge_total;
    traffic(window, GEAR_GAP_PERCENT);
    edges = output_edge_total - output_start;
    if (edges != 0) fail("power", $sformatf("u_output_gate clocked at delay 0 with the slot on, %0d edges in %0d cycles", edges, window));
    for (int g = 0; g < GROUPS; g++) begin
      edges = group_edge_total[g] - group_start[g];
      if (edges != 0) fail("power", $sformatf("g_group[%0d] clocked at delay 0 with the slot on, %0d edges in %0d cycles", g, edges, window));
    end

    // Open every gate in test mode, first with the frame advancing and the
    // slot on, where no enable is high, then with stalls and inactive beats
    window = 60;
    $display("%.3f ns case d: test_mode 1 for %0d cycles, every gate must pass every edge", $realtime, 2 * window);
    @(posedge clk);
    test_mode <= 1'b1;
    drive(1'b0, 1'b1, 1'b1);
    group_start = group_edge_total;
    output_start = output_edge_total;
    cycles_start = gate_cycles;
    repeat (window) drive(1'b0, 1'b1, 1'b1);
    repeat (window) drive(1'b0, frame_step(40), 1'($urandom));
    edges = output_edge_total - output_start;
    if (edges != gate_cycles - cycles_start || edges < 2 * window) begin
      fail("test", $sformatf("u_output_gate passed %0d of %0d edges in test mode", edges, gate_cycles - cycles_start));
    end
    for (int g = 0; g < GROUPS; g++) begin
      edges = group_edge_total[g] - group_start[g];
      if (edges != gate_cycles - cycles_start || edges < 2 * window) begin
        fail("test", $sformatf("g_group[%0d] passed %0d of %0d edges in test mode", g, edges, gate_cycles - cycles_start));
      end
    end
    test_mode <= 1'b0;
  endtask

  task automatic case_frame_gaps();
    int delays [10] = '{1, 2, 5, 6, 9, 13, 14, 21, 26, 30};
    int gaps [3] = '{GEAR_GAP_PERCENT, 40, 75};

    case_name = "e";
    foreach (delays[i]) begin
      slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
      set_delay(delays[i]);
      slot_off(3, GEAR_GAP_PERCENT);
      $display("%.3f ns case e: delay %0d, frame stalls in %0d%% of cycles", $realtime, delays[i], gaps[i % 3]);
      traffic(2 * delays[i] + 40, gaps[i % 3]);

      // Stall the frame for several cycles in a row
      repeat (5) drive(1'b0, 1'b0, 1'b1);
      traffic(delays[i] + 10, GEAR_GAP_PERCENT);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("skew line test: DEPTH %0d, %0d groups of four entries, seed %0d", DEPTH, GROUPS, seed);

    case_power_up();
    case_reset_in_traffic();
    case_delay_change(28, 3);
    case_delay_change(30, 1);
    case_delay_change(28, 0);
    case_power_claim();
    case_frame_gaps();
    slot_off(OFF_CYCLES, GEAR_GAP_PERCENT);
    @(negedge clk);

    // Verdict
    if (beats_compared < 1000) fail("coverage", $sformatf("only %0d active beats compared", beats_compared));
    $display("skew line test: %0d cycles checked, %0d active beats compared, %0d cycles of gate edges checked",
      cycles_checked, beats_compared, gate_cycles);
    if (error_count == 0) begin
      $display("TEST PASS skew line");
    end else begin
      foreach (errors[check]) $display("  %s: %0d errors", check, errors[check]);
      $display("TEST FAIL skew line: %0d errors", error_count);
    end
    $finish;
  end

endmodule
