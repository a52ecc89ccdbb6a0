// Testbench scoreboard and random source

`timescale 1ns/1ps

package usb4_tx_tb_pkg;
  import usb4_tx_model_pkg::*;

  // lone word of the phase sweep, timed like the first word of a burst
  localparam int LONE_WORD = -2;

  // xorshift source, the same in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function bit [127:0] word();
      return {next(), next()};
    endfunction
  endclass

  // transport words of one port against the bytes that the PHY carried
  class stream_scoreboard extends stream_reference;
    string name;
    int errors;
    int report_limit = 12;

    bit [127:0] words [$];
    realtime times [$];
    int tags [$];
    int stamped;
    longint matched;

    bit [3:0] lanes_seen;
    realtime latest_time;
    longint lowest_word;
    longint highest_word;

    bit judge_latency;
    real limit_ns;
    real slot_ns;
    real worst_latency;
    real worst_burst_margin;
    int worst_alignment;
    longint measured;
    longint total_words;

    // arrival phases of the lone words, as clk_tx cycles modulo phase_cycles
    int phase_cycles;
    real cycle_ns;
    bit phase_timed [];
    int phases_timed;

    function new(string name);
      this.name = name;
      worst_latency = 0;
      worst_alignment = 0;
      worst_burst_margin = 1.0e9;
      start_epoch();
    endfunction

    function void report(string message);
      errors++;
      if (errors <= report_limit) $display("ERROR %s: %s", name, message);
      if (errors == report_limit + 1) $display("ERROR %s: further errors not shown", name);
    endfunction

    function void start_epoch();
      words.delete();
      times.delete();
      tags.delete();
      stamped = 0;
      matched = 0;
      lanes_seen = 0;
    endfunction

    // tag -1: not timed; LONE_WORD: lone word of the phase sweep; k: word k of a burst, from 0
    function void add_word(bit [127:0] word, int tag);
      words.push_back(word);
      times.push_back(0);
      tags.push_back(tag);
      total_words++;
    endfunction

    function void stamp(realtime when);
      if (stamped < times.size()) begin
        times[stamped] = when;
        stamped++;
      end
    endfunction

    function longint outstanding();
      return 16 * longint'(words.size()) - matched;
    endfunction

    // byte of the epoch's stream, for the groups that a reset cut
    virtual function bit byte_at(longint index, output bit [7:0] value);
      value = 0;
      if (index < 0 || index / 16 >= words.size()) return 0;
      value = words[index / 16][8*(index % 16) +: 8];
      return 1;
    endfunction

    function void take(port_receiver receiver);
      stream_byte_t item;
      longint word_index;
      int byte_index;
      bit [7:0] expected;
      while (receiver.received.size() > 0) begin
        item = receiver.received.pop_front();
        word_index = matched / 16;
        byte_index = int'(matched % 16);
        if (word_index >= words.size()) begin
          report($sformatf("byte %0d (%h) arrived at %0t but only %0d words were sent", matched, item.value, item.phy_time, words.size()));
          matched++;
          continue;
        end
        expected = words[word_index][8*byte_index +: 8];
        if (item.value != expected)
          report($sformatf("word %0d byte %0d is %h, sent %h (lane %0d, slot %0d, PHY word at %0t)", word_index, byte_index, item.value,
                           expected, item.lane, item.physical_slot, item.phy_time));

        // first byte of the word on each lane
        if (byte_index == 0) lanes_seen = 0;
        if (!lanes_seen[item.lane]) begin
          if (lanes_seen == 0 || item.phy_time > latest_time) latest_time = item.phy_time;
          if (lanes_seen == 0 || item.phy_word < lowest_word) lowest_word = item.phy_word;
          if (lanes_seen == 0 || item.phy_word > highest_word) highest_word = item.phy_word;
          lanes_seen[item.lane] = 1'b1;
        end
        if (byte_index == 15) finish_word(word_index, receiver.current.lanes);
        matched++;
      end
    endfunction

    function void start_phases(int cycles, real period_ns);
      phase_cycles = cycles;
      cycle_ns = period_ns;
      phase_timed = new[cycles];
      phases_timed = 0;
    endfunction

    function void finish_word(longint word_index, int lanes);
      real latency;
      real bound;
      int alignment;
      int phase;
      int tag = tags[word_index];
      int position = (tag == LONE_WORD) ? 0 : tag;
      if (position < 0) return;
      latency = (latest_time - times[word_index]);
      alignment = int'(highest_word - lowest_word);
      measured++;
      bound = limit_ns + position * (16.0 / (8 * lanes)) * slot_ns;
      if (position == 0 && latency > worst_latency) worst_latency = latency;
      if (position > 0 && bound - latency < worst_burst_margin) worst_burst_margin = bound - latency;
      if (alignment > worst_alignment) worst_alignment = alignment;

      // Mark the phase of a lone word. A sampling edge lies half a period
      // past a whole number of periods, so the floor never meets rounding.
      if (tag == LONE_WORD && phase_cycles > 0) begin
        phase = int'(longint'($floor(times[word_index] / cycle_ns)) % phase_cycles);
        if (!phase_timed[phase]) phases_timed++;
        phase_timed[phase] = 1'b1;
      end

      if (judge_latency && latency > bound)
        report($sformatf("word %0d sampled at %0t: latency %.2f ns over %.2f ns (%0d lanes, burst position %0d)", word_index,
                         times[word_index], latency, bound, lanes, position));
      if (judge_latency && alignment > 1)
        report($sformatf("word %0d sampled at %0t: first bytes %0d PHY words apart between lanes", word_index, times[word_index], alignment));
    endfunction
  endclass

endpackage
