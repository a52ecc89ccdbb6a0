// Gearbox and PHY output register

module slice_gearbox
  import usb4_tx_pkg::*;
#(
  parameter int ADVANCE_COPIES = 4
) (
  input  logic                 clk_div2,
  input  logic                 clk_div4,
  input  logic                 rst,
  input  logic                 rst_div,

  // delayed beat
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_active,
  output logic [ADVANCE_COPIES-1:0] advance,

  // PHY word, div4
  output logic [PHY_BITS-1:0]  phy_word,
  output logic                 phy_active
);

  // Positions count bit pairs, because beats and words are both even.
  localparam int BEAT_PAIRS = BEAT_BITS / 2;
  localparam int WORD_PAIRS = PHY_BITS / 2;
  localparam int BUFFER_PAIRS = WORD_PAIRS + BEAT_PAIRS - 1;
  localparam int BUFFER_BITS = 2 * BUFFER_PAIRS;

  // Beats are inserted just in time. In an even cycle a beat goes in while
  // the buffer holds less than the word that leaves at the end of the next
  // cycle. In an odd cycle it goes in while, after this cycle's word, one
  // more beat could not complete the next word.
  localparam int LIMIT_EVEN = WORD_PAIRS;
  localparam int LIMIT_ODD = 2 * WORD_PAIRS - BEAT_PAIRS;

  // A word that leaves moves the place of the next beat by this many pairs
  // within a beat
  localparam int WORD_ROTATE = 2 * BEAT_PAIRS - WORD_PAIRS;

  logic                   odd_q;
  logic [6:0]             position_q;
  logic                   insert_q;
  logic                   extract_q;
  logic                   advance_q;
  logic [ADVANCE_COPIES-1:0] advance_copies_q;
  logic [4:0]             rotate_q;
  logic [BEAT_BITS-1:0]   rotated_q;
  logic                   rotated_active_q;
  logic [BUFFER_BITS-1:0] buffer_q;
  logic                   head_active_q;
  logic                   word_end_active_q;

  logic [6:0]             fill_next;
  logic                   extract_next;
  logic [6:0]             position_next;
  logic                   insert_next;
  logic [7:0]             fill_ahead;
  logic                   extract_after;
  logic                   advance_next;
  logic [4:0]             rotate_next;
  logic [BEAT_BITS-1:0]   rotated_next;
  logic [BUFFER_BITS-1:0] insert_mask;
  logic [BUFFER_BITS-1:0] spread;
  logic [BUFFER_BITS-1:0] kept;

  logic [PHY_BITS-1:0]    phy_word_q;
  logic                   phy_active_q;

  // Plan two cycles ahead, so that the frame's advance and the rotation
  // leave registers. An odd cycle ends on a div4 edge, which takes the
  // lowest word of the buffer.
  assign fill_next = position_q + (insert_q ? 7'(BEAT_PAIRS) : 7'd0);
  assign extract_next = !odd_q && (fill_next >= 7'(WORD_PAIRS));
  assign position_next = fill_next - (extract_next ? 7'(WORD_PAIRS) : 7'd0);
  assign insert_next = advance_q && in_valid;

  // Compare the fill two cycles ahead before the word of the next cycle is
  // taken off, which keeps the subtraction out of the path
  assign fill_ahead = 8'(position_q) + (insert_q ? 8'(BEAT_PAIRS) : 8'd0) + (insert_next ? 8'(BEAT_PAIRS) : 8'd0);

  always_comb begin
    if (odd_q) begin
      advance_next = fill_ahead < 8'(LIMIT_ODD);
    end else if (extract_next) begin
      advance_next = fill_ahead < 8'(WORD_PAIRS + LIMIT_EVEN);
    end else begin
      advance_next = fill_ahead < 8'(LIMIT_EVEN);
    end
  end

  // A word can leave two cycles ahead only after an odd cycle, when none
  // leaves in between
  assign extract_after = odd_q && (fill_ahead >= 8'(WORD_PAIRS));
  assign rotate_next = rotate_q + (extract_after ? 5'(WORD_ROTATE) : 5'd0);

  // The first cycle after reset takes a beat into an empty buffer
  always_ff @(posedge clk_div2) begin
    if (rst) begin
      odd_q <= 1'b0;
      position_q <= '0;
      insert_q <= 1'b0;
      extract_q <= 1'b0;
      advance_q <= 1'b1;
      advance_copies_q <= '1;
      rotate_q <= '0;
    end else begin
      odd_q <= !odd_q;
      position_q <= position_next;
      insert_q <= insert_next;
      extract_q <= extract_next;
      advance_q <= advance_next;
      advance_copies_q <= {ADVANCE_COPIES{advance_next}};
      rotate_q <= rotate_next;
    end
  end

  // Give each stage ahead its own copy of the advance register, to keep the
  // fanout of each small
  assign advance = advance_copies_q;

  // Rotate the beat to its place in the buffer
  assign rotated_next = BEAT_BITS'({in_data, in_data} << (2 * rotate_q) >> BEAT_BITS);

  always_ff @(posedge clk_div2) begin
    if (advance_q) begin
      rotated_q <= rotated_next;
      rotated_active_q <= in_active;
    end
  end

  // Insert the rotated beat above the bits held
  always_comb begin
    for (int j = 0; j < BUFFER_BITS; j++) begin
      insert_mask[j] = insert_q && (j / 2 >= int'(position_q)) && (j / 2 < int'(position_q) + BEAT_PAIRS);
      spread[j] = rotated_q[j % BEAT_BITS];
    end
  end

  assign kept = extract_q ? (buffer_q >> PHY_BITS) : buffer_q;

  // Bits above the fill are never sent, so the buffer has no reset
  always_ff @(posedge clk_div2) begin
    buffer_q <= (spread & insert_mask) | (kept & ~insert_mask);
  end

  // Follow the beat that supplies each word's first bit, at bit 0 and at the
  // first bit of the next word
  always_ff @(posedge clk_div2) begin
    if (rst) begin
      head_active_q <= 1'b0;
      word_end_active_q <= 1'b0;
    end else begin
      if (insert_mask[0]) begin
        head_active_q <= rotated_active_q;
      end else if (extract_q) begin
        head_active_q <= word_end_active_q;
      end
      if (insert_mask[PHY_BITS]) begin
        word_end_active_q <= rotated_active_q;
      end
    end
  end

  // Register the word on div4. The reset pin clears it as well as the
  // registered copy, because after power-up the copy holds no valid value
  // until the first div4 edge, and that edge already presents a word.
  always_ff @(posedge clk_div4) begin
    if (rst || rst_div) begin
      phy_word_q <= '0;
      phy_active_q <= 1'b0;
    end else begin
      phy_word_q <= extract_q ? buffer_q[PHY_BITS-1:0] : '0;
      phy_active_q <= extract_q && head_active_q;
    end
  end

  assign phy_word = phy_word_q;
  assign phy_active = phy_active_q;

  // Once started, a word leaves on every div4 edge
  assert property (@(posedge clk_div2) disable iff (rst) !$past(extract_q, 2) || extract_q)
    else $error("gearbox ran short of bits");
  assert property (@(posedge clk_div2) disable iff (rst) !insert_q || (int'(position_q) + BEAT_PAIRS <= BUFFER_PAIRS))
    else $error("gearbox insert beyond the buffer");

endmodule
