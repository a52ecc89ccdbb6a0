// Stripe buffer unit test

`timescale 1ns/1ps

module stripe_buffer_test;
  import usb4_tx_pkg::*;

  localparam realtime PERIOD = 0.6835;
  localparam int RESET_CYCLES = 32;
  localparam int POINTER_BITS = $clog2(STRIPE_WORDS) + 1;
  localparam int ROW_BITS = $clog2(STRIPE_WORDS / STRIPE_BANKS);
  localparam int QUEUE_DEPTH = 4;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 test_mode = 1'b0;
  logic                 change_pending = 1'b0;
  logic                 in_valid = 1'b0;
  logic [WORD_BITS-1:0] in_data = '0;
  logic                 in_ready;
  logic                 out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic                 out_ready = 1'b0;

  tx_stripe_buffer dut (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .change_pending (change_pending),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

  always #(PERIOD / 2) clk = !clk;

  // SRAM pins
  logic [STRIPE_BANKS-1:0] chip_enable;
  logic [STRIPE_BANKS-1:0] write_enable;
  logic [ROW_BITS-1:0]     bank_row [STRIPE_BANKS];
  logic [WORD_BITS-1:0]    bank_data [STRIPE_BANKS];
  int                      bank_edges [STRIPE_BANKS];

  for (genvar b = 0; b < STRIPE_BANKS; b++) begin : g_pins
    assign chip_enable[b] = dut.g_bank[b].u_sram.u_macro.ce_in;
    assign write_enable[b] = dut.g_bank[b].u_sram.u_macro.we_in;
    assign bank_row[b] = dut.g_bank[b].u_sram.u_macro.addr_in;
    assign bank_data[b] = dut.g_bank[b].u_sram.u_macro.wd_in;

    always @(posedge dut.g_bank[b].u_sram.u_macro.clk) bank_edges[b]++;
  end

  // Reference model
  logic [WORD_BITS-1:0]    words [$];
  logic [STRIPE_BANKS-1:0] edge_enable;
  logic [STRIPE_BANKS-1:0] edge_write;
  logic [ROW_BITS-1:0]     edge_row [STRIPE_BANKS];
  logic [WORD_BITS-1:0]    edge_data [STRIPE_BANKS];
  logic [STRIPE_BANKS-1:0] previous_enable;
  bit                      edge_test_mode;
  bit                      reset_sampled;
  bit                      reset_seen;
  bit                      pins_checking;

  // Bank model, from the oldest word not yet read to the newest word stored
  typedef struct {
    int                   address;
    logic [WORD_BITS-1:0] data;
    longint               stored_edge;
    longint               written_edge;
  } bank_word_t;

  bank_word_t              bank_words [$];
  int                      written_words;
  int                      stores;
  int                      bank_reads;
  int                      passed_on;
  int                      pops;
  longint                  edge_count;
  bit                      room_before;
  bit                      read_expected;
  int                      expected_address;

  // Bench state
  string                   case_name = "power-up";
  logic [15:0]             epoch = 16'hC000;
  int unsigned             serial;
  int                      seed = 1;
  int                      in_percent;
  int                      ready_percent;
  int                      pending_percent;
  int                      pending_left;
  int                      accepted_since_pop;
  int                      most_accepted_since_pop;
  int                      window_words;
  bit                      window_half;
  int                      burst_left;
  int                      gap_left;

  // Results
  int                      errors [string];
  int                      error_count;
  int                      words_in;
  int                      words_out;
  int                      pin_cycles;
  int                      bank_edge_total;
  int                      test_mode_cycles;
  int                      refused_cycles;
  int                      covered [string];

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    errors[check]++;
    error_count++;
    if (errors[check] <= 5) $display("ERROR %.3f ns case %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void reached(string item);
    if (!covered.exists(item)) covered[item] = 0;
    covered[item]++;
  endfunction

  function automatic int bank_of(int address);
    return address % STRIPE_BANKS;
  endfunction

  function automatic int row_of(int address);
    return address / STRIPE_BANKS;
  endfunction

  // Count the words in the banks, with the read on the pins already out
  function automatic int banks_held();
    int reading = 0;

    for (int b = 0; b < STRIPE_BANKS; b++) reading += int'(chip_enable[b] === 1'b1 && write_enable[b] === 1'b0);
    return stores - bank_reads - reading;
  endfunction

  // Check the bank accesses of one edge against the bank model. A stored word
  // is written at the next edge, and a read of the bank just written follows
  // one edge later. A bank read and written at one edge would lose its read or
  // its write, so every access must be the one that the model expects.
  function automatic void check_banks();
    int written_bank = -1;
    bit room;

    if (read_expected && !(edge_enable[bank_of(expected_address)] && !edge_write[bank_of(expected_address)])) begin
      fail("read after write", $sformatf("read of address %0d does not follow the write of its bank by one cycle", expected_address));
    end

    // Take the reads, oldest word first
    for (int b = 0; b < STRIPE_BANKS; b++) begin
      if (edge_enable[b] && !edge_write[b]) begin
        bank_reads++;
        if (bank_words.size() == 0) begin
          fail("read", $sformatf("read of bank %0d row %0d with no word to read", b, edge_row[b]));
        end else begin
          if (bank_of(bank_words[0].address) != b || edge_row[b] != ROW_BITS'(row_of(bank_words[0].address)) ||
              bank_words[0].written_edge < 0) begin
            fail("read", $sformatf("read of bank %0d row %0d, the oldest word to read is at address %0d%s", b, edge_row[b],
              bank_words[0].address, bank_words[0].written_edge < 0 ? ", not yet written" : ""));
          end
          if (bank_words[0].written_edge >= 0) written_words--;
          void'(bank_words.pop_front());
        end
      end
    end

    // Mark the writes
    for (int b = 0; b < STRIPE_BANKS; b++) begin
      if (edge_enable[b] && edge_write[b]) begin
        written_bank = b;
        if (written_words >= bank_words.size()) begin
          fail("write", $sformatf("write of bank %0d row %0d with no word to write", b, edge_row[b]));
        end else begin
          if (bank_of(bank_words[written_words].address) != b || edge_row[b] != ROW_BITS'(row_of(bank_words[written_words].address)) ||
              edge_data[b] !== bank_words[written_words].data) begin
            fail("write", $sformatf("write of bank %0d row %0d with %h, the next word to write is %h at address %0d", b,
              edge_row[b], edge_data[b], bank_words[written_words].data, bank_words[written_words].address));
          end
          bank_words[written_words].written_edge = edge_count;
          written_words++;
        end
      end
    end

    if (bank_words.size() != 0 && bank_words[$].stored_edge == edge_count - 1 && bank_words[$].written_edge < 0) begin
      fail("write", $sformatf("word stored at address %0d is not written at the next edge", bank_words[$].address));
    end

    // A read needs an output queue entry for its data, counting the reads in
    // flight, and an entry is free again from the edge after its pop. The
    // room found here is that of the cycle whose read meets the next edge.
    room = bank_reads + passed_on - pops < QUEUE_DEPTH;
    read_expected = 1'b0;
    if (written_bank >= 0 && bank_words.size() != 0 && bank_of(bank_words[0].address) == written_bank &&
        bank_words[0].written_edge >= 0 && bank_words[0].written_edge < edge_count && room) begin
      read_expected = 1'b1;
      expected_address = bank_words[0].address;
      if (bank_words[0].written_edge < edge_count - 1 && room_before) reached("read waits for a write of its bank");
    end
    room_before = room;
  endfunction

  // Step the model at each edge, from the signals before the edge
  always @(posedge clk) begin
    edge_enable = chip_enable;
    edge_write = write_enable;
    edge_row = bank_row;
    edge_data = bank_data;
    edge_test_mode = test_mode;
    pins_checking = reset_seen;
    edge_count++;

    if (rst) begin
      words.delete();
      bank_words.delete();
      written_words = 0;
      stores = 0;
      bank_reads = 0;
      passed_on = 0;
      pops = 0;
      read_expected = 1'b0;
      room_before = 1'b1;
      accepted_since_pop = 0;
    end else begin
      check_banks();

      // Take a word out, then in
      if (out_valid && out_ready) begin
        if (words.size() == 0) begin
          fail("order", $sformatf("word %h out of an empty buffer", out_data));
        end else begin
          if (words.size() == 1 && in_valid && in_ready) reached("last word out as a word arrives");
          if (out_data !== words[0]) begin
            fail("order", $sformatf("word %0d out is %h, the model gives %h", words_out, out_data, words[0]));
          end
          void'(words.pop_front());
        end
        words_out++;
        pops++;
        accepted_since_pop = 0;
      end
      if (in_valid && in_ready) begin
        words.push_back(in_data);
        words_in++;
        if (dut.store) begin
          bank_words.push_back('{address: stores % STRIPE_WORDS, data: in_data, stored_edge: edge_count, written_edge: -1});
          stores++;
        end else begin
          passed_on++;
        end
        accepted_since_pop++;
        if (reset_sampled) reached(change_pending ? "first word after reset stored" : "first word after reset passed on");
      end
      if (accepted_since_pop > most_accepted_since_pop) most_accepted_since_pop = accepted_since_pop;

      // Note the accesses of a bank whose gate was closed in the cycle before
      for (int b = 0; b < STRIPE_BANKS; b++) begin
        if (edge_enable[b] && !previous_enable[b]) reached(edge_write[b] ? "write as the gate opens" : "read as the gate opens");
      end
      if (dut.read_issue && dut.store && POINTER_BITS'(dut.tail - dut.head) == 1) reached("last stored word read as a word arrives");
      if (dut.bypass) reached("word passed on past the banks");
      if (dut.store) reached("word stored");
    end
    previous_enable = edge_enable;

    reset_sampled = rst;
    if (rst) reset_seen = 1'b1;
  end

  // Check the pins between edges
  always @(negedge clk) begin
    if (pins_checking) begin
      pin_cycles++;
      if (edge_test_mode) test_mode_cycles++;
      for (int b = 0; b < STRIPE_BANKS; b++) begin
        if (edge_test_mode && bank_edges[b] != 1) begin
          fail("clock", $sformatf("bank %0d clock pin rose %0d times in a cycle with test_mode 1", b, bank_edges[b]));
        end else if (!edge_test_mode && bank_edges[b] != int'(edge_enable[b])) begin
          fail("clock", $sformatf("bank %0d clock pin rose %0d times in a cycle whose chip enable is %b", b, bank_edges[b],
            edge_enable[b]));
        end
        bank_edge_total += bank_edges[b];
      end
    end
    for (int b = 0; b < STRIPE_BANKS; b++) bank_edges[b] = 0;

    if (reset_seen && reset_sampled && out_valid !== 1'b0) begin
      fail("reset", $sformatf("out_valid %b after a reset edge", out_valid));
    end
    if (reset_sampled && !rst && in_ready !== 1'b1) begin
      fail("reset", $sformatf("in_ready %b in the first cycle after reset", in_ready));
    end
    if (reset_seen && !reset_sampled && (in_ready === 1'bx || out_valid === 1'bx)) begin
      fail("reset", $sformatf("in_ready %b, out_valid %b unknown after reset", in_ready, out_valid));
    end

    // Hold in_ready high while the banks have room. The bound counts the
    // banks alone, since the words taken and not yet out also include up to
    // four in the output queue and its reads, and a bound on them would let a
    // refusal pass while the queue holds words.
    if (reset_seen && !rst && in_ready !== 1'b1 && banks_held() < STRIPE_WORDS) begin
      if (in_valid) refused_cycles++;
      fail("ready", $sformatf("in_ready %b while the banks hold %0d words, %0d taken and not yet out", in_ready, banks_held(),
        words.size()));
    end
  end

  function automatic logic [WORD_BITS-1:0] next_word();
    serial++;
    return {epoch, 32'(serial), 80'({$urandom, $urandom, $urandom})};
  endfunction

  // Drive one cycle, with a new word once the last one was taken
  task automatic drive(bit valid, bit ready, bit pending);
    @(posedge clk);
    if (in_valid && in_ready) in_data <= next_word();
    in_valid <= valid;
    out_ready <= ready;
    change_pending <= pending;
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Send random traffic, with lane changes pending now and then
  task automatic traffic(int cycles);
    repeat (cycles) begin
      if (pending_left == 0 && chance(pending_percent)) pending_left = $urandom_range(24, 1);
      drive(chance(in_percent), chance(ready_percent), pending_left != 0);
      if (pending_left != 0) pending_left--;
    end
  endtask

  task automatic idle(int cycles, bit ready);
    repeat (cycles) drive(1'b0, ready, 1'b0);
  endtask

  task automatic drain();
    int cycles = 0;
    while ((words.size() != 0 || out_valid) && cycles < 4000) begin
      drive(1'b0, chance(80), 1'b0);
      cycles++;
    end
    idle(4, 1'b1);
  endtask

  // Hold the buffer in reset, then offer a word in the first cycle after it
  task automatic reset_buffer(bit pending, bit ready);
    epoch++;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      rst <= 1'b1;
      in_valid <= 1'b0;
      out_ready <= chance(50);
      change_pending <= chance(50);
    end
    @(posedge clk);
    rst <= 1'b0;
    in_valid <= 1'b1;
    in_data <= next_word();
    out_ready <= ready;
    change_pending <= pending;
  endtask

  // Cases
  task automatic case_power_up();
    case_name = "power-up";
    $display("%.3f ns case power-up: reset for %0d cycles, a word in the first cycle after it", $realtime, RESET_CYCLES);
    reset_buffer(1'b0, 1'b1);
    drive(1'b0, 1'b1, 1'b0);
    idle(8, 1'b1);
  endtask

  task automatic case_random();
    int in_choices [4] = '{90, 60, 97, 40};
    int ready_choices [4] = '{50, 90, 30, 99};

    case_name = "random";
    pending_percent = 2;
    foreach (in_choices[i]) begin
      in_percent = in_choices[i];
      ready_percent = ready_choices[i];
      $display("%.3f ns case random: 800 cycles, words in %0d%% of cycles, out_ready %0d%%, lane changes pending now and then",
        $realtime, in_percent, ready_percent);
      traffic(800);
    end
    drain();
  endtask

  task automatic case_single_words();
    case_name = "single";
    $display("%.3f ns case single: lone stored words, each bank written and read as its gate opens", $realtime);
    for (int i = 0; i < 16; i++) begin
      drive(1'b1, 1'b1, 1'b1);
      idle($urandom_range(8, 3), 1'b1);
    end
    idle(8, 1'b1);
  endtask

  task automatic case_last_word();
    case_name = "last word";
    $display("%.3f ns case last word: a stored word read out as the next word arrives, at offsets 0 to 9", $realtime);
    for (int count = 1; count <= 3; count++) begin
      for (int offset = 0; offset < 10; offset++) begin
        repeat (count) drive(1'b1, 1'b1, 1'b1);
        idle(offset, 1'b1);
        drive(1'b1, 1'b1, 1'b0);
        idle(10, 1'b1);
      end
    end
  endtask

  task automatic case_conflict();
    case_name = "conflict";
    $display("%.3f ns case conflict: 1 to 12 stored words, then words in and out in every cycle", $realtime);
    for (int count = 1; count <= 12; count++) begin
      repeat (count) drive(1'b1, 1'b0, 1'b1);
      repeat (24) drive(1'b1, 1'b1, 1'b0);
      drain();
    end
  endtask

  task automatic case_reset(int trial);
    bit pending = trial % 2;

    case_name = "reset";
    in_percent = 80;
    ready_percent = 40;
    pending_percent = 3;
    traffic($urandom_range(300, 40));
    $display("%.3f ns case reset: reset %0d in traffic with %0d words held, first word after it %s", $realtime, trial, words.size(),
      pending ? "stored" : "passed on");
    reset_buffer(pending, chance(50));
    drive(chance(50), chance(50), pending);
    traffic(100);
    drain();
  endtask

  task automatic case_test_mode();
    case_name = "test mode";
    $display("%.3f ns case test mode: 600 cycles of traffic with test_mode 1, every bank clocked at every edge", $realtime);
    in_percent = 70;
    ready_percent = 60;
    pending_percent = 3;
    @(posedge clk);
    test_mode <= 1'b1;
    traffic(600);
    drain();
    @(posedge clk);
    test_mode <= 1'b0;
    idle(2, 1'b1);
  endtask

  task automatic case_fill();
    int cycles = 0;

    case_name = "fill";
    $display("%.3f ns case fill: out_ready low until the buffer refuses words", $realtime);
    most_accepted_since_pop = 0;
    while (cycles < 20) begin
      drive(1'b1, 1'b0, 1'b0);
      cycles = in_ready ? 0 : cycles + 1;
      if (words.size() > 1100) break;
    end
    @(posedge clk);
    $display("%.3f ns case fill: %0d words taken before in_ready fell", $realtime, most_accepted_since_pop);
    if (most_accepted_since_pop < STRIPE_WORDS) begin
      fail("fill", $sformatf("the buffer took %0d words, it holds %0d", most_accepted_since_pop, STRIPE_WORDS));
    end
    drain();
  endtask

  task automatic case_bypass();
    int edges_before;

    case_name = "bypass";
    $display("%.3f ns case bypass: words into an empty buffer with out_ready high clock no bank", $realtime);
    idle(4, 1'b1);
    edges_before = bank_edge_total;
    repeat (300) drive(chance(70), 1'b1, 1'b0);
    idle(2, 1'b1);
    if (bank_edge_total != edges_before) begin
      fail("bypass", $sformatf("%0d bank clock edges while every word passed on", bank_edge_total - edges_before));
    end
  endtask

  // Drive one cycle with the output read like the striper: a window of three
  // words, and a group every other cycle in bursts of 4 to 16 groups with gaps
  // between them. Two lanes use a word a group, three lanes one and a half.
  task automatic group_cycle(bit valid, int lanes, int gap_least, int gap_most, int cycle);
    @(posedge clk);
    if (in_valid && in_ready) in_data <= next_word();
    if (out_valid && out_ready) window_words++;
    if (cycle % 2 == 0) begin
      if (burst_left == 0 && gap_left == 0) begin
        burst_left = $urandom_range(16, 4);
        gap_left = $urandom_range(gap_most, gap_least);
      end
      if (burst_left != 0) begin
        burst_left--;
        if (lanes == 2 && window_words >= 1) begin
          window_words--;
        end else if (lanes == 3 && window_words >= 2) begin
          window_words -= window_half ? 2 : 1;
          window_half = !window_half;
        end
      end else begin
        gap_left--;
      end
    end
    in_valid <= valid;
    out_ready <= window_words < 3;
    change_pending <= 1'b0;
    @(negedge clk);
  endtask

  task automatic case_group_rate(int lanes, int gap_least, int gap_most);
    int cycles = 0;
    int quarter = 1;
    int refused_before = refused_cycles;
    int out_before = words_out;
    int first_refusal_words = -1;
    int full_cycles;

    case_name = $sformatf("group rate %0d lanes", lanes);
    $display("%.3f ns case %s: a word offered in every cycle, read at a %0d-lane group rate, from empty until the banks are full",
      $realtime, case_name, lanes);
    window_words = 0;
    window_half = 1'b0;
    burst_left = 0;
    gap_left = 0;

    // Fill until the banks hold every word and in_ready falls
    while (cycles < 12000) begin
      group_cycle(1'b1, lanes, gap_least, gap_most, cycles);
      cycles++;
      if (first_refusal_words < 0 && refused_cycles != refused_before) first_refusal_words = words.size();
      while (quarter <= 4 && banks_held() >= quarter * STRIPE_WORDS / 4) begin
        $display("%.3f ns case %s: %0d words in the banks after %0d cycles, %0d cycles refused", $realtime, case_name,
          quarter * STRIPE_WORDS / 4, cycles, refused_cycles - refused_before);
        quarter++;
      end
      if (banks_held() >= STRIPE_WORDS && !in_ready) break;
    end
    full_cycles = cycles;
    if (banks_held() < STRIPE_WORDS) fail("group rate", $sformatf("the banks hold %0d words after %0d cycles", banks_held(), cycles));
    $display("%.3f ns case %s: %0d words in the banks after %0d cycles at %.3f words a cycle out, %0d cycles refused before full%s",
      $realtime, case_name, banks_held(), full_cycles, real'(words_out - out_before) / full_cycles, refused_cycles - refused_before,
      first_refusal_words < 0 ? "" : $sformatf(", the first with %0d words taken and not yet out", first_refusal_words));

    // Drain at the same rate
    while ((words.size() != 0 || out_valid) && cycles < 24000) begin
      group_cycle(1'b0, lanes, gap_least, gap_most, cycles);
      cycles++;
    end
    $display("%.3f ns case %s: drained after %0d more cycles", $realtime, case_name, cycles - full_cycles);
    idle(4, 1'b1);
  endtask

  initial begin
    string items [9] = '{"word passed on past the banks", "word stored", "write as the gate opens", "read as the gate opens",
      "read waits for a write of its bank", "last stored word read as a word arrives", "last word out as a word arrives",
      "first word after reset passed on", "first word after reset stored"};

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stripe buffer test: %0d words in %0d banks, seed %0d", STRIPE_WORDS, STRIPE_BANKS, seed);

    case_power_up();
    case_bypass();
    case_single_words();
    case_last_word();
    case_conflict();
    case_random();
    for (int trial = 0; trial < 6; trial++) case_reset(trial);
    case_test_mode();
    case_fill();
    drain();
    case_group_rate(2, 0, 2);
    case_group_rate(3, 1, 6);
    @(negedge clk);

    // Verdict
    case_name = "end";
    if (words.size() != 0) fail("order", $sformatf("%0d words never came out", words.size()));
    foreach (items[i]) begin
      if (!covered.exists(items[i])) fail("coverage", $sformatf("never reached: %s", items[i]));
    end
    if (test_mode_cycles < 500) fail("coverage", $sformatf("only %0d cycles in test mode", test_mode_cycles));
    foreach (items[i]) $display("  %s: %0d", items[i], covered.exists(items[i]) ? covered[items[i]] : 0);
    $display("stripe buffer test: %0d words in, %0d out, %0d cycles of SRAM clock pins checked, %0d in test mode",
      words_in, words_out, pin_cycles, test_mode_cycles);
    $display("stripe buffer test: %0d cycles refused a word while the banks had room", refused_cycles);
    if (error_count == 0) begin
      $display("TEST PASS stripe buffer");
    end else begin
      foreach (errors[check]) $display("  %s: %0d errors", check, errors[check]);
      $display("TEST FAIL stripe buffer: %0d errors", error_count);
    end
    $finish;
  end

endmodule
