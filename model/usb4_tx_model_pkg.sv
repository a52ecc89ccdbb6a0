// USB4 transmit reference model

`timescale 1ns/1ps

package usb4_tx_model_pkg;

  // line and frame
  localparam int PHY_BITS = 110;
  localparam int BEAT_BITS = 64;
  localparam int BLOCK_SLOTS = 32;
  localparam int PAYLOAD_SLOTS = 28;
  localparam int INTERVAL_BLOCKS = 8;
  localparam int INTERVAL_SLOTS = 257;
  localparam int MARKER_POSITION = 14;
  localparam int SCRAMBLED_PER_INTERVAL = 232;
  localparam int RS_DATA = 116;
  localparam int RS_PARITY = 12;
  localparam int RS_LENGTH = 128;

  // fixed beats
  localparam bit [63:0] TRAINING_BEAT = 64'hB54A_4A4A_4A4A_4A4A;
  localparam bit [47:0] MARKER_PATTERN = 48'h2D87_D21E_4BF0;

  // beat kinds
  localparam bit [1:0] KIND_IDLE = 2'b00;
  localparam bit [1:0] KIND_FULL = 2'b01;
  localparam bit [1:0] KIND_CLOSED8 = 2'b10;
  localparam bit [1:0] KIND_CLOSED16 = 2'b11;

  // slot states
  localparam int STATE_UNKNOWN = -1;
  localparam int STATE_OFF = 0;
  localparam int STATE_TRAINING = 1;
  localparam int STATE_DATA = 2;

  typedef enum int {
    ROLE_PAYLOAD,
    ROLE_MARKER,
    ROLE_TYPE,
    ROLE_PARITY
  } role_e;

  typedef struct {
    longint interval;
    int position;
    int block;
    int block_slot;
    role_e role;
    int index;
    longint window;
  } place_t;

  typedef struct {
    int lanes;
    int map;
  } lane_config_t;

  typedef struct {
    longint slot;
    bit [1:0] kind;
    bit [63:0] data;
    longint bit_base;
    bit cut;
  } lane_beat_t;

  // group of the lane beats that a reset left after the last whole blocks,
  // by logical lane; kind -1 when no lane holds the type beat
  typedef struct {
    longint slot;
    int lanes;
    int kind;
    bit [191:0] beats;
    bit [2:0] held;
  } tail_group_t;

  typedef struct {
    bit [7:0] value;
    int lane;
    int physical_slot;
    longint phy_word;
    realtime phy_time;
  } stream_byte_t;

  // tables built on first use
  bit tables_ready;
  bit [63:0] scramble_masks [SCRAMBLED_PER_INTERVAL];
  bit [7:0] rs_generator [RS_PARITY + 1];
  bit [7:0] alpha_power [256];

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 0;
    bit [7:0] x = a;
    bit [7:0] y = b;
    for (int i = 0; i < 8; i++) begin
      if (y[0]) product ^= x;
      y = y >> 1;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // The sequence array is cleared on every call of the function that holds
  // it, so the check of tables_ready stays outside it
  function automatic void fill_tables();
    bit sequence_bits [SCRAMBLED_PER_INTERVAL * 64];
    bit [7:0] power;

    // scrambler sequence, b0 to b22 all ones
    for (int n = 0; n < SCRAMBLED_PER_INTERVAL * 64; n++) begin
      if (n < 23) sequence_bits[n] = 1'b1;
      else sequence_bits[n] = sequence_bits[n-2] ^ sequence_bits[n-7] ^ sequence_bits[n-15]
                            ^ sequence_bits[n-18] ^ sequence_bits[n-21] ^ sequence_bits[n-23];
    end
    for (int m = 0; m < SCRAMBLED_PER_INTERVAL; m++)
      for (int k = 0; k < 64; k++)
        scramble_masks[m][k] = sequence_bits[64*m + k];

    // powers of alpha
    power = 8'h01;
    for (int i = 0; i < 256; i++) begin
      alpha_power[i] = power;
      power = gf_mul(power, 8'h02);
    end

    // generator, product of (x + alpha^i) for i = 0 to 11
    for (int i = 0; i <= RS_PARITY; i++) rs_generator[i] = 0;
    rs_generator[0] = 8'h01;
    for (int root = 0; root < RS_PARITY; root++) begin
      for (int i = root + 1; i > 0; i--)
        rs_generator[i] = rs_generator[i-1] ^ gf_mul(rs_generator[i], alpha_power[root]);
      rs_generator[0] = gf_mul(rs_generator[0], alpha_power[root]);
    end
    tables_ready = 1;
  endfunction

  function automatic void build_tables();
    if (!tables_ready) fill_tables();
  endfunction

  function automatic bit [63:0] scramble_mask(int m);
    build_tables();
    return scramble_masks[m];
  endfunction

  function automatic bit [7:0] alpha(int n);
    build_tables();
    return alpha_power[n % 255];
  endfunction

  function automatic bit [7:0] generator_coefficient(int power_index);
    build_tables();
    return rs_generator[power_index];
  endfunction

  // parity of one codeword, symbol 0 first and highest power first
  function automatic bit [8*RS_PARITY-1:0] rs_parity(bit [8*RS_DATA-1:0] message);
    bit [7:0] remainder [RS_PARITY];
    bit [7:0] feedback;
    bit [8*RS_PARITY-1:0] parity;
    build_tables();
    for (int i = 0; i < RS_PARITY; i++) remainder[i] = 0;
    for (int s = 0; s < RS_DATA; s++) begin
      feedback = message[8*s +: 8] ^ remainder[RS_PARITY-1];
      for (int i = RS_PARITY - 1; i > 0; i--)
        remainder[i] = remainder[i-1] ^ gf_mul(feedback, rs_generator[i]);
      remainder[0] = gf_mul(feedback, rs_generator[0]);
    end
    for (int t = 0; t < RS_PARITY; t++) parity[8*t +: 8] = remainder[RS_PARITY-1-t];
    return parity;
  endfunction

  // syndromes c(alpha^j), j = 0 to 11
  function automatic bit [8*RS_PARITY-1:0] rs_syndromes(bit [8*RS_LENGTH-1:0] codeword);
    bit [8*RS_PARITY-1:0] syndromes;
    bit [7:0] sum;
    build_tables();
    for (int j = 0; j < RS_PARITY; j++) begin
      sum = 0;
      for (int s = 0; s < RS_LENGTH; s++) sum = gf_mul(sum, alpha_power[j]) ^ codeword[8*s +: 8];
      syndromes[8*j +: 8] = sum;
    end
    return syndromes;
  endfunction

  // codeword of one interleave, beats of block slots 0 to 28
  function automatic bit [8*RS_DATA-1:0] codeword_message(bit [64*29-1:0] beats, int interleave);
    bit [8*RS_DATA-1:0] message;
    for (int slot = 0; slot < 29; slot++)
      for (int u = 0; u < 4; u++)
        message[8*(4*slot + u) +: 8] = beats[64*slot + 8*(2*u + interleave) +: 8];
    return message;
  endfunction

  // three parity beats of one FEC block
  function automatic bit [64*3-1:0] fec_parity_beats(bit [64*29-1:0] beats);
    bit [8*RS_PARITY-1:0] parity_a;
    bit [8*RS_PARITY-1:0] parity_b;
    bit [64*3-1:0] parity_beats;
    parity_a = rs_parity(codeword_message(beats, 0));
    parity_b = rs_parity(codeword_message(beats, 1));
    for (int t = 0; t < 3; t++)
      for (int u = 0; u < 4; u++) begin
        parity_beats[64*t + 8*(2*u) +: 8] = parity_a[8*(4*t + u) +: 8];
        parity_beats[64*t + 8*(2*u + 1) +: 8] = parity_b[8*(4*t + u) +: 8];
      end
    return parity_beats;
  endfunction

  function automatic bit [63:0] marker_beat(int count);
    bit [7:0] count_byte = count[7:0];
    return {~count_byte, count_byte, MARKER_PATTERN};
  endfunction

  function automatic bit [63:0] type_beat(bit [55:0] kinds, int block);
    bit [2:0] block_bits = block[2:0];
    return {5'b00000, block_bits, kinds};
  endfunction

  // place of a frame slot, counted from the release of rst_div
  function automatic place_t place_of(longint frame_slot);
    place_t place;
    int rest;
    place.interval = frame_slot / INTERVAL_SLOTS;
    place.position = int'(frame_slot % INTERVAL_SLOTS);
    place.window = (place.position < MARKER_POSITION) ? place.interval - 1 : place.interval;
    if (place.position < BLOCK_SLOTS + 1) begin
      place.block = 0;
      place.block_slot = place.position;
      if (place.position < MARKER_POSITION) begin
        place.role = ROLE_PAYLOAD;
        place.index = place.position;
      end else if (place.position == MARKER_POSITION) begin
        place.role = ROLE_MARKER;
        place.index = 0;
      end else if (place.position < 29) begin
        place.role = ROLE_PAYLOAD;
        place.index = place.position - 1;
      end else if (place.position == 29) begin
        place.role = ROLE_TYPE;
        place.index = 0;
      end else begin
        place.role = ROLE_PARITY;
        place.index = place.position - 30;
      end
    end else begin
      rest = place.position - (BLOCK_SLOTS + 1);
      place.block = 1 + rest / BLOCK_SLOTS;
      place.block_slot = rest % BLOCK_SLOTS;
      if (place.block_slot < PAYLOAD_SLOTS) begin
        place.role = ROLE_PAYLOAD;
        place.index = place.block_slot;
      end else if (place.block_slot == PAYLOAD_SLOTS) begin
        place.role = ROLE_TYPE;
        place.index = 0;
      end else begin
        place.role = ROLE_PARITY;
        place.index = place.block_slot - 29;
      end
    end
    return place;
  endfunction

  function automatic int block_slot_of_payload(int block, int index);
    if (block == 0 && index >= MARKER_POSITION) return index + 1;
    return index;
  endfunction

  function automatic int type_slot_of(int block);
    return (block == 0) ? 29 : 28;
  endfunction

  // markers at frame slots strictly between first and last
  function automatic longint markers_between(longint first, longint last);
    longint upto_last;
    longint upto_first;
    upto_last = (last - 1 >= MARKER_POSITION) ? (last - 1 - MARKER_POSITION) / INTERVAL_SLOTS + 1 : 0;
    upto_first = (first >= MARKER_POSITION) ? (first - MARKER_POSITION) / INTERVAL_SLOTS + 1 : 0;
    return upto_last - upto_first;
  endfunction

  // lane map
  function automatic int slot_of_lane(int lanes, int map, int lane);
    if (map == 0) return lane;
    if (lane == 0) return 1;
    if (lane == 1) return 0;
    return 3;
  endfunction

  function automatic bit [3:0] slots_of(lane_config_t setting);
    bit [3:0] mask = 0;
    for (int lane = 0; lane < setting.lanes; lane++) mask[slot_of_lane(setting.lanes, setting.map, lane)] = 1'b1;
    return mask;
  endfunction

  // striper
  function automatic bit [1:0] kind_of(int lanes, int stream_bytes);
    if (stream_bytes == 8 * lanes) return KIND_FULL;
    if (stream_bytes == 8) return KIND_CLOSED8;
    return KIND_CLOSED16;
  endfunction

  function automatic int bytes_of_kind(int lanes, bit [1:0] kind);
    case (kind)
      KIND_FULL: return 8 * lanes;
      KIND_CLOSED8: return 8;
      KIND_CLOSED16: return 16;
      default: return 0;
    endcase
  endfunction

  // deal a group of up to 24 bytes onto the lanes' beats
  function automatic bit [191:0] stripe_group(bit [191:0] group_bytes, int lanes, int stream_bytes);
    bit [191:0] beats = 0;
    int k;
    for (int lane = 0; lane < lanes; lane++)
      for (int j = 0; j < 8; j++) begin
        k = lanes * j + lane;
        if (k < stream_bytes) beats[64*lane + 8*j +: 8] = group_bytes[8*k +: 8];
      end
    return beats;
  endfunction

  function automatic bit [191:0] unstripe_group(bit [191:0] beats, int lanes);
    bit [191:0] group_bytes = 0;
    for (int lane = 0; lane < lanes; lane++)
      for (int j = 0; j < 8; j++) group_bytes[8*(lanes * j + lane) +: 8] = beats[64*lane + 8*j +: 8];
    return group_bytes;
  endfunction

  // transmit side of one slice, slot by slot, for the model's own test
  class slice_transmitter;
    int state_of_window [longint];
    lane_beat_t input_beats [$];
    longint frame_slot;
    int scrambled;
    bit [55:0] kinds;
    bit [64*29-1:0] line_beats;

    function automatic int state_at(longint window);
      if (state_of_window.exists(window)) return state_of_window[window];
      return STATE_OFF;
    endfunction

    // beat on the line for the next frame slot, and its state
    function automatic bit [63:0] next_beat(output int state);
      place_t place;
      bit [63:0] clear;
      bit [63:0] line;
      bit [1:0] kind;
      place = place_of(frame_slot);
      state = state_at(place.window);
      if (place.position == 0) scrambled = 0;
      if (place.block_slot == 0) kinds = 0;
      line = 0;
      case (place.role)
        ROLE_MARKER: begin
          if (state != STATE_OFF) line = marker_beat(int'(place.interval % 256));
        end
        ROLE_PAYLOAD: begin
          clear = 0;
          kind = KIND_IDLE;
          if (state == STATE_DATA && input_beats.size() > 0 && input_beats[0].slot <= frame_slot) begin
            clear = input_beats[0].data;
            kind = input_beats[0].kind;
            void'(input_beats.pop_front());
          end
          kinds[2*place.index +: 2] = kind;
          if (state == STATE_DATA) line = clear ^ scramble_mask(scrambled++);
          else if (state == STATE_TRAINING) line = TRAINING_BEAT;
          line_beats[64*place.index +: 64] = line;
        end
        ROLE_TYPE: begin
          if (state == STATE_DATA) line = type_beat(kinds, place.block) ^ scramble_mask(scrambled++);
          else if (state == STATE_TRAINING) line = TRAINING_BEAT;
          line_beats[64*28 +: 64] = line;
        end
        ROLE_PARITY: begin
          if (state == STATE_DATA) line = 64'(fec_parity_beats(line_beats) >> (64 * place.index));
          else if (state == STATE_TRAINING) line = TRAINING_BEAT;
        end
      endcase
      frame_slot++;
      return line;
    endfunction
  endclass

  // gearbox of the model's own test: beats in, 110-bit words out
  class gearbox_model;
    bit [255:0] pending;
    int pending_bits;
    int pending_states [$];
    int word_state;

    function automatic void push_beat(bit [63:0] beat, int state);
      pending |= 256'(beat) << pending_bits;
      pending_bits += 64;
      pending_states.push_back(state);
    endfunction

    function automatic bit ready();
      return pending_bits >= PHY_BITS;
    endfunction

    // word and whether the slot of its bit 0 is on
    function automatic bit [109:0] pop_word(output bit active);
      bit [109:0] word;
      word = pending[109:0];
      active = pending_states[0] != STATE_OFF;
      pending = pending >> PHY_BITS;
      pending_bits -= PHY_BITS;
      while (pending_states.size() * 64 > pending_bits + 63) void'(pending_states.pop_front());
      return word;
    endfunction
  endclass

  // bytes that a port was sent, for the groups that a reset cut
  virtual class stream_reference;
    virtual function bit byte_at(longint index, output bit [7:0] value);
      value = 0;
      return 0;
    endfunction
  endclass

  // receiver of one physical slot: PHY words back to frame slots and beats
  class slot_receiver;
    string name;
    int errors;
    int report_limit = 12;

    bit [109:0] words [$];
    bit actives [$];
    realtime times [$];

    bit seen_active;
    longint first_active_word;
    longint search_position;
    bit holding;
    longint hold_word;
    bit aligned;
    longint offset;
    longint checked_words;
    longint next_slot;
    longint done_slot;

    int window_active [longint];
    int window_state [longint];
    int last_state;
    int training_windows;
    int scrambled;

    bit [63:0] block_line [33];
    bit [63:0] block_clear [33];
    int block_state [33];

    lane_beat_t beats [$];

    longint busy_slots [longint];
    longint marker_count;
    longint block_count;
    longint data_beat_count;

    // end of the epoch: the first frame slot not wholly held, and the first
    // one whose kind went with its type beat
    longint end_slot;
    longint unknown_from;
    bit [64*3-1:0] cut_parity;
    longint cut_parity_slot;
    bit cut_parity_known;

    // observed bit of frame slot 0 when the bench knows it, else -1
    longint expected_offset;

    longint cut_beats;
    longint added_slots;
    longint loose_marker_checks;

    function new(string name);
      this.name = name;
      start_epoch();
    endfunction

    function void report(string message);
      errors++;
      if (errors <= report_limit) $display("ERROR %s: %s", name, message);
      if (errors == report_limit + 1) $display("ERROR %s: further errors not shown", name);
    endfunction

    function void start_epoch();
      words.delete();
      actives.delete();
      times.delete();
      seen_active = 0;
      holding = 0;
      aligned = 0;
      offset = 0;
      checked_words = 0;
      next_slot = 0;
      done_slot = -1;
      window_active.delete();
      window_state.delete();
      last_state = STATE_OFF;
      training_windows = 0;
      scrambled = 0;
      beats.delete();
      busy_slots.delete();
      end_slot = 0;
      unknown_from = 0;
      cut_parity_known = 0;
      expected_offset = -1;
    endfunction

    // 64 observed bits from bit position
    function automatic bit [63:0] bits_at(longint position);
      longint index;
      int shift;
      bit [219:0] pair;
      index = position / PHY_BITS;
      shift = int'(position % PHY_BITS);
      pair = {(index + 1 < words.size()) ? words[index + 1] : 110'b0, words[index]};
      return 64'(pair >> shift);
    endfunction

    function automatic int bits_held(longint frame_slot);
      longint held = PHY_BITS * longint'(words.size()) - (64 * frame_slot + offset);
      if (held < 0) return 0;
      if (held > 64) return 64;
      return int'(held);
    endfunction

    function automatic longint word_of_bit(longint position);
      return position / PHY_BITS;
    endfunction

    function automatic realtime time_of_word(longint index);
      if (index < times.size()) return times[index];
      return 0;
    endfunction

    // presentation time of a bit position, between word edges
    function automatic realtime time_of_bit(longint position);
      longint index = position / PHY_BITS;
      real fraction = real'(position % PHY_BITS) / PHY_BITS;
      if (index + 1 >= times.size()) return time_of_word(index);
      return times[index] + fraction * (times[index + 1] - times[index]);
    endfunction

    function automatic int state_at(longint frame_slot);
      place_t place;
      if (!aligned) return STATE_OFF;
      place = place_of(frame_slot);
      if (window_state.exists(place.window)) return window_state[place.window];
      return STATE_UNKNOWN;
    endfunction

    function void push(bit [109:0] word, bit active, realtime when);
      words.push_back(word);
      actives.push_back(active);
      times.push_back(when);
      // A slot that comes on may have a new skew, so find its marker first.
      // The search starts on a rise of phy_active and not on the decoded
      // state, which trails the newest word by up to three words.
      if (active && !holding && (words.size() == 1 || !actives[words.size() - 2])) begin
        if (!seen_active) first_active_word = words.size() - 1;
        seen_active = 1;
        holding = 1;
        hold_word = words.size() - 1;
        search_position = (hold_word > 0) ? PHY_BITS * (hold_word - 1) : 0;
      end
      if (holding) find_marker();
      if (aligned && !holding) advance();
    endfunction

    // align on the first marker with its count
    function void find_marker();
      bit [63:0] candidate;
      longint count;
      longint new_offset;
      while (search_position + 64 <= PHY_BITS * longint'(words.size())) begin
        candidate = bits_at(search_position);
        if (candidate[47:0] == MARKER_PATTERN && candidate[63:56] == ~candidate[55:48]) begin
          count = candidate[55:48];
          if (search_position - 64 * (INTERVAL_SLOTS * count + MARKER_POSITION) < 0) begin
            report($sformatf("marker %0d at observed bit %0d lies before its own place", count, search_position));
            search_position++;
            continue;
          end
          new_offset = search_position - 64 * (INTERVAL_SLOTS * count + MARKER_POSITION);
          if (!aligned || offset != new_offset)
            $display("%s: frame aligned on marker %0d, frame slot 0 at observed bit %0d", name, count, new_offset);
          if (aligned && new_offset > offset) move_frame_later(new_offset);
          offset = new_offset;
          aligned = 1;
          holding = 0;
          return;
        end
        search_position++;
      end
    endfunction

    // A slot that comes on again behind a longer skew line starts its new
    // frame later than the old one. Decoding goes back to the first new frame
    // slot after the bits that the old frame decoded, so the slots that the
    // line added are decoded as off slots and the marker that turns the slot
    // on is decoded in its own place. Windows that the old frame classified
    // from there on, and the phy_active of their words, are judged again.
    function void move_frame_later(longint new_offset);
      longint resume_bit = 64 * next_slot + offset;
      longint first_slot = (resume_bit > new_offset) ? (resume_bit - new_offset + 63) / 64 : 0;
      longint gap_bits = 64 * first_slot + new_offset - resume_bit;
      place_t first_place = place_of(first_slot);
      longint first_window = first_place.window;
      longint first_word;
      longint window;
      bit [63:0] gap;
      longint stale [$];

      // bits between the old frame's last slot and the first whole new one
      if (gap_bits > 0 && gap_bits < 64) begin
        gap = bits_at(resume_bit) & ((64'b1 << gap_bits) - 1);
        if (gap != 0) report($sformatf("slot came on again with a longer skew, and the %0d bits before its new frame slot %0d carry %h",
                                       gap_bits, first_slot, gap));
      end

      // windows and words to judge again
      if (window_state.first(window))
        do if (window >= first_window) stale.push_back(window);
        while (window_state.next(window));
      foreach (stale[i]) window_state.delete(stale[i]);
      stale.delete();
      if (window_active.first(window))
        do if (window >= first_window) stale.push_back(window);
        while (window_active.next(window));
      foreach (stale[i]) window_active.delete(stale[i]);
      first_word = (64 * first_slot + new_offset + PHY_BITS - 1) / PHY_BITS;
      if (first_word < checked_words) checked_words = first_word;
      if (first_slot < next_slot) added_slots += next_slot - first_slot;
      next_slot = first_slot;
    endfunction

    function void advance();
      longint needed;
      while (checked_words < words.size()) begin
        check_word(checked_words);
        checked_words++;
      end
      forever begin
        needed = (64 * next_slot + offset + 127 + PHY_BITS) / PHY_BITS + 1;
        if (needed > words.size()) break;
        decode_slot(next_slot);
        next_slot++;
      end
    endfunction

    // phy_active follows the state of the slot of bit 0
    function void check_word(longint index);
      longint first_bit = PHY_BITS * index;
      place_t place;
      bit [109:0] low_mask;
      if (first_bit < offset) begin
        if (actives[index]) report($sformatf("phy_active high at word %0d before the frame starts", index));
        if (offset - first_bit >= PHY_BITS) low_mask = '1;
        else low_mask = (110'b1 << (offset - first_bit)) - 1;
        if ((words[index] & low_mask) != 0) report($sformatf("word %0d carries bits before the frame starts", index));
        return;
      end
      place = place_of((first_bit - offset) / 64);
      if (!window_active.exists(place.window)) window_active[place.window] = actives[index];
      else if (window_active[place.window] != actives[index])
        report($sformatf("phy_active changes inside a state window at word %0d (frame slot %0d)", index, (first_bit - offset) / 64));
    endfunction

    // A window opens with its marker, and the slot after it tells training
    // from data. At a reset the window's phy_active and the next slot can be
    // missing, so the marker and the held bits decide.
    function void classify(longint window, bit [63:0] opening, bit [63:0] next_beat, int next_bits);
      int state;
      bit [63:0] held_mask = (next_bits >= 64) ? '1 : (64'b1 << next_bits) - 1;
      bit active = window_active.exists(window) ? window_active[window] : opening != 0;
      if (!active) state = STATE_OFF;
      else if (next_bits < 64 && last_state != STATE_TRAINING) state = (last_state == STATE_DATA) ? STATE_DATA : STATE_TRAINING;
      else if (((next_beat ^ TRAINING_BEAT) & held_mask) == 0) state = STATE_TRAINING;
      else state = STATE_DATA;
      if (window < 0 && state != STATE_OFF) report("slot is on in the first interval after reset");
      if (state == STATE_DATA && last_state == STATE_OFF)
        report($sformatf("slot goes from off to data at marker %0d without training", window));
      if (state == STATE_DATA && last_state == STATE_TRAINING && training_windows < 2)
        report($sformatf("slot trained for %0d marker intervals only before data at marker %0d", training_windows, window));
      if (state == STATE_TRAINING && last_state == STATE_DATA)
        report($sformatf("slot goes from data back to training at marker %0d", window));
      if (state != last_state)
        $display("%s: state %0d from marker %0d", name, state, window);
      if (state == STATE_TRAINING) training_windows = (last_state == STATE_TRAINING) ? training_windows + 1 : 1;
      window_state[window] = state;
      last_state = state;
    endfunction

    function void decode_slot(longint frame_slot);
      place_t place;
      bit [63:0] line;
      bit [63:0] clear;
      int state;
      place = place_of(frame_slot);
      line = bits_at(64 * frame_slot + offset);
      if (!window_state.exists(place.window)) begin
        if (place.role == ROLE_MARKER) classify(place.window, line, bits_at(64 * (frame_slot + 1) + offset), bits_held(frame_slot + 1));
        else classify(place.window, line, line, 64);
      end
      state = window_state[place.window];
      if (place.position == 0) scrambled = 0;
      if (place.block_slot == 0)
        for (int i = 0; i < 33; i++) block_state[i] = STATE_OFF;
      clear = line;
      case (state)
        STATE_OFF: begin
          if (line != 0) report($sformatf("off slot sends %h at frame slot %0d", line, frame_slot));
        end
        STATE_TRAINING: begin
          if (place.role == ROLE_MARKER) check_marker(line, place, frame_slot);
          else if (line != TRAINING_BEAT) report($sformatf("training slot sends %h at frame slot %0d", line, frame_slot));
        end
        default: begin
          if (place.role == ROLE_MARKER) check_marker(line, place, frame_slot);
          if (place.role == ROLE_PAYLOAD || place.role == ROLE_TYPE) begin
            if (scrambled < SCRAMBLED_PER_INTERVAL) clear = line ^ scramble_mask(scrambled);
            scrambled++;
          end
          if (place.role != ROLE_PAYLOAD) count_busy(place.interval);
        end
      endcase
      block_line[place.block_slot] = line;
      block_clear[place.block_slot] = clear;
      block_state[place.block_slot] = state;
      if (place.role == ROLE_PARITY && place.index == 2) begin
        finish_block(frame_slot, place, 0);
        done_slot = frame_slot;
      end
    endfunction

    // held bits of the frame slot that the reset cut
    function void check_cut_slot(longint frame_slot, int bits);
      place_t place = place_of(frame_slot);
      bit [63:0] held_mask = (64'b1 << bits) - 1;
      bit [63:0] line = bits_at(64 * frame_slot + offset) & held_mask;
      bit [63:0] marker = marker_beat(int'(place.interval % 256)) & held_mask;
      int state = window_state.exists(place.window) ? window_state[place.window] : STATE_UNKNOWN;
      bit good;
      bit [63:0] clear;
      bit [63:0] type_fields;
      if (state == STATE_UNKNOWN && place.role == ROLE_MARKER) begin
        if (window_active.exists(place.window)) good = line == (window_active[place.window] ? marker : 64'b0);
        else good = line == 0 || line == marker;
      end else if (state == STATE_UNKNOWN || state == STATE_OFF) good = line == 0;
      else if (place.role == ROLE_MARKER) good = line == marker;
      else if (state == STATE_TRAINING) good = line == (TRAINING_BEAT & held_mask);
      else if (place.role == ROLE_PARITY && cut_parity_known && frame_slot == cut_parity_slot + place.index)
        good = line == (64'(cut_parity >> (64 * place.index)) & held_mask);
      else if (place.role == ROLE_TYPE && scrambled < SCRAMBLED_PER_INTERVAL) begin
        // zero top bits and the block index, as far as they are held
        clear = line ^ (scramble_mask(scrambled) & held_mask);
        type_fields = {5'b00000, 3'(place.block), 56'b0};
        good = ((clear ^ type_fields) & held_mask & 64'hFF00_0000_0000_0000) == 0;
      end else good = 1;
      if (!good) report($sformatf("frame slot %0d cut by the reset after %0d bits sends %h", frame_slot, bits, line));
    endfunction

    // Decode every whole frame slot that the reset left, then the block that
    // it cut and the held bits of the slot that it cut. The cut block's
    // payload beats go to the port, which matches them to the stream.
    function void decode_rest();
      place_t place;
      while (bits_held(next_slot) == 64) begin
        decode_slot(next_slot);
        next_slot++;
      end
      end_slot = next_slot;
      unknown_from = next_slot;
      if (next_slot > 0) begin
        place = place_of(next_slot - 1);
        if (!(place.role == ROLE_PARITY && place.index == 2)) finish_block(next_slot - 1, place, 1);
      end
      if (bits_held(next_slot) > 0) check_cut_slot(next_slot, bits_held(next_slot));
    endfunction

    function void count_busy(longint interval);
      if (busy_slots.exists(interval)) busy_slots[interval] += 1;
      else busy_slots[interval] = 1;
    endfunction

    function void check_marker(bit [63:0] line, place_t place, longint frame_slot);
      bit [63:0] expected = marker_beat(int'(place.interval % 256));
      marker_count++;
      if (line != expected) report($sformatf("marker of interval %0d is %h, expected %h (frame slot %0d)", place.interval, line, expected, frame_slot));
    endfunction

    // type, parity and payload of one FEC block, or of its start when cut
    function void finish_block(longint last_slot, place_t place, bit cut);
      longint first_slot = last_slot - place.block_slot;
      int type_slot = type_slot_of(place.block);
      int early_state = block_state[0];
      int late_state = block_state[type_slot];
      int first_payload = 0;
      bit [63:0] type_clear;
      bit [64*29-1:0] line_beats;
      bit [64*3-1:0] parity;
      bit [1:0] kind;
      int slot;
      if (cut && place.block_slot < type_slot) begin
        cut_before_type(first_slot, place);
        return;
      end
      if (early_state != STATE_DATA && late_state != STATE_DATA) return;
      block_count++;

      // payload cut by a state change
      if (early_state == STATE_DATA && late_state != STATE_DATA) begin
        for (int i = 0; i < MARKER_POSITION; i++)
          if (block_clear[i] != 0)
            report($sformatf("payload slot %0d of the block at frame slot %0d carries a beat but the slot leaves data at this marker", i, first_slot));
        return;
      end
      if (early_state != STATE_DATA) first_payload = MARKER_POSITION;

      // type beat
      type_clear = block_clear[type_slot];
      if (type_clear[63:59] != 0 || type_clear[58:56] != place.block[2:0])
        report($sformatf("type beat %h of block %0d at frame slot %0d has wrong block bits", type_clear, place.block, first_slot));

      // parity over the line beats of slots 0 to 28, as far as the block was sent
      if (first_payload == 0) begin
        for (int i = 0; i < PAYLOAD_SLOTS; i++) line_beats[64*i +: 64] = block_line[block_slot_of_payload(place.block, i)];
        line_beats[64*28 +: 64] = block_line[type_slot];
        parity = fec_parity_beats(line_beats);
        if (cut) begin
          cut_parity = parity;
          cut_parity_slot = first_slot + type_slot + 1;
          cut_parity_known = 1;
        end
        for (int t = 0; t < 3 && type_slot + 1 + t <= place.block_slot; t++)
          if (block_line[type_slot + 1 + t] != parity[64*t +: 64])
            report($sformatf("parity beat %0d of block %0d at frame slot %0d is %h, expected %h", t, place.block, first_slot,
                             block_line[type_slot + 1 + t], parity[64*t +: 64]));
      end

      // payload beats
      for (int i = first_payload; i < PAYLOAD_SLOTS; i++) begin
        slot = block_slot_of_payload(place.block, i);
        kind = type_clear[2*i +: 2];
        if (kind == KIND_IDLE) begin
          if (block_clear[slot] != 0)
            report($sformatf("idle beat %h at frame slot %0d", block_clear[slot], first_slot + slot));
        end else begin
          lane_beat_t beat;
          beat.slot = first_slot + slot;
          beat.kind = kind;
          beat.data = block_clear[slot];
          beat.bit_base = 64 * beat.slot + offset;
          beat.cut = 0;
          beats.push_back(beat);
          if (cut) cut_beats++;
          data_beat_count++;
          count_busy(place.interval);
        end
      end
    endfunction

    // Payload of a block that the reset cut before its type beat. Every beat
    // in data goes to the port with its kind unknown, idle beats too.
    function void cut_before_type(longint first_slot, place_t place);
      lane_beat_t beat;
      int slot;

      // a slot that leaves data at the block's marker sent no beat before it
      if (place.block == 0 && place.block_slot >= MARKER_POSITION && block_state[0] == STATE_DATA &&
          block_state[MARKER_POSITION] != STATE_DATA) begin
        for (int i = 0; i < MARKER_POSITION; i++)
          if (block_clear[i] != 0)
            report($sformatf("payload slot %0d of the block at frame slot %0d carries a beat but the slot leaves data at this marker", i, first_slot));
        return;
      end

      unknown_from = first_slot;
      for (int i = 0; i < PAYLOAD_SLOTS; i++) begin
        slot = block_slot_of_payload(place.block, i);
        if (slot > place.block_slot) break;
        if (block_state[slot] != STATE_DATA) continue;
        beat.slot = first_slot + slot;
        beat.kind = KIND_IDLE;
        beat.data = block_clear[slot];
        beat.bit_base = 64 * beat.slot + offset;
        beat.cut = 1;
        beats.push_back(beat);
        cut_beats++;
      end
    endfunction

    // A reset can fall between the start of the marker that turns a slot on
    // and the word that raises phy_active, so the last word of an off slot
    // may end in that marker
    function automatic bit starts_marker(bit [109:0] word);
      bit [127:0] expected;
      bit [109:0] tail;
      for (int start = 1; start < PHY_BITS && word[start-1] == 1'b0; start++) begin
        tail = word >> start;
        expected = {TRAINING_BEAT, ~tail[55:48], tail[55:48], MARKER_PATTERN};
        if (((tail ^ expected[109:0]) & ((110'b1 << (PHY_BITS - start)) - 1)) == 0) return 1;
      end
      return 0;
    endfunction

    // With the frame's place known, the marker must stand where the frame puts
    // it and carry that interval's count. Without it, any marker start passes.
    function automatic bit ends_in_marker(longint index);
      longint first_bit = PHY_BITS * index;
      longint reach = first_bit + 1 - expected_offset - 64 * MARKER_POSITION;
      longint interval;
      int start;
      bit [127:0] expected;
      bit [109:0] tail;
      bit [109:0] low_mask;
      if (expected_offset < 0) begin
        loose_marker_checks++;
        return starts_marker(words[index]);
      end
      interval = (reach > 0) ? (reach + 64 * INTERVAL_SLOTS - 1) / (64 * INTERVAL_SLOTS) : 0;
      start = int'(expected_offset + 64 * (INTERVAL_SLOTS * interval + MARKER_POSITION) - first_bit);
      if (start < 1 || start >= PHY_BITS) return 0;
      expected = {TRAINING_BEAT, marker_beat(int'(interval % 256))};
      tail = words[index] >> start;
      low_mask = (110'b1 << start) - 1;
      return (words[index] & low_mask) == 0 && ((tail ^ expected[109:0]) & ((110'b1 << (PHY_BITS - start)) - 1)) == 0;
    endfunction

    // end of the epoch: nothing may be left unexplained
    function void finish_epoch();
      if (holding) report($sformatf("slot came on at word %0d but sent no marker", hold_word));
      if (aligned && !holding) decode_rest();
      if (!aligned) begin
        for (longint i = 0; i < (seen_active ? hold_word - 1 : words.size()); i++)
          if (words[i] != 0 && !(i == words.size() - 1 && ends_in_marker(i))) begin
            report($sformatf("slot never on but word %0d is %h", i, words[i]));
            break;
          end
      end
    endfunction
  endclass

  // receiver of one port: groups of lane beats back to the byte stream
  class port_receiver;
    string name;
    int errors;
    int report_limit = 12;
    slot_receiver slots [4];
    lane_beat_t group [4];

    lane_config_t current;
    lane_config_t pending [$];
    realtime pending_time [$];

    bit have_group;
    longint last_group_slot;
    longint stream_bytes;
    stream_byte_t received [$];

    longint group_count;
    longint closed_groups;
    longint switches;
    lane_config_t switch_configs [$];
    longint switch_last_old [$];
    longint switch_first_new [$];

    // stream that was sent, and the groups that resets cut
    stream_reference reference;
    longint tail_groups;
    longint tail_bytes;
    longint tail_bytes_unchecked;

    function new(string name);
      this.name = name;
      for (int s = 0; s < 4; s++) slots[s] = new($sformatf("%s slot %0d", name, s));
      start_epoch();
    endfunction

    function void report(string message);
      errors++;
      if (errors <= report_limit) $display("ERROR %s: %s", name, message);
      if (errors == report_limit + 1) $display("ERROR %s: further errors not shown", name);
    endfunction

    function int total_errors();
      int sum = errors;
      for (int s = 0; s < 4; s++) sum += slots[s].errors;
      return sum;
    endfunction

    // after reset: no active lane and every slot off
    function void start_epoch();
      current.lanes = 0;
      current.map = 0;
      switch_configs.delete();
      switch_last_old.delete();
      switch_first_new.delete();
      pending.delete();
      pending_time.delete();
      have_group = 0;
      stream_bytes = 0;
      received.delete();
      for (int s = 0; s < 4; s++) slots[s].start_epoch();
    endfunction

    function void expect_config(lane_config_t setting, realtime when);
      pending.push_back(setting);
      pending_time.push_back(when);
    endfunction

    function void push(int slot, bit [109:0] word, bit active, realtime when);
      slots[slot].push(word, active, when);
      collect();
    endfunction

    function void collect();
      longint limit;
      longint group_slot;
      bit found;
      bit any_aligned;
      limit = 0;
      any_aligned = 0;
      for (int s = 0; s < 4; s++)
        if (slots[s].aligned) begin
          if (!any_aligned || slots[s].done_slot < limit) limit = slots[s].done_slot;
          any_aligned = 1;
        end
      if (!any_aligned) return;
      forever begin
        found = 0;
        for (int s = 0; s < 4; s++)
          if (slots[s].beats.size() > 0 && slots[s].beats[0].slot <= limit)
            if (!found || slots[s].beats[0].slot < group_slot) begin
              group_slot = slots[s].beats[0].slot;
              found = 1;
            end
        if (!found) break;
        take_group(group_slot);
      end
    endfunction

    function lane_config_t config_for(bit [3:0] present, longint group_slot, realtime when);
      int chosen = -1;
      bit [3:0] current_slots = slots_of(current);
      for (int i = 0; i < pending.size() && pending_time[i] <= when; i++)
        if (slots_of(pending[i]) == present && (current_slots != present || pending[i].map != current.map)) begin
          chosen = i;
          break;
        end
      if (chosen >= 0 && current_slots == present && have_group && markers_between(last_group_slot, group_slot) < 2)
        chosen = -1;

      if (chosen >= 0) begin
        if (have_group && markers_between(last_group_slot, group_slot) < 2)
          report($sformatf("lane change to %0d lanes map %0d at frame slot %0d without an idle marker interval", pending[chosen].lanes,
                           pending[chosen].map, group_slot));
        current = pending[chosen];
        switch_configs.push_back(current);
        switch_last_old.push_back(have_group ? last_group_slot : -1);
        switch_first_new.push_back(group_slot);
        for (int i = 0; i <= chosen; i++) begin
          void'(pending.pop_front());
          void'(pending_time.pop_front());
        end
        switches++;
        $display("%s: %0d lanes, map %0d from frame slot %0d", name, current.lanes, current.map, group_slot);
      end else if (current_slots != present) begin
        // decode it on the map its slots imply, so that one fault does not shift the whole stream
        report($sformatf("group at frame slot %0d on slots %b fits no expected configuration", group_slot, present));
        current.lanes = (present == 4'b0011) ? 2 : 3;
        current.map = (present == 4'b1011) ? 1 : 0;
        if (slots_of(current) != present) current.lanes = 0;
      end
      return current;
    endfunction

    function void take_group(longint group_slot);
      bit [3:0] present = 0;
      bit [3:0] data_state = 0;
      lane_config_t setting;
      bit [191:0] lane_beats;
      bit [191:0] group_bytes;
      bit [1:0] kind;
      int lanes;
      int stream_count;
      int slot;
      longint position;
      realtime first_time;
      stream_byte_t item;

      for (int s = 0; s < 4; s++) begin
        if (slots[s].beats.size() > 0 && slots[s].beats[0].slot == group_slot) begin
          group[s] = slots[s].beats.pop_front();
          present[s] = 1;
        end
        if (slots[s].state_at(group_slot) == STATE_DATA) data_state[s] = 1;
      end
      if (present != data_state)
        report($sformatf("lanes out of lockstep at frame slot %0d: beats on slots %b, data state on %b", group_slot, present, data_state));

      slot = first_slot(present);
      first_time = slots[slot].time_of_word(slots[slot].word_of_bit(group[slot].bit_base));
      setting = config_for(present, group_slot, first_time);
      lanes = setting.lanes;
      if (lanes == 0) return;
      for (int lane = 0; lane < lanes; lane++) begin
        slot = slot_of_lane(lanes, setting.map, lane);
        if (!present[slot]) return;
        lane_beats[64*lane +: 64] = group[slot].data;
      end
      kind = group[slot_of_lane(lanes, setting.map, 0)].kind;
      for (int lane = 1; lane < lanes; lane++)
        if (group[slot_of_lane(lanes, setting.map, lane)].kind != kind)
          report($sformatf("kinds differ between lanes at frame slot %0d", group_slot));
      if (lanes == 2 && kind != KIND_FULL) report($sformatf("closed group in two-lane mode at frame slot %0d", group_slot));
      stream_count = bytes_of_kind(lanes, kind);
      group_bytes = unstripe_group(lane_beats, lanes);

      for (int k = 0; k < 8 * lanes; k++) begin
        if (k >= stream_count) begin
          if (group_bytes[8*k +: 8] != 0) report($sformatf("filler byte %0d of the group at frame slot %0d is %h", k, group_slot, group_bytes[8*k +: 8]));
          continue;
        end
        item.value = group_bytes[8*k +: 8];
        item.lane = k % lanes;
        item.physical_slot = slot_of_lane(lanes, setting.map, item.lane);
        position = group[item.physical_slot].bit_base + 8 * (k / lanes) + 7;
        item.phy_word = slots[item.physical_slot].word_of_bit(position);
        item.phy_time = slots[item.physical_slot].time_of_word(item.phy_word);
        received.push_back(item);
      end
      stream_bytes += stream_count;
      group_count++;
      if (kind != KIND_FULL) begin
        closed_groups++;
        if (stream_bytes % 16 != 0) report($sformatf("group closed in the middle of a word at frame slot %0d", group_slot));
      end
      have_group = 1;
      last_group_slot = group_slot;
    endfunction

    function int first_slot(bit [3:0] mask);
      for (int s = 0; s < 4; s++) if (mask[s]) return s;
      return 0;
    endfunction

    // One group of the epoch's tail. A slot that still held the frame slot
    // gives its beat, or an idle beat where its block says so, and a slot
    // that the reset had already cut holds nothing. The configuration is the
    // current one, or the first expected one, whose slots fit every slot that
    // still held the frame slot.
    function bit tail_group(longint group_slot, output tail_group_t item);
      bit [3:0] present = 0;
      bit [3:0] alive = 0;
      bit [3:0] on = 0;
      bit [3:0] fitting;
      lane_config_t setting;
      realtime first_time = 0;
      int slot;
      int kind = -1;
      bit mixed = 0;

      for (int s = 0; s < 4; s++) begin
        if (slots[s].beats.size() > 0 && slots[s].beats[0].slot == group_slot) begin
          group[s] = slots[s].beats.pop_front();
          present[s] = 1;
          if (first_time == 0) first_time = slots[s].time_of_word(slots[s].word_of_bit(group[s].bit_base));
        end
        alive[s] = slots[s].aligned && group_slot < slots[s].end_slot;
      end
      on = present;
      for (int s = 0; s < 4; s++)
        if (alive[s] && slots[s].state_at(group_slot) == STATE_DATA) on[s] = 1;
      fitting = slots_of(current);
      if (current.lanes == 0 || (fitting & alive) != on)
        for (int i = 0; i < pending.size() && pending_time[i] <= first_time; i++)
          if ((slots_of(pending[i]) & alive) == on) begin
            fitting = slots_of(pending[i]);
            break;
          end
      setting = (fitting == slots_of(current) && current.lanes > 0) ? current : config_for(fitting | on, group_slot, first_time);
      item.slot = group_slot;
      item.lanes = setting.lanes;
      item.beats = 0;
      item.held = 0;
      if (setting.lanes == 0) return 0;

      for (int lane = 0; lane < setting.lanes; lane++) begin
        slot = slot_of_lane(setting.lanes, setting.map, lane);
        if (present[slot]) begin
          item.beats[64*lane +: 64] = group[slot].data;
          item.held[lane] = 1;
          if (!group[slot].cut) begin
            if (kind >= 0 && kind != group[slot].kind) mixed = 1;
            kind = group[slot].kind;
          end
        end else if (alive[slot]) begin
          item.held[lane] = 1;
          if (group_slot >= slots[slot].unknown_from || slots[slot].state_at(group_slot) != STATE_DATA)
            report($sformatf("slot %0d sends no beat at frame slot %0d of a block that the reset cut, where the other lanes do", slot, group_slot));
          if (kind > 0) mixed = 1;
          kind = KIND_IDLE;
        end
      end
      if (mixed) report($sformatf("kinds differ between lanes at frame slot %0d of a block that the reset cut", group_slot));
      item.kind = kind;
      return 1;
    endfunction

    function int tail_bytes_of(tail_group_t item, int kind);
      if (kind == KIND_IDLE) return 0;
      return bytes_of_kind(item.lanes, 2'(kind));
    endfunction

    // the bytes held by a group read with this kind, from this stream byte on
    function bit tail_fits(tail_group_t item, int kind, longint position);
      int count = tail_bytes_of(item, kind);
      bit [7:0] value;
      bit [7:0] expected;
      if ((kind == KIND_CLOSED8 || kind == KIND_CLOSED16) && (item.lanes != 3 || (position + count) % 16 != 0)) return 0;
      for (int k = 0; k < 8 * item.lanes; k++) begin
        if (!item.held[k % item.lanes]) continue;
        value = item.beats[64*(k % item.lanes) + 8*(k / item.lanes) +: 8];
        if (k >= count) begin
          if (value != 0) return 0;
        end else if (reference != null) begin
          if (!reference.byte_at(position + k, expected)) return 0;
          if (value != expected) return 0;
        end
      end
      return 1;
    endfunction

    // Match the tail to the stream. A group whose type beat was cut is tried
    // as idle, full and closed in turn, and the first readings that fit every
    // later group are taken; a reading that fails later is undone.
    function void take_tail();
      tail_group_t groups [$];
      tail_group_t item;
      longint group_slot;
      longint start [$];
      int choice [$];
      int candidates [4] = '{KIND_IDLE, KIND_FULL, KIND_CLOSED16, KIND_CLOSED8};
      int index;
      int deepest = 0;
      int steps = 0;
      int kind;
      bit found;

      forever begin
        found = 0;
        for (int s = 0; s < 4; s++)
          if (slots[s].beats.size() > 0 && (!found || slots[s].beats[0].slot < group_slot)) begin
            group_slot = slots[s].beats[0].slot;
            found = 1;
          end
        if (!found) break;
        if (tail_group(group_slot, item)) groups.push_back(item);
      end
      if (groups.size() == 0) return;

      for (int i = 0; i <= groups.size(); i++) begin
        start.push_back(stream_bytes);
        choice.push_back(-1);
      end
      index = 0;
      while (index >= 0 && index < groups.size() && steps < 100000) begin
        steps++;
        found = 0;
        for (int c = choice[index] + 1; c < 4 && !found; c++) begin
          kind = (groups[index].kind >= 0) ? groups[index].kind : candidates[c];
          if (groups[index].kind >= 0 && c > 0) break;
          if (tail_fits(groups[index], kind, start[index])) begin
            choice[index] = c;
            start[index + 1] = start[index] + tail_bytes_of(groups[index], kind);
            found = 1;
          end
        end
        if (found) begin
          index++;
          if (index < groups.size()) choice[index] = -1;
        end else begin
          if (index > deepest) deepest = index;
          index--;
        end
      end
      if (index != groups.size()) begin
        report($sformatf("the groups that the reset cut do not continue the stream: frame slots %0d to %0d, none fits at frame slot %0d (lanes %b held, kind %0d)",
                         groups[0].slot, groups[groups.size() - 1].slot, groups[deepest].slot, groups[deepest].held, groups[deepest].kind));
        return;
      end

      foreach (groups[i]) begin
        kind = (groups[i].kind >= 0) ? groups[i].kind : candidates[choice[i]];
        if (kind == KIND_IDLE) continue;
        tail_groups++;
        for (int k = 0; k < tail_bytes_of(groups[i], kind); k++)
          if (groups[i].held[k % groups[i].lanes] && reference != null) tail_bytes++;
          else tail_bytes_unchecked++;
      end
      stream_bytes = start[groups.size()];
    endfunction

    // whole groups first, then the tail
    function void finish_slots();
      for (int s = 0; s < 4; s++) slots[s].finish_epoch();
      collect();
    endfunction

    function void finish_epoch();
      finish_slots();
      take_tail();
    endfunction
  endclass

endpackage
