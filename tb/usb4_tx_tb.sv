// USB4 transmit top-level testbench

`timescale 1ns/1ps

module usb4_tx_tb;
  import usb4_tx_model_pkg::*;
  import usb4_tx_tb_pkg::*;

  // register addresses and ring operations
  localparam bit [7:0] ADDRESS_CONFIG = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS = 8'h01;
  localparam bit [7:0] ADDRESS_ERROR = 8'h02;
  localparam bit [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam bit [7:0] ADDRESS_SWITCH = 8'h04;
  localparam bit [1:0] OP_READ = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ_RESPONSE = 2'b10;
  localparam bit [1:0] OP_WRITE_RESPONSE = 2'b11;
  localparam int RING_NODES = 10;
  localparam int INGRESS_CREDITS = 8;
  localparam real LATENCY_LIMIT_NS = 23.0;
  localparam int CHANGE_MARKERS = 7;

  // Arrival phases repeat when the marker interval (257 slots) and the
  // gearbox pattern (55 slots in 128 clk_tx cycles) line up again
  localparam int PHASE_CYCLES = INTERVAL_SLOTS * 128;

  // With +all_phases the lone words of the sweep are 13 cycles apart. The
  // spacing is odd and prime to 257, so the words step through every phase.
  // It exceeds the longest wait for a payload slot (five div2 cycles) by more
  // than a div2 cycle, so no word finds the one before it still in a slice's
  // input FIFO. Without it the run times a sample of 128 lone words a port,
  // which keeps the bench short for the gate-level and mutant runs.
  localparam int LONE_SPACING = 13;
  localparam int SAMPLE_WORDS = 128;

  // clk_tx cycles from the fall of rst_tx_n until the port's reset has acted,
  // and until the sequence has stopped the divider
  localparam real RESET_ACTS_CYCLES = 4.5;
  localparam int SEQUENCE_CYCLES = 28;

  // The first div4 edge that samples rst_div, whose word is the first zero
  // one, is clk_tx edge 6 after the fall of rst_tx_n or later, counting the
  // first edge that samples the pin low as edge 0. Words before it still
  // carry the frame. The bench lowers the pin a quarter cycle before or after
  // a falling edge, so a word that rises within six cycles of the fall is a
  // frame word.
  localparam int RESET_ZERO_CYCLES = 6;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real slot_ns;
  real interval_ns;
  real watchdog_ns;
  bit all_phases;
  random_source random;

  // How a run leaves power-up: both pins held long (the default), the ring
  // alone and then the datapath alone, or both together, each pin for its
  // minimum length from the power-up register contents
  localparam int START_HELD = 0;
  localparam int START_ALONE = 1;
  localparam int START_TOGETHER = 2;
  int start_mode;

  // a fault that the bench puts into its own view, to see a check fail
  string fault;
  int faults_applied;
  bit fault_armed;

  // clocks, resets and DUT pins
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_tx_n;
  logic rst_ring_n;
  logic tp_valid [2];
  logic [127:0] tp_data [2];
  wire tp_credit [2];
  wire [109:0] phy_word [8];
  wire phy_clk [8];
  wire phy_active [8];
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [10:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (11'b0),
    .scan_out       (scan_out)
  );

  // checkers
  port_receiver receivers [2];
  stream_scoreboard boards [2];
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    int sum = errors;
    for (int p = 0; p < 2; p++) sum += receivers[p].total_errors() + boards[p].errors;
    return sum;
  endfunction

  function automatic lane_config_t config_of(bit [15:0] value);
    lane_config_t setting;
    setting.lanes = value[1:0];
    setting.map = value[3:2];
    return setting;
  endfunction

  function automatic bit [15:0] value_of(int lanes, int map);
    return 16'((map << 2) | lanes);
  endfunction

  // ring positions
  function automatic int port_node(int port);
    return 5 * port;
  endfunction

  function automatic int slice_node(int slice);
    return 1 + slice + slice / 4;
  endfunction

  // clock cycles
  longint tx_cycle;
  longint ring_cycle;

  always @(posedge clk_tx) tx_cycle++;
  always @(posedge clk_ring) ring_cycle++;

  task automatic tx_cycles(int count);
    repeat (count) @(posedge clk_tx);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // reset bookkeeping
  realtime tx_fall_time;
  realtime tx_release_time;
  realtime datapath_end;
  realtime ring_fall_time;
  realtime ring_release_time;
  int tx_epoch;
  bit datapath_live;
  bit monitoring;
  bit junk_words;

  // transport senders

  bit [127:0] send_words [2][$];
  int send_tags [2][$];
  bit sustained [2];
  int send_percent [2];
  int pattern [2];
  int pattern_count [2];
  int credits [2];
  int credit_pulses [2];
  longint first_credit_cycle [2];
  longint last_credit_cycle [2];
  int initial_run [2];
  bit word_driven [2];
  bit first_cycle_word [2];
  int first_cycle_offers;
  int first_cycle_arrivals;
  longint words_sent [2];
  bit mirror;

  function automatic bit [127:0] pattern_word(int port);
    pattern_count[port]++;
    case (pattern[port])
      1: return {112'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 16'(pattern_count[port])};
      2: return {112'h0, 16'(pattern_count[port])};
      default: return random.word();
    endcase
  endfunction

  always @(posedge clk_tx) begin
    for (int p = 0; p < 2; p++) begin
      // the DUT samples the word driven in the last cycle
      if (word_driven[p]) boards[p].stamp($realtime);

      // Credits, cleared by the sender's own reset. After a short pulse the
      // port keeps returning credits until the synchronized reset acts.
      if (rst_tx_n !== 1'b1 || $realtime < tx_fall_time + RESET_ACTS_CYCLES * period_ns) begin
        credits[p] = 0;
        credit_pulses[p] = 0;
        initial_run[p] = 0;
        if (tp_credit[p] === 1'b1 && monitoring && rst_tx_n !== 1'b1 && $realtime > tx_fall_time + 4 * period_ns)
          fail($sformatf("tp%0d_credit high while rst_tx_n is low", p));
      end else if (tp_credit[p] === 1'b1) begin
        if (monitoring && $realtime < tx_release_time + 30 * period_ns)
          fail($sformatf("tp%0d_credit high %.1f ns after rst_tx_n rose, port should still be in reset", p, $realtime - tx_release_time));
        credits[p]++;
        credit_pulses[p]++;
        if (credit_pulses[p] == 1) begin
          first_credit_cycle[p] = tx_cycle;
          if (monitoring) $display("%0t: port %0d enabled, first credit %.1f ns after rst_tx_n rose", $realtime, p, $realtime - tx_release_time);
        end
        if (monitoring && credit_pulses[p] <= INGRESS_CREDITS && credit_pulses[p] > 1 && tx_cycle != last_credit_cycle[p] + 1)
          fail($sformatf("port %0d initial credit %0d not in the cycle after the one before", p, credit_pulses[p]));
        last_credit_cycle[p] = tx_cycle;
        if (monitoring && credits[p] > INGRESS_CREDITS) fail($sformatf("port %0d returned more than %0d credits", p, INGRESS_CREDITS));
      end
    end
  end

  // In a mirrored run port 1 sends whatever port 0 sends in the same cycle
  always @(negedge clk_tx) begin
    bit [127:0] mirrored;
    bit mirrored_valid;
    mirrored_valid = 0;
    for (int p = 0; p < 2; p++) begin
      bit [127:0] word;
      bit mirrored_port;
      mirrored_port = mirror && p == 1;
      tp_valid[p] <= 1'b0;
      word_driven[p] = 0;
      if (rst_tx_n === 1'b1 && credits[p] > 0 && monitoring) begin
        if (send_words[p].size() > 0) begin
          word = send_words[p].pop_front();
          boards[p].add_word(word, send_tags[p].pop_front());
          word_driven[p] = 1;
        end else if (sustained[p] && (mirrored_port ? mirrored_valid : random.range(1, 100) <= send_percent[p])) begin
          word = mirrored_port ? mirrored : pattern_word(p);
          boards[p].add_word(word, -1);
          word_driven[p] = 1;
        end
        if (word_driven[p]) begin
          tp_valid[p] <= 1'b1;
          tp_data[p] <= word;
          credits[p]--;
          words_sent[p]++;

          // a word offered in the first cycle that the first credit allows
          if (boards[p].words.size() == 1 && tx_cycle == first_credit_cycle[p]) begin
            first_cycle_word[p] = 1;
            first_cycle_offers++;
          end
        end
        if (p == 0) begin
          mirrored = word;
          mirrored_valid = word_driven[0];
        end
      end else if (junk_words && ((rst_tx_n !== 1'b1 && $realtime > tx_fall_time + 5 * period_ns) ||
                                  (rst_tx_n === 1'b1 && $realtime < tx_release_time + 30 * period_ns &&
                                   $realtime > tx_fall_time + 5 * period_ns))) begin
        // protocol violation on purpose: the port must ignore these
        tp_valid[p] <= 1'b1;
        tp_data[p] <= 128'hDEAD_0000_0000_0000_0000_0000_0000_BEEF ^ random.word();
      end
    end
  end

  task automatic queue_word(int port, int tag);
    send_words[port].push_back(random.word());
    send_tags[port].push_back(tag);
  endtask

  // the same word for both ports
  task automatic queue_mirrored_word(int tag);
    bit [127:0] word = random.word();
    for (int p = 0; p < 2; p++) begin
      send_words[p].push_back(word);
      send_tags[p].push_back(tag);
    end
  endtask

  // PHY monitors

  bit last_pushed_active [8];
  realtime rise_time [8];
  realtime previous_rise [8];
  realtime longest_gap [8];
  longint rises [8];
  bit restart_check [8];
  bit [109:0] last_word [8];
  bit last_active [8];
  longint reset_words_checked;

  for (genvar s = 0; s < 8; s++) begin : phy_monitor
    always @(posedge phy_clk[s]) begin
      previous_rise[s] = rise_time[s];
      rise_time[s] = $realtime;
      rises[s]++;
      if (rises[s] > 1 && rise_time[s] - previous_rise[s] > longest_gap[s]) longest_gap[s] = rise_time[s] - previous_rise[s];
      if (restart_check[s]) begin
        restart_check[s] = 0;
        if (rises[s] > 1 && rise_time[s] - previous_rise[s] < 4.5 * period_ns)
          fail($sformatf("phy%0d_clk kept running through rst_tx_n", s));
      end
    end

    always @(negedge phy_clk[s]) begin
      last_word[s] = phy_word[s];
      last_active[s] = phy_active[s] === 1'b1;
      if (monitoring && (datapath_live || rise_time[s] < datapath_end)) begin
        if (fault != "" && phy_active[s] === 1'b1 && !last_pushed_active[s]) slot_turns_on(s);
        last_pushed_active[s] = phy_active[s] === 1'b1;
        receivers[s / 4].push(s % 4, faulty_word(s, phy_word[s]), phy_active[s] === 1'b1, rise_time[s]);
        boards[s / 4].take(receivers[s / 4]);
      end else if (monitoring && tx_epoch > 0 && rise_time[s] > tx_fall_time + RESET_ZERO_CYCLES * period_ns) begin
        reset_words_checked++;
        if (phy_word[s] !== 110'b0 || phy_active[s] !== 1'b0)
          fail($sformatf("phy%0d sends %h active %b during rst_tx_n", s, phy_word[s], phy_active[s]));
      end
    end
  end

  // Bench faults, each put into the bench's own view of the PHY words once,
  // to see one check of the model fail. cut_payload flips a payload bit of
  // port 0 slot 0 in the block that the first reset in data cuts.
  // never_on_marker makes the last frame word of phy6, a slot that never
  // came on, start a marker out of place.
  function automatic bit [109:0] faulty_word(int s, bit [109:0] word);
    slot_receiver slot = receivers[s / 4].slots[s % 4];
    bit [109:0] changed = word;
    longint frame_slot;
    place_t place;
    if (faults_applied > 0 || datapath_live) return word;
    if (fault == "cut_payload" && s == 0 && slot.aligned && slot.last_state == STATE_DATA) begin
      for (int b = 0; b < 47; b++) begin
        frame_slot = (PHY_BITS * longint'(slot.words.size()) + b - slot.offset) / 64;
        place = place_of(frame_slot);
        if (place.role == ROLE_PAYLOAD && place.block_slot <= 24) begin
          changed[b] = ~word[b];
          faults_applied++;
          $display("%0t: fault: bit %0d of phy0 word %0d flipped, payload slot of frame slot %0d", $realtime, b, slot.words.size(), frame_slot);
          break;
        end
      end
    end
    if (fault == "never_on_marker" && s == 6 && !slot.aligned && !slot.seen_active && rise_time[s] + 4 * period_ns >= datapath_end) begin
      changed = 110'({TRAINING_BEAT, marker_beat(9)} << 30);
      faults_applied++;
      $display("%0t: fault: last word of phy6 before the reset starts marker 9 at bit 30", $realtime);
    end
    return changed;
  endfunction

  // added_skew flips a bit just past the old frame's last decoded slot when
  // slice 2 comes on again behind a longer skew line
  function automatic void slot_turns_on(int s);
    slot_receiver slot = receivers[s / 4].slots[s % 4];
    longint position;
    bit [109:0] word;
    if (fault != "added_skew" || !fault_armed || s != 2 || !slot.aligned || faults_applied > 0) return;
    position = 64 * slot.next_slot + slot.offset + 10;
    if (position / PHY_BITS >= slot.words.size()) return;
    word = slot.words[position / PHY_BITS];
    word[position % PHY_BITS] = ~word[position % PHY_BITS];
    slot.words[position / PHY_BITS] = word;
    faults_applied++;
    $display("%0t: fault: observed bit %0d of phy2 flipped, past frame slot %0d of the old frame", $realtime, position, slot.next_slot);
  endfunction

  // past_slowest changes the bench's copy of the bytes that follow the whole
  // groups, where a lane holds a whole block past the slowest lane's last one.
  // A slice that sent wrong bytes under good parity looks the same.
  function automatic void corrupt_tail(int port);
    bit known = 0;
    longint index;
    bit [127:0] word;
    for (int s = 0; s < 4; s++)
      if (receivers[port].slots[s].beats.size() > 0 && !receivers[port].slots[s].beats[0].cut) known = 1;
    if (!known) return;
    for (int k = 0; k < 24; k++) begin
      index = receivers[port].stream_bytes + k;
      if (index / 16 < boards[port].words.size()) begin
        word = boards[port].words[index / 16];
        word[8*(index % 16) +: 8] = ~word[8*(index % 16) +: 8];
        boards[port].words[index / 16] = word;
      end
    end
    faults_applied++;
    $display("%0t: fault: port %0d stream bytes %0d to %0d changed in the bench's copy", $realtime, port, receivers[port].stream_bytes,
             receivers[port].stream_bytes + 23);
  endfunction

  // A divided clock is high for two clk_tx cycles, and stops low
  int clock_high_cycles [8];

  always @(negedge clk_tx) begin
    for (int s = 0; s < 8; s++) begin
      clock_high_cycles[s] = (phy_clk[s] === 1'b1) ? clock_high_cycles[s] + 1 : 0;
      if (monitoring && clock_high_cycles[s] == 3) fail($sformatf("phy%0d_clk high for more than two clk_tx cycles", s));
    end
  end

  // Release timing, in clk_tx edges from edge 0, the first edge that samples
  // rst_tx_n high. A reset sampled low on fewer than 28 edges does not clear
  // the divider, so it restarts on edge 3, or five edges after its last div4
  // rise when the assertion sequence is still running. Each output is sampled
  // one edge after the edge that launches it.
  localparam int CLEARED_LOW_EDGES = 28;
  localparam int CLEARED_RESTART_EDGE = 4;
  localparam int SHORT_RESTART_EDGE = 3;
  localparam int RESTART_GAP_EDGES = 5;
  localparam int ENABLE_EDGES = 34;
  localparam int RELEASE_DEADLINE_EDGES = 80;

  longint timing_edge;
  longint release_start;
  bit release_timed;
  bit pin_was_high;
  int low_edges;
  int release_low_edges;
  int releases_timed;
  longint last_clock_rise [8];
  bit clock_was_high [8];
  longint clock_restart [8];
  longint restart_expected [8];
  longint first_credit [2];

  function automatic string release_summary(longint edge_number);
    string clocks = "";
    string specified = "";
    for (int s = 0; s < 8; s++)
      if (clock_restart[s] != clock_restart[0] || s == 0) clocks = {clocks, $sformatf(" phy%0d %0d", s, clock_restart[s])};
    if (restart_expected[0] >= 0) specified = $sformatf(" (specified %0d, %0d)", restart_expected[0], restart_expected[0] + ENABLE_EDGES);
    return $sformatf("rst_tx_n release %0d after %0d low edges, edge %0d: clock restart%s, first credit %0d / %0d%s", releases_timed,
                     release_low_edges, edge_number, clocks, first_credit[0], first_credit[1], specified);
  endfunction

  always @(posedge clk_tx) begin
    bit pin_high;
    bit complete;
    longint edge_number;
    pin_high = rst_tx_n === 1'b1;
    timing_edge++;

    // open a release on edge 0
    if (pin_high && !pin_was_high && monitoring) begin
      release_timed = 1;
      releases_timed++;
      release_start = timing_edge;
      release_low_edges = low_edges;
      for (int s = 0; s < 8; s++) begin
        clock_restart[s] = -1;
        restart_expected[s] = -1;
      end
      for (int p = 0; p < 2; p++) first_credit[p] = -1;
    end
    if (!pin_high) low_edges++;
    else if (!pin_was_high) low_edges = 0;
    edge_number = timing_edge - release_start;

    // first phy clock rise after its rest, checked against the last rise before it
    for (int s = 0; s < 8; s++) begin
      bit high;
      high = phy_clk[s] === 1'b1;
      if (high && !clock_was_high[s]) begin
        if (release_timed && clock_restart[s] < 0 && timing_edge - 1 >= release_start &&
            timing_edge - 1 - last_clock_rise[s] >= RESTART_GAP_EDGES) begin
          clock_restart[s] = edge_number - 1;
          restart_expected[s] = (release_low_edges >= CLEARED_LOW_EDGES) ? CLEARED_RESTART_EDGE : SHORT_RESTART_EDGE;
          if (last_clock_rise[s] - release_start + RESTART_GAP_EDGES > restart_expected[s])
            restart_expected[s] = last_clock_rise[s] - release_start + RESTART_GAP_EDGES;
          if (clock_restart[s] != restart_expected[s])
            fail($sformatf("phy%0d_clk restarted on edge %0d after rst_tx_n rose, specified edge %0d (%0d low edges)", s,
                           clock_restart[s], restart_expected[s], release_low_edges));
        end
        last_clock_rise[s] = timing_edge - 1;
      end
      clock_was_high[s] = high;
    end

    // first credit once the port's reset has acted
    for (int p = 0; p < 2; p++) begin
      if (release_timed && pin_high && first_credit[p] < 0 && tp_credit[p] === 1'b1 &&
          $realtime >= tx_fall_time + RESET_ACTS_CYCLES * period_ns) begin
        first_credit[p] = edge_number - 1;
        if (clock_restart[4 * p] < 0)
          fail($sformatf("tp%0d_credit on edge %0d after rst_tx_n rose, before phy%0d_clk restarted", p, first_credit[p], 4 * p));
        else if (first_credit[p] != restart_expected[4 * p] + ENABLE_EDGES)
          fail($sformatf("port %0d enabled on edge %0d after rst_tx_n rose, specified edge %0d", p, first_credit[p],
                         restart_expected[4 * p] + ENABLE_EDGES));
      end
    end

    // close the release when it is complete, cut short or late
    if (release_timed) begin
      complete = first_credit[0] >= 0 && first_credit[1] >= 0;
      for (int s = 0; s < 8; s++) complete &= clock_restart[s] >= 0;
      if (complete) begin
        $display("%0t: %s", $realtime, release_summary(edge_number));
        release_timed = 0;
      end else if (!pin_high) begin
        $display("%0t: %s, cut short by rst_tx_n", $realtime, release_summary(edge_number));
        release_timed = 0;
      end else if (edge_number > RELEASE_DEADLINE_EDGES) begin
        fail($sformatf("%s, not complete", release_summary(edge_number)));
        release_timed = 0;
      end
    end
    pin_was_high = pin_high;
  end

  // The two ports are the same design on the same clocks and resets. With
  // the same words, configuration and start, slices s and s + 4 send the
  // same PHY words.
  longint mirror_words;

  always @(negedge phy_clk[0]) begin
    if (mirror && monitoring && datapath_live) begin
      for (int s = 0; s < 4; s++) begin
        mirror_words++;
        if (phy_word[s] !== phy_word[s + 4] || phy_active[s] !== phy_active[s + 4])
          fail($sformatf("mirrored ports differ: phy%0d %h active %b, phy%0d %h active %b", s, phy_word[s], phy_active[s], s + 4,
                         phy_word[s + 4], phy_active[s + 4]));
      end
    end
  end

  // ring master

  bit [31:0] ring_outputs [$];
  longint ring_output_cycles [$];
  bit ring_busy;
  bit ring_trace;
  longint ring_latency_errors;

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1 && ring_out_valid === 1'b1) begin
      ring_outputs.push_back(ring_out_data);
      ring_output_cycles.push_back(ring_cycle);
    end
    if (monitoring && ring_out_valid === 1'b1 && rst_ring_n !== 1'b1 && $realtime > ring_fall_time + 7 * ring_period_ns)
      fail("ring_out_valid high while rst_ring_n is low");
    if (monitoring && ring_out_valid === 1'b1 && rst_ring_n === 1'b1 && $realtime < ring_release_time + 2 * ring_period_ns)
      fail("ring_out_valid high before the ring reset has fallen");
  end

  function automatic bit [31:0] flit(bit [1:0] op, int position, bit [7:0] address, bit [15:0] data);
    return {op, 4'(position), 2'b00, address, data};
  endfunction

  // Callers that ask for the ring at one time get it in the order of their
  // keys. A caller decides 1 ps after it asks or is woken, once every request
  // and release of that time step is in, so the order never depends on which
  // process the simulator runs first.
  typedef struct {
    realtime asked;
    bit [31:0] key;
    int ticket;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_tickets;
  event ring_released;

  function automatic bit ring_turn(ring_request_t own);
    foreach (ring_requests[i])
      if (ring_requests[i].asked < own.asked || (ring_requests[i].asked == own.asked && ring_requests[i].key < own.key)) return 0;
    return 1;
  endfunction

  task automatic take_ring(bit [31:0] key);
    ring_request_t own;
    own.asked = $realtime;
    own.key = key;
    own.ticket = ring_tickets++;
    ring_requests.push_back(own);
    forever begin
      #(0.001);
      if (!ring_busy && ring_turn(own)) break;
      @(ring_released);
    end
    ring_busy = 1;
    foreach (ring_requests[i])
      if (ring_requests[i].ticket == own.ticket) begin
        ring_requests.delete(i);
        break;
      end
  endtask

  task automatic release_ring();
    ring_busy = 0;
    -> ring_released;
  endtask

  // Wait for the first falling clk_ring edge after the current time step. A
  // process woken by a delay that ends on that edge can run before or after
  // the clock toggles, so an edge at the calling time is skipped in both cases.
  task automatic ring_fall_after();
    realtime called = $realtime;
    do @(negedge clk_ring);
    while ($realtime == called);
  endtask

  // The simulator copies a task into every place that calls it, so the
  // transfer and the epoch change, called from many places, each run in a
  // process of their own and are called through events. This keeps the
  // bench's compile time in minutes.
  bit [31:0] transfer_requests [$];
  bit [31:0] transfer_replies [$];
  event transfer_start;
  event transfer_end;

  // send flits back to back and collect as many flits from ring_out
  task automatic ring_transfer(input bit [31:0] requests [$], output bit [31:0] replies [$]);
    take_ring(requests[0]);
    transfer_requests = requests;
    -> transfer_start;
    @(transfer_end);
    replies = transfer_replies;
    release_ring();
  endtask

  initial forever begin
    @(transfer_start);
    run_transfer(transfer_requests, transfer_replies);
    -> transfer_end;
  end

  task automatic run_transfer(input bit [31:0] requests [$], output bit [31:0] replies [$]);
    longint sent_cycles [$];
    int waited;
    ring_outputs.delete();
    ring_output_cycles.delete();
    foreach (requests[i]) begin
      if (i == 0) ring_fall_after();
      else @(negedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data <= requests[i];
      sent_cycles.push_back(ring_cycle + 1);
    end
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    waited = 0;
    while (ring_outputs.size() < requests.size() && waited < 4 * RING_NODES) begin
      @(negedge clk_ring);
      waited++;
    end
    replies.delete();
    foreach (requests[i]) begin
      if (i >= ring_outputs.size()) begin
        fail($sformatf("ring request %h got no flit back", requests[i]));
        replies.push_back(32'b0);
        continue;
      end
      replies.push_back(ring_outputs[i]);
      if (ring_trace) $display("%0t: ring %h -> %h", $realtime, requests[i], ring_outputs[i]);
      if (ring_output_cycles[i] - sent_cycles[i] != RING_NODES) begin
        ring_latency_errors++;
        fail($sformatf("ring flit %h took %0d clk_ring cycles", requests[i], ring_output_cycles[i] - sent_cycles[i]));
      end
    end
  endtask

  // registers as the bench expects them
  bit [15:0] config_register [2];
  bit [15:0] scratch_register [RING_NODES];
  bit [15:0] error_register [RING_NODES];
  bit [15:0] skew_register [8];
  bit [15:0] datapath_skew [8];
  int skew_depth;

  task automatic reset_register_model();
    for (int p = 0; p < 2; p++) config_register[p] = 16'h0002;
    for (int n = 0; n < RING_NODES; n++) begin
      scratch_register[n] = 0;
      error_register[n] = 0;
    end
    for (int s = 0; s < 8; s++) skew_register[s] = 0;
  endtask

  function automatic bit is_port_node(int position);
    return position == 0 || position == 5;
  endfunction

  function automatic bit is_register(int position, bit [7:0] address);
    return address <= (is_port_node(position) ? ADDRESS_SWITCH : ADDRESS_SCRATCH);
  endfunction

  function automatic bit [7:0] bad_address(int position);
    return 8'(random.range(is_port_node(position) ? 5 : 4, 255));
  endfunction

  function automatic int slice_of_node(int position);
    return (position < 5) ? position - 1 : position - 2;
  endfunction

  task automatic check_reply(bit [31:0] request, bit [31:0] reply, bit check_data, bit [15:0] expected);
    bit [1:0] expected_op = (request[31:30] == OP_READ) ? OP_READ_RESPONSE : OP_WRITE_RESPONSE;
    if (reply[31:30] != expected_op || reply[29:24] != 0 || reply[23:16] != request[23:16])
      fail($sformatf("ring request %h answered by %h", request, reply));
    else if (check_data && reply[15:0] != expected)
      fail($sformatf("ring request %h answered with data %h, expected %h", request, reply[15:0], expected));
  endtask

  // requests gathered for one back-to-back transfer, with the replies the model expects
  bit [31:0] batch_requests [$];
  bit [15:0] batch_expected [$];
  bit batch_known [$];

  function automatic void prepare_read(int position, bit [7:0] address);
    bit [15:0] expected = 0;
    bit known = 1;
    case (address)
      ADDRESS_CONFIG: expected = is_port_node(position) ? config_register[position / 5] : skew_register[slice_of_node(position)];
      ADDRESS_ERROR: expected = error_register[position];
      ADDRESS_SCRATCH: expected = scratch_register[position];
      ADDRESS_STATUS: known = 0;
      default: begin
        if (is_register(position, address)) known = 0;
        else begin
          expected = 0;
          error_register[position][2] = 1'b1;
        end
      end
    endcase
    batch_requests.push_back(flit(OP_READ, position, address, 16'h0));
    batch_expected.push_back(expected);
    batch_known.push_back(known);
  endfunction

  // accept tells whether a SKEW or LANE_CFG write must be taken
  function automatic void prepare_write(int position, bit [7:0] address, bit [15:0] value, bit accept);
    bit [15:0] expected = 0;
    bit known = 1;
    int port = position / 5;
    int slice = slice_of_node(position);
    case (address)
      ADDRESS_CONFIG: begin
        if (is_port_node(position)) begin
          if (accept) begin
            config_register[port] = value & 16'h000F;
            receivers[port].expect_config(config_of(config_register[port]), $realtime);
          end else error_register[position][0] = 1'b1;
          expected = config_register[port];
        end else begin
          // a value written during rst_tx_n is taken when the datapath leaves reset
          if (accept) begin
            skew_register[slice] = value & 16'h001F;
            if (rst_tx_n === 1'b1) datapath_skew[slice] = skew_register[slice];
          end
          else if (value[4:0] >= skew_depth) error_register[position][1] = 1'b1;
          else error_register[position][0] = 1'b1;
          expected = skew_register[slice];
        end
      end
      ADDRESS_STATUS, ADDRESS_SWITCH: begin
        error_register[position][2] = 1'b1;
        known = !is_register(position, address);
      end
      ADDRESS_ERROR: begin
        error_register[position] &= ~value;
        expected = error_register[position];
      end
      ADDRESS_SCRATCH: begin
        scratch_register[position] = value;
        expected = value;
      end
      default: begin
        error_register[position][2] = 1'b1;
        expected = 0;
      end
    endcase
    batch_requests.push_back(flit(OP_WRITE, position, address, value));
    batch_expected.push_back(expected);
    batch_known.push_back(known);
  endfunction

  task automatic ring_flush();
    bit [31:0] requests [$];
    bit [15:0] expected [$];
    bit known [$];
    bit [31:0] replies [$];
    requests = batch_requests;
    expected = batch_expected;
    known = batch_known;
    batch_requests.delete();
    batch_expected.delete();
    batch_known.delete();
    ring_transfer(requests, replies);
    foreach (requests[i]) check_reply(requests[i], replies[i], known[i], expected[i]);
  endtask

  task automatic ring_read_check(int position, bit [7:0] address);
    prepare_read(position, address);
    ring_flush();
  endtask

  task automatic ring_write_check(int position, bit [7:0] address, bit [15:0] value, bit accept);
    prepare_write(position, address, value, accept);
    ring_flush();
  endtask

  task automatic ring_read(int position, bit [7:0] address, output bit [15:0] value);
    bit [31:0] requests [$];
    bit [31:0] replies [$];
    requests.push_back(flit(OP_READ, position, address, 16'h0));
    ring_transfer(requests, replies);
    value = replies[0][15:0];
    check_reply(requests[0], replies[0], 0, 0);
  endtask

  // changes asked for since the last one completed, and when the first was written
  realtime change_start [2];
  int changes_requested [2];
  lane_config_t switch_configs [2][$];
  bit [7:0] switch_values [2][$];

  task automatic set_lanes(int port, int lanes, int map);
    $display("%0t: port %0d LANE_CFG %0d lanes, map %0d", $realtime, port, lanes, map);
    ring_write_check(port_node(port), ADDRESS_CONFIG, value_of(lanes, map), 1);
    if (changes_requested[port] == 0) change_start[port] = $realtime;
    changes_requested[port]++;
  endtask

  // frame slot of the marker with this count, the latest one decoded on an aligned slot
  function automatic longint marker_slot(int port, bit [7:0] count, output slot_receiver slot);
    longint newest;
    slot = null;
    for (int s = 0; s < 4; s++)
      if (receivers[port].slots[s].aligned && slot == null) slot = receivers[port].slots[s];
    if (slot == null) return -1;
    newest = (slot.next_slot - MARKER_POSITION - 1) / INTERVAL_SLOTS;
    newest -= (newest - longint'(count)) % 256;
    if (newest < 0) return -1;
    return INTERVAL_SLOTS * newest + MARKER_POSITION;
  endfunction

  // a change ends by the sixth marker after it starts
  task automatic check_change_length(int port, bit [7:0] count);
    slot_receiver slot;
    longint switch_slot = marker_slot(port, count, slot);
    int markers = 0;
    if (switch_slot < 0) begin
      fail($sformatf("port %0d SWITCH %0d names no marker seen on its lanes", port, count));
      return;
    end
    for (longint m = switch_slot; m >= MARKER_POSITION; m -= INTERVAL_SLOTS) begin
      if (slot.time_of_bit(64 * m + slot.offset) <= change_start[port]) break;
      markers++;
    end
    $display("%0t: port %0d change ended at marker %0d, the marker %0d after it was written", $realtime, port, count, markers);
    if (markers > CHANGE_MARKERS) fail($sformatf("port %0d change took %0d markers", port, markers));
  endtask

  // wait until the port runs the configuration with every lane in data
  task automatic wait_config(int port, int lanes, int map, real limit_ns);
    bit [15:0] status;
    bit [3:0] expected_slots;
    bit ready;
    lane_config_t setting;
    realtime start = $realtime;
    setting.lanes = lanes;
    setting.map = map;
    expected_slots = slots_of(setting);
    ready = 0;
    while (!ready && $realtime - start < limit_ns) begin
      ring_read(port_node(port), ADDRESS_STATUS, status);
      ready = status[1:0] == lanes && status[3:2] == map && !status[4] && status[5];
      for (int s = 0; s < 4; s++) ready &= status[8 + 2*s +: 2] == (expected_slots[s] ? 2'b10 : 2'b00);
      if (!ready) #(100.0);
    end
    if (!ready) begin
      fail($sformatf("port %0d not at %0d lanes map %0d after %.0f ns, STATUS %h", port, lanes, map, limit_ns, status));
      return;
    end
    ring_read(port_node(port), ADDRESS_SWITCH, status);
    $display("%0t: port %0d runs %0d lanes, map %0d, SWITCH %0d", $realtime, port, lanes, map, status[7:0]);
    if (status[15:8] != 0) fail($sformatf("port %0d SWITCH %h has bits above its count", port, status));
    switch_configs[port].push_back(setting);
    switch_values[port].push_back(status[7:0]);
    if (changes_requested[port] == 1) check_change_length(port, status[7:0]);
    changes_requested[port] = 0;
  endtask

  // each reported switch marker separates the old configuration's groups from the new one's
  task automatic check_switches(int port);
    port_receiver receiver = receivers[port];
    slot_receiver slot;
    int next = 0;
    longint switch_slot;
    bit [3:0] old_slots = 0;
    bit [3:0] new_slots;
    for (int i = 0; i < switch_configs[port].size(); i++) begin
      while (next < receiver.switch_configs.size() && (receiver.switch_configs[next].lanes != switch_configs[port][i].lanes ||
                                                       receiver.switch_configs[next].map != switch_configs[port][i].map))
        next++;
      if (next >= receiver.switch_configs.size()) begin
        $display("port %0d: no group seen after the switch to %0d lanes map %0d", port, switch_configs[port][i].lanes, switch_configs[port][i].map);
        break;
      end
      switch_slot = marker_slot(port, switch_values[port][i], slot);
      while (switch_slot > receiver.switch_first_new[next]) switch_slot -= 256 * INTERVAL_SLOTS;
      new_slots = slots_of(switch_configs[port][i]);
      if (next > 0) old_slots = slots_of(receiver.switch_configs[next - 1]);
      if (switch_slot < 0 || switch_slot <= receiver.switch_last_old[next])
        fail($sformatf("port %0d SWITCH %0d does not separate the groups at frame slots %0d and %0d", port, switch_values[port][i],
                       receiver.switch_last_old[next], receiver.switch_first_new[next]));
      else
        for (int s = 0; s < 4; s++) begin
          if (new_slots[s] != (receiver.slots[s].state_at(switch_slot) == STATE_DATA))
            fail($sformatf("port %0d slot %0d state at SWITCH marker %0d does not fit %0d lanes map %0d", port, s, switch_values[port][i],
                           switch_configs[port][i].lanes, switch_configs[port][i].map));
          if (old_slots[s] && receiver.slots[s].state_at(switch_slot - 1) != STATE_DATA)
            fail($sformatf("port %0d slot %0d left data before the SWITCH marker %0d", port, s, switch_values[port][i]));
        end
      next++;
    end
    switch_configs[port].delete();
    switch_values[port].delete();
  endtask

  // every slot starts its frame on the same PHY word, less its own skew
  bit skew_unknown [8];
  longint frame_start_bit;

  task automatic check_frame_starts();
    longint first_word = -1;
    longint start_bit;
    slot_receiver slot;
    for (int s = 0; s < 8; s++) begin
      slot = receivers[s / 4].slots[s % 4];
      if (!slot.aligned || skew_unknown[s]) continue;
      start_bit = slot.offset - 64 * longint'(datapath_skew[s]);
      if (start_bit % PHY_BITS != 0)
        fail($sformatf("slice %0d frame starts at bit %0d of a PHY word, so its skew line does not run at SKEW %0d", s, start_bit % PHY_BITS,
                       datapath_skew[s]));
      else if (first_word < 0) begin
        first_word = start_bit / PHY_BITS;
        frame_start_bit = start_bit;
        $display("%0t: frame slot 0 is carried by PHY word %0d after the clocks start", $realtime, first_word);
      end else if (start_bit / PHY_BITS != first_word)
        fail($sformatf("slice %0d frame starts on PHY word %0d, others on %0d", s, start_bit / PHY_BITS, first_word));
    end
  endtask

  // The release is fixed, so the frame starts on the same PHY word in every
  // epoch, and a slot that never came on would send its first marker there
  // less its own skew
  task automatic place_frames();
    for (int s = 0; s < 8; s++)
      if (frame_start_bit >= 0 && !skew_unknown[s]) receivers[s / 4].slots[s % 4].expected_offset = frame_start_bit + 64 * datapath_skew[s];
  endtask

  task automatic close_receiver(int port);
    receivers[port].finish_slots();
    if (fault == "past_slowest" && faults_applied == 0) corrupt_tail(port);
    receivers[port].take_tail();
    boards[port].take(receivers[port]);
    if (first_cycle_word[port] && boards[port].matched >= 16) first_cycle_arrivals++;
    first_cycle_word[port] = 0;
  endtask

  // resets

  event epoch_start;
  event epoch_end;

  task automatic start_epochs();
    -> epoch_start;
    @(epoch_end);
  endtask

  initial forever begin
    @(epoch_start);
    change_epoch();
    -> epoch_end;
  end

  task automatic change_epoch();
    check_frame_starts();
    place_frames();
    for (int s = 0; s < 8; s++) datapath_skew[s] = skew_register[s];
    for (int p = 0; p < 2; p++) begin
      check_switches(p);
      change_start[p] = $realtime;
      changes_requested[p] = 1;
      close_receiver(p);
      if (tx_epoch > 0)
        $display("%0t: port %0d epoch %0d closed, %0d of %0d words arrived before the reset", $realtime, p, tx_epoch - 1,
                 boards[p].matched / 16, boards[p].words.size());
      receivers[p].start_epoch();
      boards[p].start_epoch();
      receivers[p].expect_config(config_of(config_register[p]), $realtime);
    end
    tx_epoch++;
  endtask

  task automatic assert_tx_reset();
    rst_tx_n = 1'b0;
    if (datapath_live) datapath_end = $realtime + RESET_ZERO_CYCLES * period_ns;
    datapath_live = 0;
    tx_fall_time = $realtime;
    for (int s = 0; s < 8; s++) longest_gap[s] = 0;
  endtask

  // rst_tx_n low until released, once the slices are off and the ring has seen it
  task automatic hold_datapath();
    @(negedge clk_tx);
    #(period_ns / 4);
    $display("%0t: rst_tx_n low, datapath held", $realtime);
    assert_tx_reset();
    #(100.0);
  endtask

  // A pulse shorter than the sequence runs it after the pin has risen, so
  // the next epoch opens only once the slices are held
  task automatic release_tx_reset();
    bit stopped = $realtime - tx_fall_time >= SEQUENCE_CYCLES * period_ns;
    for (int s = 0; s < 8; s++) begin
      if (stopped && monitoring && tx_epoch > 0 && rises[s] > 0 && (last_word[s] != 0 || last_active[s]))
        fail($sformatf("last word of phy%0d before its clock stopped is %h, active %b", s, last_word[s], last_active[s]));
      restart_check[s] = stopped;
    end
    if (!stopped) begin
      rst_tx_n = 1'b1;
      tx_release_time = $realtime;
      #(tx_fall_time + SEQUENCE_CYCLES * period_ns - $realtime);
    end
    start_epochs();
    if (stopped) begin
      rst_tx_n = 1'b1;
      tx_release_time = $realtime;
    end
    datapath_live = 1;
  endtask

  // rst_tx_n low for a number of clk_tx cycles, starting a quarter cycle after a falling edge
  task automatic pulse_tx_reset(int cycles);
    @(negedge clk_tx);
    #(period_ns / 4);
    $display("%0t: rst_tx_n low for %0d cycles", $realtime, cycles);
    assert_tx_reset();
    #(cycles * period_ns);
    release_tx_reset();
  endtask

  task automatic assert_ring_reset();
    rst_ring_n = 1'b0;
    ring_fall_time = $realtime;
  endtask

  // release just after a rising edge, so that the synchronized reset falls two edges later
  task automatic release_ring_reset();
    @(posedge clk_ring);
    #(1.0);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
    reset_register_model();
  endtask

  // The pin falls just after a clk_ring edge and rises just after the edge
  // that ends its last cycle, so it is low for exactly the cycles asked for
  task automatic pulse_ring_reset(int cycles, bit junk);
    take_ring(0);
    @(posedge clk_ring);
    #(1.0);
    $display("%0t: rst_ring_n low for %0d cycles", $realtime, cycles);
    assert_ring_reset();
    ring_cycles(cycles - (junk ? 2 : 1));
    if (junk) begin
      // a write to SCRATCH of port 0 that the ring must drop
      @(negedge clk_ring);
      ring_in_valid <= 1'b1;
      ring_in_data <= flit(OP_WRITE, 0, ADDRESS_SCRATCH, 16'hBAD0);
      @(negedge clk_ring);
      ring_in_valid <= 1'b0;
    end
    release_ring_reset();
    release_ring();
  endtask

  // a write still on its way round the ring when rst_ring_n falls
  task automatic ring_write_then_reset(int position, bit [7:0] address, bit [15:0] value, int delay);
    take_ring(flit(OP_WRITE, position, address, value));
    ring_fall_after();
    ring_in_valid <= 1'b1;
    ring_in_data <= flit(OP_WRITE, position, address, value);
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_cycles(delay);
    #(1.0 + 0.7 * delay);
    $display("%0t: rst_ring_n low for 8 cycles, %0d cycles after a write to node %0d", $realtime, delay, position);
    assert_ring_reset();
    ring_cycles(8);
    release_ring_reset();
    release_ring();
  endtask

  // a LANE_CFG write, and rst_tx_n some clk_tx cycles after the port node takes it
  task automatic write_then_tx_reset(int port, bit [15:0] value, int delay);
    take_ring(flit(OP_WRITE, port_node(port), ADDRESS_CONFIG, value));
    ring_fall_after();
    ring_in_valid <= 1'b1;
    ring_in_data <= flit(OP_WRITE, port_node(port), ADDRESS_CONFIG, value);
    config_register[port] = value;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    repeat (delay) @(posedge clk_tx);
    #(period_ns / 4);
    $display("%0t: rst_tx_n low for 32 cycles, %0d clk_tx cycles after a LANE_CFG write", $realtime, delay);
    assert_tx_reset();
    #(32 * period_ns);
    release_tx_reset();
    ring_cycles(RING_NODES + 2);
    release_ring();
  endtask

  // flits in the first cycle after the synchronized ring reset falls
  task automatic first_ring_access();
    bit [31:0] requests [$];
    requests.push_back(flit(OP_READ, 0, ADDRESS_SCRATCH, 16'h0));
    requests.push_back(flit(OP_WRITE, 0, ADDRESS_SCRATCH, 16'h5A01));
    requests.push_back(flit(OP_READ, slice_node(7), ADDRESS_SCRATCH, 16'h0));
    requests.push_back(flit(OP_READ, 0, ADDRESS_SCRATCH, 16'h0));
    take_ring(requests[0]);
    ring_outputs.delete();
    ring_output_cycles.delete();
    ring_fall_after();
    repeat (2) @(negedge clk_ring);
    foreach (requests[i]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= requests[i];
      @(negedge clk_ring);
    end
    ring_in_valid <= 1'b0;
    ring_cycles(RING_NODES + 4);
    release_ring();
    scratch_register[0] = 16'h5A01;
    if (ring_outputs.size() != 4) fail($sformatf("first ring flits after reset: %0d of 4 came back", ring_outputs.size()));
    else begin
      check_reply(requests[0], ring_outputs[0], 1, 16'h0000);
      check_reply(requests[1], ring_outputs[1], 1, 16'h5A01);
      check_reply(requests[2], ring_outputs[2], 1, 16'h0000);
      check_reply(requests[3], ring_outputs[3], 1, 16'h5A01);
      $display("%0t: ring took flits from the first cycle after its reset", $realtime);
    end
  endtask

  // both resets from power-up; LANE_CFG and SKEW written while the datapath is held
  int early_skew [8];

  // Both pins from power-up for exactly their minimum lengths, or the ring's
  // alone. Each pin falls just after a clk_ring edge, and rst_ring_n rises
  // just after the edge that ends its eighth cycle (80 ns).
  task automatic start_at_minimum();
    rst_tx_n = 1'b1;
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    #(1.0);
    if (start_mode == START_TOGETHER) begin
      $display("%0t: rst_tx_n and rst_ring_n low together from power-up, for 32 clk_tx and 8 clk_ring cycles", $realtime);
      monitoring = 1;
      assert_ring_reset();
      assert_tx_reset();
      fork
        begin
          #(32 * period_ns);
          release_tx_reset();
        end
        begin
          ring_cycles(7);
          release_ring_reset();
        end
      join
    end else begin
      $display("%0t: rst_ring_n low alone from power-up for 8 clk_ring cycles, the datapath running from its power-up state", $realtime);
      assert_ring_reset();
      ring_cycles(7);
      release_ring_reset();
    end
    release_ring();
    ring_cycles(4);
  endtask

  task automatic start_block(int lanes0, int map0, int lanes1, int map1);
    bit [15:0] depth_status;
    bit early_writes;
    ring_busy = 1;
    reset_register_model();
    if (start_mode == START_HELD) begin
      rst_tx_n = 1'b0;
      rst_ring_n = 1'b0;
      tx_fall_time = 0;
      ring_fall_time = 0;
      #(20 * ring_period_ns);
      release_ring_reset();
      release_ring();
      ring_cycles(4);
      monitoring = 1;
    end else start_at_minimum();
    ring_read(slice_node(0), ADDRESS_STATUS, depth_status);
    skew_depth = depth_status[12:8];
    $display("%0t: SKEW_DEPTH %0d", $realtime, skew_depth);
    if (skew_depth < 8 || skew_depth > 31) fail($sformatf("SKEW_DEPTH %0d outside 8 to 31", skew_depth));
    if (lanes0 != 2 || map0 != 0) prepare_write(port_node(0), ADDRESS_CONFIG, value_of(lanes0, map0), 1);
    if (lanes1 != 2 || map1 != 0) prepare_write(port_node(1), ADDRESS_CONFIG, value_of(lanes1, map1), 1);

    // after a release the port may take the default first and the written value next
    if (start_mode == START_TOGETHER) begin
      if (lanes0 != 2 || map0 != 0) changes_requested[0]++;
      if (lanes1 != 2 || map1 != 0) changes_requested[1]++;
    end

    // A power-up state can skip the sequence that resets the slices, which
    // refuse SKEW unless they are off, so cycle rst_tx_n once before writing it
    early_writes = 0;
    for (int s = 0; s < 8; s++) early_writes |= early_skew[s] == -1;
    if (early_writes) begin
      if (batch_requests.size() > 0) ring_flush();
      @(negedge clk_tx);
      release_tx_reset();
      wait_enabled(200);
      hold_datapath();
    end
    for (int s = 0; s < 8; s++)
      if (early_skew[s] == -1) prepare_write(slice_node(s), ADDRESS_CONFIG, 16'(skew_depth - 1), 1);
    if (batch_requests.size() > 0) ring_flush();

    // the datapath alone from its power-up state, the ring already working
    if (start_mode == START_ALONE) begin
      @(negedge clk_tx);
      #(period_ns / 4);
      $display("%0t: rst_tx_n low alone for 32 cycles from the datapath's power-up state", $realtime);
      assert_tx_reset();
      monitoring = 1;
      #(32 * period_ns);
      release_tx_reset();
    end else if (start_mode == START_HELD) begin
      @(negedge clk_tx);
      release_tx_reset();
    end
    $display("%0t: resets released", $realtime);
    wait_enabled(200);
    $asserton;
    ring_cycles(4);
    for (int p = 0; p < 2; p++) begin
      ring_read(port_node(p), ADDRESS_STATUS, depth_status);
      if (depth_status[1:0] != 0 || !depth_status[5])
        fail($sformatf("port %0d STATUS %h after enable, expected no active lane and enabled", p, depth_status));
    end
  endtask

  // run control

  task automatic stop_traffic();
    for (int p = 0; p < 2; p++) sustained[p] = 0;
  endtask

  task automatic drain(real limit_ns);
    realtime start = $realtime;
    while ((boards[0].outstanding() > 0 || boards[1].outstanding() > 0 || send_words[0].size() > 0 || send_words[1].size() > 0) &&
           $realtime - start < limit_ns)
      #(50.0);
    for (int p = 0; p < 2; p++)
      if (boards[p].outstanding() > 0) begin
        fail($sformatf("port %0d: %0d of %0d words never reached the PHY", p, (boards[p].outstanding() + 15) / 16, boards[p].words.size()));
        for (int s = 0; s < 4; s++) begin
          slot_receiver slot = receivers[p].slots[s];
          $display("  slot %0d: aligned %0d holding %0d, %0d words, decoded to frame slot %0d, %0d beats waiting, state %0d", s, slot.aligned,
                   slot.holding, slot.words.size(), slot.done_slot, slot.beats.size(), slot.last_state);
        end
        $display("  port %0d runs %0d lanes map %0d, %0d configurations pending, last group at frame slot %0d", p, receivers[p].current.lanes,
                 receivers[p].current.map, receivers[p].pending.size(), receivers[p].last_group_slot);
      end
    $display("%0t: drained, port 0 %0d words, port 1 %0d words in this epoch", $realtime, boards[0].matched / 16, boards[1].matched / 16);
  endtask

  bit verdict_given;

  task automatic progress_reporter();
    forever begin
      #(2000.0);
      if (!verdict_given) $display("%0t: progress: sent %0d / %0d words, errors %0d", $realtime, words_sent[0], words_sent[1], total_errors());
    end
  endtask

  // line rate of the non-idle beats over whole marker intervals
  function automatic real port_rate(int port, longint first_interval, longint last_interval);
    real bits = 0;
    real rate = 0;
    slot_receiver slot;
    realtime start;
    realtime finish;
    for (int s = 0; s < 4; s++) begin
      slot = receivers[port].slots[s];
      if (!slot.aligned || slot.state_at(INTERVAL_SLOTS * first_interval + 100) != STATE_DATA) continue;
      bits = 0;
      for (longint c = first_interval; c < last_interval; c++)
        if (slot.busy_slots.exists(c)) bits += 64.0 * slot.busy_slots[c];
      start = slot.time_of_bit(64 * INTERVAL_SLOTS * first_interval + slot.offset);
      finish = slot.time_of_bit(64 * INTERVAL_SLOTS * last_interval + slot.offset);
      rate += bits / (finish - start);
    end
    return rate;
  endfunction

  function automatic longint decoded_interval(int port);
    longint lowest = -1;
    for (int s = 0; s < 4; s++)
      if (receivers[port].slots[s].aligned)
        if (lowest < 0 || receivers[port].slots[s].done_slot / INTERVAL_SLOTS < lowest) lowest = receivers[port].slots[s].done_slot / INTERVAL_SLOTS;
    return lowest;
  endfunction

  task automatic wait_decoded(int port, longint interval, real limit_ns);
    realtime start = $realtime;
    while (decoded_interval(port) < interval && $realtime - start < limit_ns) #(100.0);
    if (decoded_interval(port) < interval) fail($sformatf("port %0d PHY words decoded only to interval %0d of %0d", port, decoded_interval(port), interval));
  endtask

  task automatic check_port_status(int port, int lanes, int map);
    bit [15:0] status;
    ring_read(port_node(port), ADDRESS_STATUS, status);
    if (status[1:0] != lanes || status[3:2] != map || status[4] || !status[5])
      fail($sformatf("port %0d STATUS %h, expected %0d lanes map %0d, idle and enabled", port, status, lanes, map));
  endtask

  // runs

  // sustained three-lane traffic on both ports, throughput over whole marker
  // intervals, then lone words and bursts; port 1 mirrors port 0 throughout
  task automatic run_workload();
    longint first_interval;
    real rate [2];
    real lowest;
    mirror = 1;
    start_block(3, 0, 3, 0);
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 100;
    end
    wait_config(0, 3, 0, 8000);
    wait_config(1, 3, 0, 8000);
    first_interval = decoded_interval(0) + 2;
    $display("%0t: measuring intervals %0d to %0d", $realtime, first_interval, first_interval + 8);
    wait_decoded(0, first_interval + 9, 6000);
    wait_decoded(1, first_interval + 9, 1000);
    for (int p = 0; p < 2; p++) begin
      rate[p] = port_rate(p, first_interval, first_interval + 8);
      $display("port %0d: %.2f Gb/s of non-idle beats", p, rate[p]);
    end
    lowest = (rate[0] < rate[1]) ? rate[0] : rate[1];
    $display("FIGURE port_gbps %.2f", lowest);
    stop_traffic();
    drain(3000);

    // lone words and bursts, which close partial groups
    for (int burst = 0; burst < 60; burst++) begin
      repeat (random.range(1, 5)) queue_mirrored_word(-1);
      tx_cycles(random.range(1, 40));
    end
    drain(2000);
    check_port_status(0, 3, 0);
    check_port_status(1, 3, 0);
    $display("%0t: %0d PHY words compared between the mirrored ports", $realtime, mirror_words);
    if (mirror_words == 0) fail("no PHY word was compared between the ports");
  endtask

  // two lanes, normal on port 0 with gaps, reversed on port 1 sustained
  task automatic run_two_lane();
    longint first_interval;
    start_block(2, 0, 2, 1);
    sustained[0] = 1;
    send_percent[0] = 45;
    sustained[1] = 1;
    send_percent[1] = 100;
    wait_config(0, 2, 0, 8000);
    wait_config(1, 2, 1, 8000);
    first_interval = decoded_interval(1) + 2;
    wait_decoded(1, first_interval + 5, 4000);
    $display("port 1, two lanes sustained: %.2f Gb/s of non-idle beats", port_rate(1, first_interval, first_interval + 4));
    for (int burst = 0; burst < 40; burst++) begin
      repeat (random.range(1, 6)) queue_word(0, -1);
      tx_cycles(random.range(1, 30));
    end
    stop_traffic();
    drain(3000);
    check_port_status(0, 2, 0);
    check_port_status(1, 2, 1);
  endtask

  // lone words, at every arrival phase with +all_phases, then bursts
  task automatic latency_sweep(int port, int sample_spacing, int bursts, int burst_spacing);
    int sizes [4] = '{2, 4, 5, 1};
    int size;
    int lone_words = all_phases ? PHASE_CYCLES : SAMPLE_WORDS;
    int lone_spacing = all_phases ? LONE_SPACING : sample_spacing;
    if (all_phases) void'($value$plusargs("lone_spacing=%d", lone_spacing));
    for (int i = 0; i < lone_words; i++) begin
      queue_word(port, LONE_WORD);
      tx_cycles(lone_spacing);
      if ((i + 1) % (lone_words / 4) == 0) $display("%0t: port %0d sent %0d of %0d lone words", $realtime, port, i + 1, lone_words);
    end
    for (int i = 0; i < bursts; i++) begin
      size = sizes[i % 4];
      for (int k = 0; k < size; k++) queue_word(port, k);
      tx_cycles(burst_spacing);
    end
    $display("%0t: port %0d bursts sent", $realtime, port);
  endtask

  task automatic run_latency();
    real worst;
    int alignment;
    start_block(3, 0, 2, 0);
    for (int p = 0; p < 2; p++) begin
      boards[p].judge_latency = 1;
      boards[p].limit_ns = LATENCY_LIMIT_NS;
      boards[p].slot_ns = slot_ns;
      boards[p].start_phases(PHASE_CYCLES, period_ns);
    end
    wait_config(0, 3, 0, 8000);
    wait_config(1, 2, 0, 8000);
    tx_cycles(3);
    fork
      latency_sweep(0, 41, 64, 77);
      begin
        tx_cycles(19);
        latency_sweep(1, 43, 64, 79);
      end
    join
    drain(2000);
    worst = (boards[0].worst_latency > boards[1].worst_latency) ? boards[0].worst_latency : boards[1].worst_latency;
    alignment = (boards[0].worst_alignment > boards[1].worst_alignment) ? boards[0].worst_alignment : boards[1].worst_alignment;
    for (int p = 0; p < 2; p++) begin
      $display("port %0d: %0d words timed, longest lone latency %.2f ns, smallest burst margin %.2f ns, alignment %0d words", p,
               boards[p].measured, boards[p].worst_latency, boards[p].worst_burst_margin, boards[p].worst_alignment);
      $display("port %0d: lone words timed at %0d of %0d arrival phases", p, boards[p].phases_timed, PHASE_CYCLES);
    end
    $display("FIGURE latency_ns %.2f", worst);
    $display("FIGURE lane_align_words %0d", alignment);
    for (int p = 0; p < 2; p++) begin
      if (boards[p].measured != boards[p].words.size())
        fail($sformatf("port %0d: %0d of %0d words timed", p, boards[p].measured, boards[p].words.size()));
      if (all_phases && boards[p].phases_timed != PHASE_CYCLES)
        fail($sformatf("port %0d: lone words missed %0d arrival phases", p, PHASE_CYCLES - boards[p].phases_timed));
    end
    if (worst > LATENCY_LIMIT_NS) fail($sformatf("latency %.2f ns is over %.1f ns", worst, LATENCY_LIMIT_NS));
    if (alignment > 1) fail($sformatf("lane alignment %0d PHY words is over one", alignment));
  endtask

  // join, reversal, leave, illegal maps and a change written during a change
  task automatic illegal_configs(int port);
    bit [15:0] values [4] = '{16'h0000, 16'h0001, 16'h000A, 16'h000F};
    foreach (values[i]) begin
      prepare_write(port_node(port), ADDRESS_CONFIG, values[i], 0);
      prepare_read(port_node(port), ADDRESS_ERROR);
      prepare_write(port_node(port), ADDRESS_ERROR, 16'h0001, 0);
    end
    prepare_read(port_node(port), ADDRESS_CONFIG);
    ring_flush();
    $display("%0t: port %0d refused four illegal LANE_CFG values", $realtime, port);
  endtask

  task automatic lane_changes_port0();
    set_lanes(0, 3, 0);
    wait_config(0, 3, 0, 8000);
    set_lanes(0, 3, 1);
    wait_config(0, 3, 1, 8000);
    set_lanes(0, 2, 1);
    wait_config(0, 2, 1, 8000);
    illegal_configs(0);
    set_lanes(0, 2, 0);
    wait_config(0, 2, 0, 8000);
  endtask

  task automatic lane_changes_port1();
    set_lanes(1, 2, 0);
    wait_config(1, 2, 0, 8000);
    set_lanes(1, 3, 0);
    #(200.0);
    set_lanes(1, 2, 1);
    set_lanes(1, 3, 1);
    wait_config(1, 3, 1, 8000);
  endtask

  task automatic run_lane_change();
    start_block(2, 0, 3, 1);
    sustained[0] = 1;
    send_percent[0] = 100;
    sustained[1] = 1;
    send_percent[1] = 70;
    wait_config(0, 2, 0, 8000);
    wait_config(1, 3, 1, 8000);
    fork
      lane_changes_port0();
      lane_changes_port1();
    join
    stop_traffic();
    drain(3000);
    check_port_status(0, 2, 0);
    check_port_status(1, 3, 1);
    $display("port 0: %0d configuration switches seen at the PHY, port 1: %0d", receivers[0].switches, receivers[1].switches);
    if (receivers[0].switches < 4 || receivers[1].switches < 4) fail("a lane change was not seen at the PHY");
  endtask

  // start a reset a given number of clk_tx cycles after a rising phy clock edge
  task automatic tx_reset_at_phase(int phase);
    @(posedge phy_clk[0]);
    repeat (phase) @(posedge clk_tx);
    #(period_ns / 4);
    $display("%0t: rst_tx_n low for 32 cycles, %0d cycles after a div4 edge", $realtime, phase);
    assert_tx_reset();
    #(32 * period_ns);
    release_tx_reset();
  endtask

  task automatic wait_enabled(real limit_ns);
    realtime start = $realtime;
    while ((credit_pulses[0] == 0 || credit_pulses[1] == 0) && $realtime - start < limit_ns) @(posedge clk_tx);
    if (credit_pulses[0] == 0 || credit_pulses[1] == 0) fail($sformatf("ports not enabled %.0f ns after rst_tx_n rose", limit_ns));
  endtask

  task automatic run_reset_tx();
    int short_pulses [3] = '{2, 9, 20};
    start_mode = START_ALONE;
    expect_first_cycle = 1;
    start_block(3, 0, 2, 1);
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 100;
    end
    junk_words = 1;
    wait_config(0, 3, 0, 8000);
    wait_config(1, 2, 1, 8000);
    #(300.0);

    // alone, mid-traffic, minimum length
    pulse_tx_reset(32);
    wait_enabled(200);
    wait_config(0, 3, 0, 8000);
    wait_config(1, 2, 1, 8000);
    #(200.0);

    // every clk_tx cycle of a div4 period, with beats crossing into div2 on every lane
    for (int phase = 0; phase < 4; phase++) begin
      tx_reset_at_phase(phase);
      wait_enabled(200);
      wait_config(0, 3, 0, 8000);
      wait_config(1, 2, 1, 8000);
      #(100.0 + 37.0 * phase);
    end

    // shorter pulses, which still run the whole sequence
    foreach (short_pulses[i]) begin
      wait_enabled(200);
      tx_cycles(30 + 5 * i);
      pulse_tx_reset(short_pulses[i]);
      wait_enabled(200);
      for (int s = 0; s < 8; s++)
        if (longest_gap[s] < 4.5 * period_ns)
          fail($sformatf("phy%0d_clk did not stop for a rst_tx_n pulse of %0d cycles", s, short_pulses[i]));
    end

    // a reset in each part of the release: divider held, divider started, enable pending
    for (int delay = 1; delay < 40; delay += 3) begin
      wait_enabled(200);
      tx_cycles(20);
      pulse_tx_reset(32);
      tx_cycles(delay);
      pulse_tx_reset(32);
    end

    // every clk_ring cycle of the transfer that resends LANE_CFG after enable
    for (int delay = 0; delay < 8; delay++) begin
      wait_enabled(200);
      ring_cycles(delay);
      #(delay * 1.3);
      pulse_tx_reset(32);
    end

    // every clk_tx cycle of a LANE_CFG transfer, then every clk_ring cycle of its acknowledge
    for (int delay = 0; delay < 26; delay++) begin
      wait_enabled(200);
      tx_cycles(60);
      write_then_tx_reset(0, value_of((delay % 2) ? 3 : 2, 0), (delay < 12) ? delay : 15 * (delay - 11));
    end
    wait_enabled(200);
    wait_config(0, 3, 0, 8000);
    wait_config(1, 2, 1, 8000);
    #(500.0);
    stop_traffic();
    drain(3000);
    $display("%0t: %0d PHY words checked during rst_tx_n", $realtime, reset_words_checked);
    if (reset_words_checked == 0) fail("no PHY word was seen during rst_tx_n");
  endtask

  task automatic run_reset_ring();
    bit [15:0] status;
    int candidates [$];
    longint delay_slots;
    int found;
    start_block(3, 0, 3, 1);
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 100;
    end
    wait_config(0, 3, 0, 8000);
    wait_config(1, 3, 1, 8000);
    prepare_write(port_node(0), ADDRESS_SCRATCH, 16'h1234, 1);
    prepare_write(slice_node(5), ADDRESS_SCRATCH, 16'h4321, 1);
    ring_flush();

    // alone, mid-traffic, minimum length, with a flit that must be dropped
    pulse_ring_reset(8, 1);
    first_ring_access();
    prepare_read(port_node(0), ADDRESS_CONFIG);
    prepare_read(slice_node(5), ADDRESS_SCRATCH);
    prepare_read(port_node(1), ADDRESS_ERROR);
    ring_flush();
    check_port_status(0, 3, 0);
    check_port_status(1, 3, 1);

    // SKEW of the off slot 3 of port 0, reset in every ring cycle of its way and transfer
    candidates.push_back(0);
    skew_unknown[3] = 1;
    for (int delay = 0; delay < 14; delay++) begin
      candidates.push_back(1 + delay);
      ring_write_then_reset(slice_node(3), ADDRESS_CONFIG, 16'(1 + delay), delay);
      ring_cycles(2);
      ring_read_check(slice_node(3), ADDRESS_CONFIG);
    end

    // LANE_CFG of port 1, reset before and after the port node takes it
    for (int delay = 0; delay < 12; delay += 11) begin
      ring_write_then_reset(port_node(1), ADDRESS_CONFIG, value_of(3, 0), delay);
      receivers[1].expect_config(config_of(value_of(3, 0)), $realtime);
      #(2500.0);
      ring_read(port_node(1), ADDRESS_STATUS, status);
      $display("%0t: port 1 after a ring reset %0d cycles behind its LANE_CFG write: STATUS %h", $realtime, delay, status);
      if (status[4] || status[1:0] != 3) fail($sformatf("port 1 in an unexpected state, STATUS %h", status));
      if (status[3:2] == 0) begin
        set_lanes(1, 3, 1);
        wait_config(1, 3, 1, 8000);
      end
    end

    // port 0 reversed: slot 3 comes on with the skew its line took
    set_lanes(0, 3, 1);
    wait_config(0, 3, 1, 8000);
    #(800.0);
    stop_traffic();
    drain(3000);
    if (receivers[0].slots[3].aligned) begin
      delay_slots = (receivers[0].slots[3].offset - receivers[0].slots[0].offset) / 64;
      found = 0;
      foreach (candidates[i]) if (candidates[i] == delay_slots) found = 1;
      $display("slot 3 of port 0 runs %0d slots behind slot 0", delay_slots);
      if (!found) fail($sformatf("slot 3 skew of %0d slots was never written", delay_slots));
    end else fail("slot 3 of port 0 never came on");
  endtask

  // both together, mid-traffic, at random times; the start state is random when the run asks for it
  task automatic run_reset_both();
    start_mode = START_TOGETHER;
    expect_first_cycle = 1;
    start_block(3, 1, 3, 0);
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 80;
    end
    junk_words = 1;
    wait_config(0, 3, 1, 8000);
    wait_config(1, 3, 0, 8000);
    for (int round = 0; round < 2; round++) begin
      #(real'(random.range(100, 900)) + real'(random.range(0, 999)) / 1000.0);
      $display("%0t: both resets low, rst_tx_n 32 cycles, rst_ring_n 8 cycles", $realtime);
      fork
        pulse_tx_reset(32);
        pulse_ring_reset(8, 1);
      join
      // The ports ask for LANE_CFG once enabled, and the ring answers once out
      // of its own reset, so they come up with the register's reset value
      for (int p = 0; p < 2; p++) receivers[p].expect_config(config_of(config_register[p]), $realtime);
      first_ring_access();
      wait_enabled(300);
      wait_config(0, 2, 0, 8000);
      wait_config(1, 2, 0, 8000);
      set_lanes(round, 3, 0);
      wait_config(round, 3, 0, 8000);
    end
    #(400.0);
    stop_traffic();
    drain(3000);
    late_lanes();
  endtask

  // first marker window in which a slot is on, -1 if none
  function automatic longint first_on_window(slot_receiver slot);
    longint window;
    if (!slot.window_state.first(window)) return -1;
    do if (slot.window_state[window] != STATE_OFF) return window;
    while (slot.window_state.next(window));
    return -1;
  endfunction

  // Slots that every other run turns on only in the first two intervals
  // after a reset. The first marker moves 37 slots through the 55-slot
  // gearbox pattern from one interval to the next, so holding rst_ring_n
  // one more interval each round, which holds back the LANE_CFG that the
  // ports ask for, brings the turn-on to a new place of the pattern.
  localparam int LATE_ROUNDS = 17;

  task automatic late_lanes();
    bit [7:0] joining = 8'b0011_0011;
    longint first_window [8];
    longint previous = -1;
    realtime placed;
    bit ready;
    for (int hold = 0; hold < LATE_ROUNDS; hold++) begin
      take_ring(0);
      ring_fall_after();
      assert_ring_reset();
      pulse_tx_reset(32);
      wait_enabled(300);
      #(hold * interval_ns);
      release_ring_reset();
      release_ring();
      for (int p = 0; p < 2; p++) receivers[p].expect_config(config_of(config_register[p]), $realtime);
      wait_aligned(joining, 3 * interval_ns);

      // wait until each joining slot's first window is decoded
      placed = $realtime;
      do begin
        #(50.0);
        for (int s = 0; s < 8; s++) first_window[s] = joining[s] ? first_on_window(receivers[s / 4].slots[s % 4]) : -1;
        ready = 1;
        for (int s = 0; s < 8; s++) if (joining[s] && first_window[s] < 0) ready = 0;
      end while (!ready && $realtime - placed < 2 * interval_ns);

      // every joining slot comes on later than in the round before
      $display("%0t: late round %0d, rst_ring_n held %0d intervals, slices 0 1 4 5 on from markers %0d %0d %0d %0d", $realtime, hold,
               hold, first_window[0], first_window[1], first_window[4], first_window[5]);
      for (int s = 0; s < 8; s++)
        if (joining[s] && first_window[s] <= previous)
          fail($sformatf("slice %0d came on at marker %0d, not after marker %0d of the round before", s, first_window[s], previous));
      previous = first_window[0];
      for (int s = 0; s < 8; s++) if (joining[s] && first_window[s] < previous) previous = first_window[s];
    end
  endtask

  // every register of every node
  task automatic run_ring();
    bit [31:0] requests [$];
    bit [31:0] replies [$];
    bit [15:0] value;
    bit [15:0] status;
    start_block(2, 0, 2, 0);

    // reset values; SWITCH is zero until the first change ends
    for (int n = 0; n < RING_NODES; n++)
      for (int a = 0; a < 4; a++) prepare_read(n, 8'(a));
    ring_flush();
    for (int p = 0; p < 2; p++) begin
      ring_read(port_node(p), ADDRESS_SWITCH, value);
      if (value != 0) fail($sformatf("port %0d SWITCH %h before any change ended", p, value));
    end
    $display("%0t: reset values read on %0d nodes", $realtime, RING_NODES);

    // read and write, read-only, write-one-to-clear, bad address
    for (int n = 0; n < RING_NODES; n++) begin
      value = 16'(random.next());
      prepare_write(n, ADDRESS_SCRATCH, value, 1);
      prepare_read(n, ADDRESS_SCRATCH);
      prepare_write(n, ADDRESS_SCRATCH, ~value, 1);
      prepare_read(n, ADDRESS_SCRATCH);
      prepare_write(n, ADDRESS_STATUS, 16'hFFFF, 0);
      if (is_port_node(n)) prepare_write(n, ADDRESS_SWITCH, 16'h00FF, 0);
      prepare_read(n, ADDRESS_ERROR);
      prepare_write(n, ADDRESS_ERROR, 16'h0000, 0);
      prepare_write(n, ADDRESS_ERROR, 16'h0004, 0);
      prepare_read(n, bad_address(n));
      prepare_read(n, ADDRESS_ERROR);
      prepare_write(n, bad_address(n), 16'h7777, 0);
      prepare_write(n, ADDRESS_ERROR, 16'hFFFF, 0);
      prepare_read(n, ADDRESS_ERROR);
      ring_flush();
    end
    $display("%0t: access types checked on every node", $realtime);

    // SKEW on the off slots 2 and 3; slots 0 and 1 are on and refuse it
    for (int s = 0; s < 8; s++) begin
      bit off = (s % 4) >= 2;
      prepare_write(slice_node(s), ADDRESS_CONFIG, 16'(skew_depth - 1), off);
      prepare_read(slice_node(s), ADDRESS_CONFIG);
      prepare_read(slice_node(s), ADDRESS_ERROR);
      prepare_write(slice_node(s), ADDRESS_CONFIG, 16'(skew_depth), 0);
      prepare_read(slice_node(s), ADDRESS_ERROR);
      prepare_write(slice_node(s), ADDRESS_ERROR, 16'h0003, 0);
      prepare_write(slice_node(s), ADDRESS_CONFIG, 16'h0000, off);
      ring_flush();
      ring_read(slice_node(s), ADDRESS_STATUS, status);
      if (status[12:8] != skew_depth || status[1:0] != (off ? 2'b00 : 2'b10))
        fail($sformatf("slice %0d STATUS %h", s, status));
    end
    $display("%0t: SKEW checked on every slice", $realtime);

    // back to back: every node, a response that passes, a request past the last node
    for (int n = 0; n < RING_NODES; n++) requests.push_back(flit(OP_READ, n, ADDRESS_SCRATCH, 16'h0));
    requests.push_back(flit(OP_READ_RESPONSE, 3, ADDRESS_SCRATCH, 16'hC0DE));
    requests.push_back(flit(OP_READ, 12, ADDRESS_SCRATCH, 16'h0));
    for (int n = RING_NODES - 1; n >= 0; n--) requests.push_back(flit(OP_WRITE, n, ADDRESS_SCRATCH, 16'(16'hA500 + n)));
    ring_transfer(requests, replies);
    for (int n = 0; n < RING_NODES; n++) check_reply(requests[n], replies[n], 1, scratch_register[n]);
    if (replies[RING_NODES] != requests[RING_NODES]) fail($sformatf("response flit %h came back as %h", requests[RING_NODES], replies[RING_NODES]));
    if (replies[RING_NODES + 1] != flit(OP_READ, 2, ADDRESS_SCRATCH, 16'h0))
      fail($sformatf("request past the last node came back as %h", replies[RING_NODES + 1]));
    for (int i = 0; i < RING_NODES; i++) begin
      int n = RING_NODES - 1 - i;
      scratch_register[n] = 16'(16'hA500 + n);
      check_reply(requests[RING_NODES + 2 + i], replies[RING_NODES + 2 + i], 1, scratch_register[n]);
    end
    for (int n = 0; n < RING_NODES; n++) prepare_read(n, ADDRESS_SCRATCH);
    ring_flush();
    $display("%0t: %0d back-to-back flits", $realtime, requests.size());

    // configuration change while traffic runs
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 100;
    end
    set_lanes(1, 3, 0);
    for (int i = 0; i < 20; i++) begin
      prepare_write(random.range(0, RING_NODES - 1), ADDRESS_SCRATCH, 16'(random.next()), 1);
      prepare_read(random.range(0, RING_NODES - 1), ADDRESS_SCRATCH);
    end
    ring_flush();
    wait_config(1, 3, 0, 8000);
    wait_config(0, 2, 0, 8000);
    stop_traffic();
    drain(3000);
    if (ring_latency_errors > 0) fail("ring latency is not ten cycles");
  endtask

  task automatic wait_pattern(int port, int count, real limit_ns);
    realtime start = $realtime;
    while (pattern_count[port] < count && $realtime - start < limit_ns) #(100.0);
    if (pattern_count[port] < count) fail($sformatf("port %0d took only %0d of %0d words in %.0f ns", port, pattern_count[port], count, limit_ns));
  endtask

  // fill, drain and wrap the stripe buffer, ones then zeros in every bank
  task automatic run_stripe_buffer();
    start_block(2, 0, 2, 0);
    sustained[0] = 1;
    send_percent[0] = 100;
    sustained[1] = 1;
    send_percent[1] = 100;
    wait_config(0, 2, 0, 8000);
    wait_config(1, 2, 0, 8000);

    // ones during a join, which pauses the lanes and fills the buffer, then zeros over them
    pattern[0] = 1;
    set_lanes(0, 3, 0);
    wait_pattern(0, 1200, 5000);
    pattern[0] = 2;
    $display("%0t: port 0 zeros over ones", $realtime);
    wait_pattern(0, 2400, 5000);
    pattern[0] = 0;
    wait_config(0, 3, 0, 8000);

    // port 1 pauses as well; both keep wrapping
    set_lanes(1, 3, 1);
    wait_pattern(0, 4600, 6000);
    $display("%0t: port 0 sent %0d words through its buffer", $realtime, pattern_count[0]);

    // empty the buffer, lone words through the bypass, then fill again on a leave
    sustained[0] = 0;
    #(2000.0);
    for (int i = 0; i < 20; i++) begin
      queue_word(0, -1);
      tx_cycles(random.range(5, 60));
    end
    sustained[0] = 1;
    pattern[0] = 1;
    set_lanes(0, 2, 0);
    wait_config(0, 2, 0, 8000);
    pattern[0] = 2;
    #(1500.0);
    wait_config(1, 3, 1, 8000);
    stop_traffic();
    drain(4000);
  endtask

  // skew line at zero and at its deepest, and SKEW refused while the slot is on
  function automatic longint slots_behind(int port, int slot);
    slot_receiver first = receivers[port].slots[0];
    slot_receiver other = receivers[port].slots[slot];
    if (!other.aligned || (other.offset - first.offset) % 64 != 0) return -1;
    return (other.offset - first.offset) / 64;
  endfunction

  task automatic run_skew();
    early_skew[2] = -1;
    early_skew[5] = -1;
    start_block(2, 0, 2, 0);
    sustained[0] = 1;
    send_percent[0] = 100;
    sustained[1] = 1;
    send_percent[1] = 90;
    wait_config(0, 2, 0, 8000);
    wait_config(1, 2, 0, 8000);
    $display("port 1 slot 1 runs %0d slots behind slot 0", slots_behind(1, 1));
    if (slots_behind(1, 1) != skew_depth - 1) fail("port 1 slot 1 does not run at the deepest skew");

    // slot 2 joins at the deepest skew
    set_lanes(0, 3, 0);
    wait_config(0, 3, 0, 8000);
    #(500.0);
    $display("port 0 slot 2 runs %0d slots behind slot 0", slots_behind(0, 2));
    if (slots_behind(0, 2) != skew_depth - 1) fail("port 0 slot 2 does not run at the deepest skew");

    // refused while on, and a value past the line
    prepare_write(slice_node(2), ADDRESS_CONFIG, 16'h0000, 0);
    prepare_read(slice_node(2), ADDRESS_ERROR);
    prepare_write(slice_node(3), ADDRESS_CONFIG, 16'(skew_depth), 0);
    prepare_read(slice_node(3), ADDRESS_ERROR);
    prepare_write(slice_node(5), ADDRESS_CONFIG, 16'h0003, 0);
    prepare_read(slice_node(5), ADDRESS_ERROR);
    for (int s = 0; s < 8; s++) prepare_write(slice_node(s), ADDRESS_ERROR, 16'h0007, 0);
    ring_flush();

    // slot 2 leaves and takes skew zero while off; slot 3 takes the deepest
    set_lanes(0, 2, 0);
    wait_config(0, 2, 0, 8000);
    #(interval_ns);
    prepare_write(slice_node(2), ADDRESS_CONFIG, 16'h0000, 1);
    prepare_write(slice_node(3), ADDRESS_CONFIG, 16'(skew_depth - 1), 1);
    prepare_read(slice_node(2), ADDRESS_CONFIG);
    ring_flush();

    // slot 2 comes back at zero, then slot 3 on the reversed map at the deepest
    set_lanes(0, 3, 0);
    wait_config(0, 3, 0, 8000);
    #(500.0);
    $display("port 0 slot 2 runs %0d slots behind slot 0", slots_behind(0, 2));
    if (slots_behind(0, 2) != 0) fail("port 0 slot 2 does not run at skew zero");
    set_lanes(0, 3, 1);
    wait_config(0, 3, 1, 8000);
    #(500.0);
    $display("port 0 slot 3 runs %0d slots behind slot 0", slots_behind(0, 3));
    if (slots_behind(0, 3) != skew_depth - 1) fail("port 0 slot 3 does not run at the deepest skew");

    // slot 2, off on the reversed map, comes back behind the deepest skew in the same epoch
    prepare_write(slice_node(2), ADDRESS_CONFIG, 16'(skew_depth - 1), 1);
    ring_flush();
    fault_armed = 1;
    set_lanes(0, 3, 0);
    wait_config(0, 3, 0, 8000);
    #(500.0);
    fault_armed = 0;
    $display("port 0 slot 2 runs %0d slots behind slot 0 after coming back", slots_behind(0, 2));
    if (slots_behind(0, 2) != skew_depth - 1) fail("port 0 slot 2 does not come back at the deepest skew");
    stop_traffic();
    drain(3000);

    skew_rounds(LONG_ROUNDS, 1);
  endtask

  // Delays of the long rounds, scaled to the line's depth, slice 0 first.
  // Slots 2 and 3 carry a lane in alternate rounds, and every delay from 1
  // to 30 reaches data on some lane.
  localparam int LONG_ROUNDS = 6;
  localparam int ROUND_DELAYS [LONG_ROUNDS][8] = '{
    '{30,  3,  0, 17, 22, 13, 10,  0},
    '{ 1, 30, 26,  0,  5, 24,  0, 30},
    '{18,  9,  0, 30, 30,  4, 23,  0},
    '{ 7, 20, 15,  0, 11, 28,  0, 29},
    '{25, 14,  0,  6,  2, 19, 30,  0},
    '{12, 27, 30,  0, 16,  8,  0, 21}
  };

  task automatic release_datapath();
    @(negedge clk_tx);
    #(period_ns / 4);
    release_tx_reset();
    $display("%0t: rst_tx_n released", $realtime);
  endtask

  // every slot that joins shows training on its slice's STATUS and refuses SKEW meanwhile
  task automatic watch_training(bit [7:0] joining, real limit_ns);
    bit [15:0] status;
    bit [7:0] seen = 0;
    realtime start = $realtime;
    while (seen != joining && $realtime - start < limit_ns) begin
      for (int s = 0; s < 8; s++) begin
        if (!joining[s] || seen[s]) continue;
        ring_read(slice_node(s), ADDRESS_STATUS, status);
        if (status[1:0] == 2'b10) fail($sformatf("slice %0d STATUS %h shows data before it showed training", s, status));
        if (status[1:0] == 2'b01) begin
          prepare_write(slice_node(s), ADDRESS_CONFIG, 16'((skew_register[s] + 7) % skew_depth), 0);
          prepare_read(slice_node(s), ADDRESS_ERROR);
          prepare_write(slice_node(s), ADDRESS_ERROR, 16'h0001, 0);
          ring_flush();
        end
        seen[s] = status[1:0] != 2'b00;
      end
      #(40.0);
    end
    if (seen != joining) fail($sformatf("slices %b never left off on STATUS", joining & ~seen));
    else $display("%0t: slices %b showed training and refused SKEW", $realtime, joining);
  endtask

  task automatic wait_aligned(bit [7:0] joining, real limit_ns);
    realtime start = $realtime;
    bit [7:0] aligned;
    do begin
      #(50.0);
      for (int s = 0; s < 8; s++) aligned[s] = receivers[s / 4].slots[s % 4].aligned;
    end while ((aligned & joining) != joining && $realtime - start < limit_ns);
    if ((aligned & joining) != joining) fail($sformatf("slices %b sent no marker within %.0f ns", joining & ~aligned, limit_ns));
  endtask

  // Rounds of skew delays, written while the datapath is held in reset, with
  // port 0 and port 1 on opposite maps of three lanes. A short round ends once
  // the joining slots have sent a marker, and its delays step every slice
  // through the whole range. A long round runs the lanes to data with the
  // sweep's table. After the long rounds the ring is reset: the datapath
  // keeps its delays through that, and takes the register's default at the
  // next datapath reset.
  task automatic skew_rounds(int rounds, bit long_rounds);
    int map [2];
    int delay;
    lane_config_t setting;
    bit [7:0] joining;
    for (int p = 0; p < 2; p++) begin
      sustained[p] = long_rounds;
      send_percent[p] = 70;
    end
    for (int round = 0; round <= rounds; round++) begin
      if (round == rounds && !long_rounds) break;
      if (round == rounds) begin
        $display("%0t: ring reset with the last delays in the datapath", $realtime);
        pulse_ring_reset(8, 0);
        ring_cycles(4);
        #(1000.0);
      end else begin
        map[0] = (round + 1) % 2;
        map[1] = round % 2;
      end
      hold_datapath();
      joining = 0;
      for (int s = 0; s < 8; s++) begin
        delay = long_rounds ? ROUND_DELAYS[round % LONG_ROUNDS][s] * (skew_depth - 1) / 30 : (round + 4 * s) % skew_depth;
        if (round < rounds) prepare_write(slice_node(s), ADDRESS_CONFIG, 16'(delay), 1);
        setting.lanes = 3;
        setting.map = map[s / 4];
        joining[s] = slots_of(setting)[s % 4];
      end
      for (int p = 0; p < 2; p++) prepare_write(port_node(p), ADDRESS_CONFIG, value_of(3, map[p]), 1);
      ring_flush();
      $display("%0t: skew round %0d, maps %0d and %0d, slices 0 to 7 at delays %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, round,
               map[0], map[1], skew_register[0], skew_register[1], skew_register[2], skew_register[3], skew_register[4], skew_register[5],
               skew_register[6], skew_register[7]);
      release_datapath();
      wait_enabled(300);
      if (long_rounds) begin
        watch_training(joining, 6000);
        for (int p = 0; p < 2; p++) wait_config(p, 3, map[p], 8000);
        #(300.0);
      end else begin
        wait_aligned(joining, 3000);
        #(200.0);
      end
    end
    stop_traffic();
    drain(3000);
  endtask

  // every slice through every delay, to the first marker
  task automatic run_skew_range();
    start_block(2, 0, 2, 0);
    skew_rounds(skew_depth, 0);
  endtask

  // counterexamples of the lane-change protocol model, as cases on the ports

  // STATUS: no active lane and a change in progress until the first lanes are in data
  task automatic watch_first_change(int port);
    bit [15:0] status;
    realtime start = $realtime;
    int polls = 0;
    forever begin
      ring_read(port_node(port), ADDRESS_STATUS, status);
      if (status[9:8] == 2'b10 && status[11:10] == 2'b10) break;
      polls++;
      if (status[1:0] != 0) fail($sformatf("port %0d STATUS %h reports lanes before its first change ended", port, status));
      if (polls > 1 && !status[4]) fail($sformatf("port %0d STATUS %h reports no change in progress before its first lanes", port, status));
      if ($realtime - start > 8000.0) begin
        fail($sformatf("port %0d first lanes not in data after 8000 ns", port));
        break;
      end
      #(60.0);
    end
    $display("%0t: port %0d first lanes in data after %0d STATUS reads", $realtime, port, polls);
  endtask

  // write a map so that the value reaches the port a given time ahead of a marker
  task automatic change_before_marker(int port, int lanes, int map, real lead_ns);
    slot_receiver slot = receivers[port].slots[0];
    longint last_marker;
    realtime marker_time;
    real travel_ns = (5 * port + 1.5) * ring_period_ns;
    last_marker = (slot.next_slot - MARKER_POSITION - 1) / INTERVAL_SLOTS;
    marker_time = slot.time_of_bit(64 * (INTERVAL_SLOTS * last_marker + MARKER_POSITION) + slot.offset);
    while (marker_time - lead_ns - travel_ns < $realtime + 2 * ring_period_ns) marker_time += interval_ns;
    #(marker_time - lead_ns - travel_ns - $realtime);
    set_lanes(port, lanes, map);
    wait_config(port, lanes, map, 8000);
  endtask

  task automatic protocol_port0();
    // lane join in traffic, reversal of three lanes, lane leave
    set_lanes(0, 3, 0);
    wait_config(0, 3, 0, 8000);
    set_lanes(0, 3, 1);
    wait_config(0, 3, 1, 8000);
    set_lanes(0, 2, 0);
    wait_config(0, 2, 0, 8000);

    // LANE_CFG written during a change: the first completes, then the second
    set_lanes(0, 3, 0);
    #(interval_ns);
    set_lanes(0, 2, 1);
    wait_config(0, 2, 1, 12000);
  endtask

  task automatic protocol_port1();
    real leads [6] = '{-20.0, 0.0, 15.0, 30.0, 50.0, 80.0};
    // reversals of two lanes with every credit out, the value arriving just before a marker
    foreach (leads[i]) begin
      $display("%0t: port 1 reversal arriving %.0f ns before a marker", $realtime, leads[i]);
      change_before_marker(1, 2, (i % 2) ? 0 : 1, leads[i]);
    end
  endtask

  task automatic run_protocol();
    start_block(2, 0, 2, 0);
    for (int p = 0; p < 2; p++) begin
      sustained[p] = 1;
      send_percent[p] = 100;
    end

    // first lanes after reset, LANE_CFG at its default, words from the first credit
    watch_first_change(0);
    wait_config(0, 2, 0, 8000);
    wait_config(1, 2, 0, 8000);
    fork
      protocol_port0();
      protocol_port1();
    join
    stop_traffic();
    drain(3000);
  endtask

  // what the model checked at resets
  bit expect_first_cycle;

  task automatic report_reset_checks();
    slot_receiver slot;
    longint cut_beats = 0;
    longint added_slots = 0;
    longint loose_checks = 0;
    for (int s = 0; s < 8; s++) begin
      slot = receivers[s / 4].slots[s % 4];
      cut_beats += slot.cut_beats;
      added_slots += slot.added_slots;
      loose_checks += slot.loose_marker_checks;
    end
    for (int p = 0; p < 2; p++)
      $display("port %0d: %0d groups after the last whole ones matched at resets, %0d bytes checked, %0d bytes on slots already cut", p,
               receivers[p].tail_groups, receivers[p].tail_bytes, receivers[p].tail_bytes_unchecked);
    $display("reset checks: %0d beats of cut blocks, %0d added skew slots decoded, %0d never-on slots judged without the frame's place", cut_beats,
             added_slots, loose_checks);
    $display("reset checks: %0d transport words offered in the first cycle after enable, %0d of them reached the PHY", first_cycle_offers,
             first_cycle_arrivals);
    if (expect_first_cycle && first_cycle_arrivals == 0) fail("no transport word offered in the first cycle after enable reached the PHY");
    if (fault != "") begin
      $display("fault %s applied %0d times", fault, faults_applied);
      if (faults_applied == 0) fail($sformatf("fault %s was never applied", fault));
    end
  endtask

  // main

  initial begin
    // The design's assertions hold only once its resets have acted, and the
    // run may start from any register contents, so they wait for the first
    // reset to end
    $assertoff;
    clk_tx = 1'b0;
    clk_ring = 1'b0;
    rst_tx_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'b0;
    for (int p = 0; p < 2; p++) begin
      tp_valid[p] = 1'b0;
      tp_data[p] = 128'b0;
      sustained[p] = 0;
      send_percent[p] = 0;
      pattern[p] = 0;
      pattern_count[p] = 0;
      credits[p] = 0;
      credit_pulses[p] = 0;
      word_driven[p] = 0;
      words_sent[p] = 0;
      first_cycle_word[p] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      rises[s] = 0;
      last_pushed_active[s] = 0;
      early_skew[s] = 0;
      skew_unknown[s] = 0;
      datapath_skew[s] = 0;
      restart_check[s] = 0;
      rise_time[s] = 0;
      longest_gap[s] = 0;
      clock_high_cycles[s] = 0;
    end
    tx_cycle = 0;
    ring_cycle = 0;
    errors = 0;
    start_mode = START_HELD;
    faults_applied = 0;
    fault_armed = 0;
    frame_start_bit = -1;
    first_cycle_offers = 0;
    first_cycle_arrivals = 0;
    expect_first_cycle = 0;
    tx_epoch = 0;
    datapath_live = 0;
    monitoring = 0;
    junk_words = 0;
    verdict_given = 0;
    mirror = 0;
    mirror_words = 0;
    ring_busy = 0;
    ring_tickets = 0;
    ring_latency_errors = 0;
    reset_words_checked = 0;
    tx_fall_time = 0;
    tx_release_time = 0;
    datapath_end = 0;
    ring_fall_time = 0;
    ring_release_time = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6835;
    ring_trace = $test$plusargs("ring_trace");
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    all_phases = $test$plusargs("all_phases");
    random = new(seed);
    ring_period_ns = 10.0;
    slot_ns = 2.0 * period_ns * 64.0 / 55.0;
    interval_ns = INTERVAL_SLOTS * slot_ns;
    for (int p = 0; p < 2; p++) begin
      receivers[p] = new($sformatf("port %0d", p));
      boards[p] = new($sformatf("port %0d stream", p));
      receivers[p].reference = boards[p];
    end
    $timeformat(-9, 2, " ns", 0);
    $display("usb4_tx_tb: test %s, seed %0d, clk_tx %.4f ns", test_name, seed, period_ns);

    // clocks, clk_ring at a random phase
    fork
      begin
        automatic realtime next_edge = 0;
        forever begin
          next_edge += period_ns / 2;
          #(next_edge - $realtime) clk_tx = ~clk_tx;
        end
      end
      begin
        #(1.0 + random.range(0, 8999) / 1000.0);
        forever #(ring_period_ns / 2) clk_ring = ~clk_ring;
      end
      progress_reporter();
    join_none

    // watchdog, about twice the simulated time of the longest run, and the
    // phase sweep's own length twice over
    watchdog_ns = 150000.0;
    if (test_name == "latency" && all_phases) watchdog_ns += 2.0 * PHASE_CYCLES * LONE_SPACING * period_ns;
    fork
      begin
        #(watchdog_ns);
        verdict_given = 1;
        $display("ERROR watchdog: run did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "two_lane": run_two_lane();
      "latency": run_latency();
      "lane_change": run_lane_change();
      "reset_tx": run_reset_tx();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring": run_ring();
      "stripe_buffer": run_stripe_buffer();
      "skew": run_skew();
      "skew_range": run_skew_range();
      "protocol": run_protocol();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // close the last epoch
    $display("%0t: %0d rst_tx_n releases timed", $realtime, releases_timed);
    if (releases_timed == 0) fail("no rst_tx_n release was timed");
    check_frame_starts();
    place_frames();
    for (int p = 0; p < 2; p++) begin
      check_switches(p);
      close_receiver(p);
      $display("port %0d: %0d words sent, %0d groups, %0d closed groups, %0d bytes checked in the last epoch", p, boards[p].total_words,
               receivers[p].group_count, receivers[p].closed_groups, boards[p].matched);
    end
    report_reset_checks();
    $display("%0t: %s done, %0d errors", $realtime, test_name, total_errors());
    verdict_given = 1;
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
