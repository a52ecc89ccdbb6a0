// Reed-Solomon encoder, two interleaved codewords

module slice_rs_encoder
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,

  // beat from the read stage
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_codeword,
  input  logic                 in_parity,
  input  logic                 in_use_parity,
  input  logic                 in_active,

  // beat to the skew line
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_active
);

  localparam int SYMBOLS = RS_SYMBOLS_PER_BEAT;
  localparam int STEP_BITS = 8 * SYMBOLS;
  localparam int STATE_BITS = 8 * RS_PARITY;

  typedef logic [7:0] symbol_t;
  typedef symbol_t [RS_PARITY:0] generator_t;
  typedef logic [STEP_BITS-1:0] step_matrix_t [STATE_BITS];

  // Multiply in GF(2^8)
  function automatic symbol_t gf_multiply(symbol_t a, symbol_t b);
    logic [8:0] shifted;
    symbol_t product;
    product = '0;
    shifted = {1'b0, a};
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product = product ^ shifted[7:0];
      end
      shifted = shifted << 1;
      if (shifted[8]) begin
        shifted = shifted ^ GF_POLY;
      end
    end
    return product;
  endfunction

  // Expand g(x) = (x + alpha^0)(x + alpha^1)...(x + alpha^11)
  function automatic generator_t generator();
    generator_t g;
    symbol_t root;
    g = '0;
    g[0] = 8'h01;
    root = 8'h01;
    for (int i = 0; i < RS_PARITY; i++) begin
      for (int k = RS_PARITY; k > 0; k--) begin
        g[k] = g[k-1] ^ gf_multiply(g[k], root);
      end
      g[0] = gf_multiply(g[0], root);
      root = gf_multiply(root, 8'h02);
    end
    return g;
  endfunction

  // Remainder after four symbols from a zero remainder, for each input bit.
  // Bit 8j+k of the input is bit k of the j-th symbol fed. With the top
  // four remainder symbols folded into the input, this gives every step.
  function automatic step_matrix_t step_matrix();
    generator_t g;
    symbol_t remainder [RS_PARITY];
    symbol_t feedback;
    step_matrix_t matrix;
    g = generator();
    for (int i = 0; i < STATE_BITS; i++) begin
      matrix[i] = '0;
    end
    for (int b = 0; b < STEP_BITS; b++) begin
      for (int i = 0; i < RS_PARITY; i++) begin
        remainder[i] = '0;
      end
      for (int j = 0; j < SYMBOLS; j++) begin
        feedback = remainder[RS_PARITY-1];
        if (b / 8 == j) begin
          feedback = feedback ^ (8'(1) << (b % 8));
        end
        for (int i = RS_PARITY - 1; i > 0; i--) begin
          remainder[i] = remainder[i-1] ^ gf_multiply(g[i], feedback);
        end
        remainder[0] = gf_multiply(g[0], feedback);
      end
      for (int i = 0; i < RS_PARITY; i++) begin
        for (int k = 0; k < 8; k++) begin
          matrix[8*i+k] = matrix[8*i+k] | (STEP_BITS'(remainder[i][k]) << b);
        end
      end
    end
    return matrix;
  endfunction

  localparam step_matrix_t STEP = step_matrix();

  logic [STATE_BITS-1:0] remainder_a_q;
  logic [STATE_BITS-1:0] remainder_b_q;
  logic [STEP_BITS-1:0]  fold_a;
  logic [STEP_BITS-1:0]  fold_b;
  logic [STATE_BITS-1:0] update_a;
  logic [STATE_BITS-1:0] update_b;
  logic [BEAT_BITS-1:0]  parity_beat;

  logic                  out_valid_q;
  logic [BEAT_BITS-1:0]  out_data_q;
  logic                  out_active_q;

  // Fold the top four remainder symbols into the message symbols. Codeword A
  // takes the even bytes and B the odd bytes, byte 0 first.
  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      fold_a[8*j +: 8] = in_data[16*j +: 8] ^ remainder_a_q[8*(RS_PARITY-1-j) +: 8];
      fold_b[8*j +: 8] = in_data[16*j+8 +: 8] ^ remainder_b_q[8*(RS_PARITY-1-j) +: 8];
    end
  end

  // Multiply by the precomputed step matrix
  always_comb begin
    for (int i = 0; i < STATE_BITS; i++) begin
      update_a[i] = ^(fold_a & STEP[i]);
      update_b[i] = ^(fold_b & STEP[i]);
    end
  end

  // Absorb a codeword beat, or shift out a parity beat
  always_ff @(posedge clk) begin
    if (rst) begin
      remainder_a_q <= '0;
      remainder_b_q <= '0;
    end else if (advance) begin
      if (in_codeword) begin
        remainder_a_q <= {remainder_a_q[STATE_BITS-STEP_BITS-1:0], STEP_BITS'(0)} ^ update_a;
        remainder_b_q <= {remainder_b_q[STATE_BITS-STEP_BITS-1:0], STEP_BITS'(0)} ^ update_b;
      end else if (in_parity) begin
        remainder_a_q <= {remainder_a_q[STATE_BITS-STEP_BITS-1:0], STEP_BITS'(0)};
        remainder_b_q <= {remainder_b_q[STATE_BITS-STEP_BITS-1:0], STEP_BITS'(0)};
      end
    end
  end

  // Send the highest remaining symbols of both codewords
  always_comb begin
    for (int u = 0; u < SYMBOLS; u++) begin
      parity_beat[16*u +: 8] = remainder_a_q[8*(RS_PARITY-1-u) +: 8];
      parity_beat[16*u+8 +: 8] = remainder_b_q[8*(RS_PARITY-1-u) +: 8];
    end
  end

  // Pass data through in one stage
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data_q <= in_use_parity ? parity_beat : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_active_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= in_valid;
      out_active_q <= in_active;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_active = out_active_q;

endmodule
