// Reference model self-test

module model_selftest;
  import usb4_tx_model_pkg::*;

  int failures;
  int checks;

  // skews of the four slots, random where negative
  int forced_skew [4] = '{-1, -1, -1, -1};

  // the bytes that a port was sent
  class source_bytes extends stream_reference;
    bit [7:0] values [$];

    virtual function bit byte_at(longint index, output bit [7:0] value);
      value = 0;
      if (index >= values.size()) return 0;
      value = values[index];
      return 1;
    endfunction
  endclass

  function void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  // scrambler bits b23 to b39, worked out by hand from the recurrence
  localparam bit [16:0] HAND_BITS = 17'b0_0000_1011_0100_1100;

  task automatic test_scrambler();
    bit [63:0] first;
    first = scramble_mask(0);
    check(first[22:0] == 23'h7F_FFFF, "scrambler starts with 23 ones");
    for (int n = 23; n <= 39; n++)
      check(first[n] == HAND_BITS[n-23], $sformatf("scrambler bit %0d", n));
    check(first[39:0] == 40'h05_A67F_FFFF, "first scrambled beat, low 40 bits");
    $display("scrambler: first mask %h", first);
  endtask

  task automatic test_field();
    bit [7:0] sum;
    check(alpha(8) == 8'h1D, "alpha^8 = x^4 + x^3 + x^2 + 1");
    check(alpha(9) == 8'h3A, "alpha^9");
    check(alpha(255) == 8'h01, "alpha^255 = 1");
    for (int i = 1; i < 255; i++) check(alpha(i) != 8'h01, $sformatf("alpha^%0d is not 1", i));
    for (int i = 0; i < 40; i++) begin
      int a = $urandom_range(254);
      int b = $urandom_range(254);
      check(gf_mul(alpha(a), alpha(b)) == alpha(a + b), "alpha^a alpha^b = alpha^(a+b)");
    end
    check(generator_coefficient(12) == 8'h01, "generator is monic");
    check(generator_coefficient(0) == alpha(66), "generator constant term is alpha^66");
    sum = 0;
    for (int i = 0; i < 12; i++) sum ^= alpha(i);
    check(generator_coefficient(11) == sum, "generator x^11 term is the sum of the roots");
  endtask

  task automatic test_code();
    bit [8*RS_DATA-1:0] message;
    bit [8*RS_PARITY-1:0] parity;
    bit [8*RS_LENGTH-1:0] codeword;
    int position;
    bit [7:0] error_value;

    // zero message gives zero parity
    check(rs_parity('0) == '0, "zero message, zero parity");

    // random codewords and single-symbol errors
    for (int trial = 0; trial < 100; trial++) begin
      for (int s = 0; s < RS_DATA; s++) message[8*s +: 8] = 8'($urandom);
      parity = rs_parity(message);
      codeword = {parity, message};
      check(rs_syndromes(codeword) == '0, $sformatf("codeword %0d has zero syndromes", trial));
      position = $urandom_range(RS_LENGTH - 1);
      error_value = 8'($urandom_range(255, 1));
      codeword[8*position +: 8] ^= error_value;
      check(rs_syndromes(codeword) != '0, $sformatf("error at symbol %0d is seen", position));
    end
  endtask

  task automatic test_striper();
    bit [191:0] source;
    bit [191:0] beats;
    for (int trial = 0; trial < 20; trial++) begin
      for (int k = 0; k < 24; k++) source[8*k +: 8] = 8'($urandom);
      beats = stripe_group(source, 3, 24);
      check(beats[7:0] == source[7:0] && beats[71:64] == source[15:8] && beats[135:128] == source[23:16], "three lanes take bytes 0, 1, 2");
      check(beats[15:8] == source[31:24], "lane 0 byte 1 is stream byte 3");
      check(unstripe_group(beats, 3) == source, "unstripe undoes stripe");
      beats = stripe_group(source, 3, 8);
      check(beats[63:0] == {40'b0, source[55:48], source[31:24], source[7:0]}, "closed group of 8, lane 0");
      check(beats[127:64] == {40'b0, source[63:56], source[39:32], source[15:8]}, "closed group of 8, lane 1");
      check(beats[191:128] == {48'b0, source[47:40], source[23:16]}, "closed group of 8, lane 2");
      check(unstripe_group(beats, 3) == (source & {128'b0, 64'hFFFF_FFFF_FFFF_FFFF}), "closed group of 8 carries filler zeros");
    end
    check(kind_of(3, 24) == KIND_FULL && kind_of(3, 8) == KIND_CLOSED8 && kind_of(3, 16) == KIND_CLOSED16, "kind codes");
    check(slot_of_lane(3, 1, 2) == 3 && slot_of_lane(2, 1, 0) == 1, "reversed map");
  endtask

  // skew slots that slot 2 gains while it is off
  localparam int ADDED_SKEW = 7;
  longint tail_bytes_seen;
  longint added_slots_seen;

  // transmit a port through the model and decode it again, up to a reset after last_slot frame slots
  task automatic run_port(int corruption, longint last_slot, string label, output int receiver_errors, output bit stream_equal);
    slice_transmitter transmitters [4];
    gearbox_model gearboxes [4];
    port_receiver receiver;
    source_bytes sent;
    bit [7:0] source [$];
    int position;
    int group_bytes_count;
    bit [191:0] group_bytes;
    bit [191:0] beats;
    lane_config_t setting_a;
    lane_config_t setting_b;
    lane_config_t setting;
    int state;
    bit [63:0] line;
    bit [109:0] word;
    bit active;
    int word_count [4];
    int skew [4];
    int corrupt_word;
    int corrupt_bit;
    int added;
    place_t place;
    lane_beat_t beat;

    receiver = new("selftest port");
    sent = new();
    receiver.reference = sent;
    setting_a.lanes = 3;
    setting_a.map = 0;
    setting_b.lanes = 3;
    setting_b.map = 1;
    receiver.expect_config(setting_a, 0);

    // slot states by marker window
    for (int s = 0; s < 4; s++) begin
      transmitters[s] = new();
      gearboxes[s] = new();
      skew[s] = (forced_skew[s] >= 0) ? forced_skew[s] : $urandom_range(5);
      word_count[s] = 0;
    end
    for (int s = 0; s < 3; s++) begin
      transmitters[s].state_of_window[1] = STATE_TRAINING;
      transmitters[s].state_of_window[2] = STATE_TRAINING;
      for (int w = 3; w < 8; w++) transmitters[s].state_of_window[w] = STATE_DATA;
    end
    for (int w = 5; w < 8; w++) transmitters[3].state_of_window[w] = STATE_TRAINING;
    for (int w = 8; w < 12; w++) begin
      transmitters[0].state_of_window[w] = STATE_DATA;
      transmitters[1].state_of_window[w] = STATE_DATA;
      transmitters[3].state_of_window[w] = STATE_DATA;
    end

    // slot 2 leaves at marker 8 and trains again from marker 10 behind a
    // longer skew line
    for (int w = 10; w < 12; w++) transmitters[2].state_of_window[w] = STATE_TRAINING;

    // one flipped bit on slot 1: in a data window, in the first training
    // marker, or in a training beat just before the reset
    corrupt_word = -1;
    corrupt_bit = 0;
    if (corruption == 1) begin
      corrupt_word = 700;
      corrupt_bit = 37;
    end
    if (corruption == 2) begin
      corrupt_word = (64 * (INTERVAL_SLOTS + MARKER_POSITION + skew[1]) + 7 * PHY_BITS + 20) / PHY_BITS;
      corrupt_bit = (64 * (INTERVAL_SLOTS + MARKER_POSITION + skew[1]) + 7 * PHY_BITS + 20) % PHY_BITS;
    end
    if (corruption == 3) begin
      corrupt_word = (64 * (INTERVAL_SLOTS + MARKER_POSITION + 6 + skew[1]) + 7 * PHY_BITS + 9) / PHY_BITS;
      corrupt_bit = (64 * (INTERVAL_SLOTS + MARKER_POSITION + 6 + skew[1]) + 7 * PHY_BITS + 9) % PHY_BITS;
    end

    // a payload bit ten slots before the reset, in the block that it cuts
    if (corruption == 4) begin
      corrupt_word = (64 * (last_slot - 10 + skew[1]) + 7 * PHY_BITS + 20) / PHY_BITS;
      corrupt_bit = (64 * (last_slot - 10 + skew[1]) + 7 * PHY_BITS + 20) % PHY_BITS;
    end

    // fixed latency and skew ahead of the frame
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 7; i++) begin
        receiver.push(s, '0, 0, 2.734 * word_count[s]);
        word_count[s]++;
      end
      for (int i = 0; i < skew[s]; i++) gearboxes[s].push_beat('0, STATE_OFF);
    end

    // groups on payload slots of data windows, with random closes and gaps
    position = 0;
    for (longint f = 0; f < last_slot; f++) begin
      place = place_of(f);
      setting = (place.window >= 8) ? setting_b : setting_a;
      if (place.window == 8 && place.position == MARKER_POSITION + 1) receiver.expect_config(setting_b, 0);
      if (place.role == ROLE_PAYLOAD && place.window >= 3 && place.window != 7 && place.window < 11 &&
          ($urandom_range(9) < 7 || (corruption == 5 && f == last_slot - 12))) begin
        if (position % 16 == 0) group_bytes_count = ($urandom_range(4) == 0) ? 16 : 24;
        else group_bytes_count = ($urandom_range(4) == 0) ? 8 : 24;
        for (int k = 0; k < 24; k++) begin
          group_bytes[8*k +: 8] = 8'($urandom);
          if (k < group_bytes_count) source.push_back(group_bytes[8*k +: 8]);
          else group_bytes[8*k +: 8] = 0;
        end
        position += group_bytes_count;
        beats = stripe_group(group_bytes, 3, group_bytes_count);
        for (int lane = 0; lane < 3; lane++) begin
          beat.slot = f;
          beat.kind = kind_of(3, group_bytes_count);
          beat.data = beats[64*lane +: 64];
          beat.bit_base = 0;
          beat.cut = 0;

          // a wrong byte that the slice encodes as its own, so only the stream shows it
          if (corruption == 5 && lane == 0 && f == last_slot - 12) beat.data[7:0] ^= 8'h5A;
          transmitters[slot_of_lane(3, setting.map, lane)].input_beats.push_back(beat);
        end
      end
      for (int s = 0; s < 4; s++) begin
        // a reset stops every slice at once, so a slot with more skew has sent fewer frame slots
        if (last_slot < 12 * INTERVAL_SLOTS && f >= last_slot - skew[s]) continue;
        line = transmitters[s].next_beat(state);
        added = (s == 2 && f == 9 * INTERVAL_SLOTS + 100) ? ADDED_SKEW : 0;
        for (int i = 0; i <= added; i++) begin
          if (i < added) gearboxes[s].push_beat((corruption == 7 && i == added / 2) ? 64'h20 : 64'h0, STATE_OFF);
          else gearboxes[s].push_beat(line, state);
          while (gearboxes[s].ready()) begin
            word = gearboxes[s].pop_word(active);
            if (word_count[s] == corrupt_word && s == 1) word[corrupt_bit] ^= 1'b1;
            receiver.push(s, word, active, 2.734 * word_count[s]);
            word_count[s]++;
          end
        end
      end
    end
    // a never-on slot whose last word starts a marker in the wrong place
    if (corruption == 6) receiver.slots[3].words[receiver.slots[3].words.size() - 1] = 110'({TRAINING_BEAT, marker_beat(9)} << 30);

    // the frame's place, as the bench knows it from the other slots
    for (int s = 0; s < 4; s++) receiver.slots[s].expected_offset = 7 * PHY_BITS + 64 * skew[s];
    foreach (source[k]) sent.values.push_back(source[k]);
    receiver.finish_epoch();

    receiver_errors = receiver.total_errors();
    stream_equal = receiver.received.size() == source.size();
    if (last_slot < 12 * INTERVAL_SLOTS) stream_equal = receiver.received.size() <= source.size();
    for (int k = 0; k < source.size() && k < receiver.received.size(); k++)
      if (receiver.received[k].value != source[k]) stream_equal = 0;
    $display("%s: %0d bytes sent, %0d received, %0d groups, %0d closed, %0d cut groups with %0d bytes, %0d receiver errors", label,
             source.size(), receiver.received.size(), receiver.group_count, receiver.closed_groups, receiver.tail_groups, receiver.tail_bytes,
             receiver_errors);
    tail_bytes_seen += receiver.tail_bytes;
    added_slots_seen += receiver.slots[2].added_slots;
  endtask

  initial begin
    int errors;
    bit equal;
    failures = 0;
    checks = 0;

    $display("model self-test: scrambler");
    test_scrambler();
    $display("model self-test: field and generator");
    test_field();
    $display("model self-test: Reed-Solomon code");
    test_code();
    $display("model self-test: striper");
    test_striper();

    $display("model self-test: encode and decode a port");
    run_port(0, 12 * INTERVAL_SLOTS, "clean port", errors, equal);
    check(errors == 0, "clean port decodes without errors");
    check(equal, "decoded stream equals the sent stream");

    $display("model self-test: corrupted payload bit");
    run_port(1, 12 * INTERVAL_SLOTS, "corrupted payload", errors, equal);
    check(errors > 0, "a flipped payload bit is reported");

    $display("model self-test: corrupted marker");
    run_port(2, 12 * INTERVAL_SLOTS, "corrupted first training marker", errors, equal);
    check(errors > 0, "a flipped bit in a marker is reported");

    $display("model self-test: resets that cut a data block and the first training interval");
    for (int cut = 0; cut < 8; cut++) begin
      run_port(0, 5 * INTERVAL_SLOTS + 40 + 37 * cut, $sformatf("port cut in data at slot %0d", 5 * INTERVAL_SLOTS + 40 + 37 * cut), errors, equal);
      check(errors == 0 && equal, "a port cut by a reset decodes without errors");
    end
    run_port(0, INTERVAL_SLOTS + MARKER_POSITION + 12, "port cut in its first training interval", errors, equal);
    check(errors == 0, "a port cut after its first training marker decodes without errors");
    forced_skew = '{-1, 0, -1, -1};
    run_port(3, INTERVAL_SLOTS + MARKER_POSITION + 12, "corrupted training beat before the reset", errors, equal);
    forced_skew = '{-1, -1, -1, -1};
    check(errors > 0, "a flipped bit in a training beat just before a reset is reported");

    $display("model self-test: the groups of blocks that a reset cuts");
    run_port(4, 5 * INTERVAL_SLOTS + 53, "corrupted payload in the block that the reset cuts", errors, equal);
    check(errors > 0, "a flipped payload bit in a block cut before its type beat is reported");
    forced_skew = '{0, 5, 5, 5};
    run_port(0, 5 * INTERVAL_SLOTS + 67, "whole block on slot 0 past the last whole block of slots 1 and 2", errors, equal);
    check(errors == 0 && equal, "a port cut with whole blocks past the slowest slot's decodes without errors");
    run_port(5, 5 * INTERVAL_SLOTS + 67, "wrong byte in a whole block past the slowest slot's last", errors, equal);
    check(errors > 0, "a wrong byte in a whole block past the slowest slot's last whole block is reported");

    $display("model self-test: a slot cut as its first marker starts");
    forced_skew = '{3, 1, 4, 0};
    run_port(0, 5 * INTERVAL_SLOTS + MARKER_POSITION + 1, "port cut in the first marker of slot 3", errors, equal);
    check(errors == 0, "a never-on slot that ends in the start of its first marker decodes without errors");
    forced_skew = '{-1, -1, -1, -1};
    run_port(6, 4 * INTERVAL_SLOTS + 100, "never-on slot ending in a marker start out of place", errors, equal);
    check(errors > 0, "a never-on slot whose last word starts a marker out of place is reported");

    $display("model self-test: a slot that comes on again with a longer skew");
    run_port(7, 12 * INTERVAL_SLOTS, "bit set in the added skew slots", errors, equal);
    check(errors > 0, "a bit in the slots that a longer skew line adds is reported");

    $display("model self-test: a reset at every seventh frame slot");
    for (longint cut = 8; cut < 12 * INTERVAL_SLOTS; cut += 7) begin
      run_port(0, cut, $sformatf("port cut at frame slot %0d", cut), errors, equal);
      check(errors == 0 && equal, $sformatf("a port cut at frame slot %0d decodes without errors", cut));
    end
    check(tail_bytes_seen > 0, "cut blocks gave bytes to match");
    check(added_slots_seen > 0, "added skew slots were decoded");
    $display("model self-test: %0d bytes of cut blocks matched to the stream, %0d added skew slots decoded", tail_bytes_seen, added_slots_seen);

    $display("model self-test: %0d checks, %0d failed", checks, failures);
    if (failures == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL");
    $finish;
  end

endmodule
