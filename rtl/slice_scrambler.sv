// Read stage and scrambler

module slice_scrambler
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,

  // frame position
  input  logic                 slot_payload,
  input  logic                 slot_type,
  input  logic                 slot_parity,
  input  logic                 slot_marker,
  input  logic                 slot_last,
  input  logic                 slot_training,
  input  logic                 slot_data,
  input  logic [2:0]           block_index,
  input  logic [BEAT_BITS-1:0] marker_beat,

  // input FIFO
  input  logic                 head_valid,
  input  logic [BEAT_BITS-1:0] head_data,
  input  logic [1:0]           head_kind,
  output logic                 read,

  // beat to the encoder
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_codeword,
  output logic                 out_parity,
  output logic                 out_use_parity,
  output logic                 out_active
);

  localparam int KIND_BITS = 2 * PAYLOAD_SLOTS;
  localparam int SEED_BITS = 23;

  typedef logic [BEAT_BITS-1:0] beat_matrix_t [BEAT_BITS];

  // Sequence bits of the next beat as sums of the current beat's bits,
  // from b(n) = b(n-2) ^ b(n-7) ^ b(n-15) ^ b(n-18) ^ b(n-21) ^ b(n-23)
  function automatic beat_matrix_t next_beat_matrix();
    logic [BEAT_BITS-1:0] sequence_terms [2 * BEAT_BITS];
    beat_matrix_t matrix;
    for (int n = 0; n < BEAT_BITS; n++) begin
      sequence_terms[n] = BEAT_BITS'(1) << n;
    end
    for (int n = BEAT_BITS; n < 2 * BEAT_BITS; n++) begin
      sequence_terms[n] = sequence_terms[n-2] ^ sequence_terms[n-7] ^ sequence_terms[n-15]
                        ^ sequence_terms[n-18] ^ sequence_terms[n-21] ^ sequence_terms[n-23];
    end
    for (int k = 0; k < BEAT_BITS; k++) begin
      matrix[k] = sequence_terms[BEAT_BITS + k];
    end
    return matrix;
  endfunction

  // First beat of the sequence after the all-ones seed
  function automatic logic [BEAT_BITS-1:0] first_beat();
    logic [BEAT_BITS-1:0] sequence_bits;
    sequence_bits = '0;
    for (int n = 0; n < SEED_BITS; n++) begin
      sequence_bits[n] = SCRAMBLER_SEED[n];
    end
    for (int n = SEED_BITS; n < BEAT_BITS; n++) begin
      sequence_bits[n] = sequence_bits[n-2] ^ sequence_bits[n-7] ^ sequence_bits[n-15]
                       ^ sequence_bits[n-18] ^ sequence_bits[n-21] ^ sequence_bits[n-23];
    end
    return sequence_bits;
  endfunction

  localparam beat_matrix_t NEXT_BEAT = next_beat_matrix();
  localparam logic [BEAT_BITS-1:0] FIRST_BEAT = first_beat();

  logic                 scrambled;
  logic [1:0]           slot_kind;
  logic [BEAT_BITS-1:0] type_beat;
  logic [BEAT_BITS-1:0] plain_beat;
  logic [BEAT_BITS-1:0] mask_next;

  logic [BEAT_BITS-1:0] mask_q;
  logic [KIND_BITS-1:0] kinds_q;

  logic                 out_valid_q;
  logic [BEAT_BITS-1:0] out_data_q;
  logic                 out_codeword_q;
  logic                 out_parity_q;
  logic                 out_use_parity_q;
  logic                 out_active_q;

  // Read a beat for each payload slot in the data state
  assign read = advance && slot_payload && slot_data && head_valid;
  assign slot_kind = (slot_data && head_valid) ? head_kind : KIND_IDLE;

  // Collect the payload kinds for the type beat. All 28 are shifted in
  // before the first type slot after reset.
  always_ff @(posedge clk) begin
    if (advance && slot_payload) begin
      kinds_q <= {slot_kind, kinds_q[KIND_BITS-1:2]};
    end
  end

  assign type_beat = {5'd0, block_index, kinds_q};

  // Choose the beat before scrambling. An empty FIFO gives an idle beat of
  // zeros.
  always_comb begin
    plain_beat = '0;
    if (slot_marker) begin
      if (slot_training || slot_data) begin
        plain_beat = marker_beat;
      end
    end else begin
      if (slot_training) begin
        plain_beat = TRAINING_BEAT;
      end else if (slot_data && slot_type) begin
        plain_beat = type_beat;
      end else if (slot_data && slot_payload && head_valid) begin
        plain_beat = head_data;
      end
    end
  end

  assign scrambled = slot_data && (slot_payload || slot_type);

  // Step the sequence one beat per scrambled beat
  always_comb begin
    for (int k = 0; k < BEAT_BITS; k++) begin
      mask_next[k] = ^(mask_q & NEXT_BEAT[k]);
    end
  end

  // Restart the sequence after the last slot of the interval
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= FIRST_BEAT;
    end else if (advance) begin
      if (slot_last) begin
        mask_q <= FIRST_BEAT;
      end else if (scrambled) begin
        mask_q <= mask_next;
      end
    end
  end

  // Register the read stage. The beat after reset is marked invalid and
  // inactive, so its data need no reset.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data_q <= scrambled ? (plain_beat ^ mask_q) : plain_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_codeword_q <= 1'b0;
      out_parity_q <= 1'b0;
      out_use_parity_q <= 1'b0;
      out_active_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= 1'b1;
      out_codeword_q <= slot_payload || slot_type;
      out_parity_q <= slot_parity;
      out_use_parity_q <= slot_parity && slot_data;
      out_active_q <= slot_data || slot_training;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_codeword = out_codeword_q;
  assign out_parity = out_parity_q;
  assign out_use_parity = out_use_parity_q;
  assign out_active = out_active_q;

  // The frame starts over with a fresh sequence
  assert property (@(posedge clk) disable iff (rst) !(advance && slot_last && scrambled))
    else $error("scrambler restart on a scrambled slot");

endmodule
