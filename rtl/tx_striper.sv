// Byte striper

module tx_striper
  import usb4_tx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            group_step,

  // active configuration and controller
  input  logic                            lanes_on,
  input  logic                            three_lanes,
  input  logic                            stopped,
  input  logic                            credit_ready,
  output logic                            issue,
  output logic                            partial,

  // words from the stripe buffer
  input  logic                            in_valid,
  input  logic [WORD_BITS-1:0]            in_data,
  output logic                            in_ready,

  // lane beat registers
  output logic                            beat_valid,
  output logic [1:0]                      beat_kind,
  output logic [2:0][BEAT_BITS-1:0]       beat_data
);

  localparam int WINDOW_WORDS = 3;
  localparam int BEAT_BYTES = BEAT_BITS / 8;

  // Window of words in arrival order
  logic [WORD_BITS-1:0]      window [WINDOW_WORDS];
  logic [WINDOW_WORDS-1:0]   first_select;
  logic [WINDOW_WORDS-1:0]   second_select;
  logic [1:0]                tail;
  logic [1:0]                count;
  logic                      offset_half;
  logic                      idle_seen;
  logic                      take;

  // Group forming
  logic [WORD_BITS-1:0]      low_word;
  logic [WORD_BITS-1:0]      high_word;
  logic                      high_zero;
  logic [2*WORD_BITS-1:0]    pair;
  logic [1:0]                group_kind;
  logic [2:0][BEAT_BITS-1:0] dealt;

  // Decision
  logic                      full_group;
  logic                      close_idle;
  logic                      close_stop;
  logic [1:0]                consume;
  logic                      offset_next;
  logic [1:0]                count_after;

  function automatic logic [1:0] wrap_add(logic [1:0] value, logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    if (sum >= 3'(WINDOW_WORDS)) begin
      sum = sum - 3'(WINDOW_WORDS);
    end
    return sum[1:0];
  endfunction

  function automatic logic [WINDOW_WORDS-1:0] rotate(logic [WINDOW_WORDS-1:0] value, logic [1:0] step);
    logic [WINDOW_WORDS-1:0] result;
    for (int entry = 0; entry < WINDOW_WORDS; entry++) begin
      result[wrap_add(2'(entry), step)] = value[entry];
    end
    return result;
  endfunction

  // Take words while the window has room and the striper runs
  assign in_ready = (count != 2'(WINDOW_WORDS)) & lanes_on & !stopped;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      window[tail] <= in_data;
    end
  end

  // Decide on a group once a div2 cycle. Three lanes need two words for a
  // full group and close a partial one after a cycle without a next word.
  // A stopped striper only closes the half word that it holds.
  assign full_group = three_lanes ? (count >= 2'd2) : (count != 2'd0);
  assign close_idle = three_lanes & (count == 2'd1) & idle_seen & !in_valid;
  assign close_stop = three_lanes & offset_half & (count != 2'd0);
  assign issue = group_step & lanes_on & credit_ready & (stopped ? close_stop : (full_group | close_idle));

  // Count the words that the group uses up
  always_comb begin
    consume = 2'd1;
    offset_next = 1'b0;
    if (three_lanes & !stopped & full_group) begin
      consume = offset_half ? 2'd2 : 2'd1;
      offset_next = !offset_half;
    end
  end

  assign count_after = count - (issue ? consume : 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_select <= WINDOW_WORDS'(1);
      second_select <= WINDOW_WORDS'(2);
      tail <= '0;
      count <= '0;
      offset_half <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      tail <= wrap_add(tail, 2'(take));
      count <= count_after + 2'(take);
      if (issue) begin
        first_select <= rotate(first_select, consume);
        second_select <= rotate(second_select, consume);
        offset_half <= offset_next;
      end
      idle_seen <= !issue & three_lanes & (count == 2'd1) & !in_valid;
    end
  end

  assign partial = three_lanes & offset_half;

  // Read the two oldest words through one-hot selects
  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int entry = 0; entry < WINDOW_WORDS; entry++) begin
      low_word = low_word | (window[entry] & {WORD_BITS{first_select[entry]}});
      high_word = high_word | (window[entry] & {WORD_BITS{second_select[entry]}});
    end
  end

  // Zero the second word where a closed group has filler
  assign high_zero = (count < 2'd2) | stopped;
  assign pair = {high_zero ? '0 : high_word, low_word};

  // Deal the bytes: byte j of lane l carries byte N*j + l of the group, which
  // starts at the oldest word or eight bytes into it
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      for (int index = 0; index < BEAT_BYTES; index++) begin
        if (!three_lanes) begin
          dealt[lane][8*index +: 8] = (lane < 2) ? pair[8*(2*index + lane) +: 8] : 8'h00;
        end else if (offset_half) begin
          dealt[lane][8*index +: 8] = pair[8*(3*index + lane + BEAT_BYTES) +: 8];
        end else begin
          dealt[lane][8*index +: 8] = pair[8*(3*index + lane) +: 8];
        end
      end
    end
  end

  // Mark the group full, or closed with 8 or 16 stream bytes
  always_comb begin
    group_kind = KIND_FULL;
    if (three_lanes & high_zero) begin
      group_kind = offset_half ? KIND_PART8 : KIND_PART16;
    end
  end

  // Load the lane beat registers at the div2 step
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (group_step) begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_kind <= group_kind;
      beat_data <= dealt;
    end
  end

  // Rules
  assert property (@(posedge clk) disable iff (rst) ($countones(first_select) == 1) && (second_select == rotate(first_select, 2'd1)));
  assert property (@(posedge clk) disable iff (rst) count <= 2'(WINDOW_WORDS));
  assert property (@(posedge clk) disable iff (rst) !issue || (count >= consume));
  assert property (@(posedge clk) disable iff (rst) !(take & !issue & count == 2'(WINDOW_WORDS)));

endmodule
