// Slice input FIFO

module slice_in_fifo
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // beat from the slot register
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [1:0]           in_kind,
  output logic                 in_credit,

  // read port
  input  logic                 read,
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [1:0]           head_kind
);

  localparam int DEPTH = SLICE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    input_valid_q;
  logic [BEAT_BITS-1:0]    input_data_q;
  logic [1:0]              input_kind_q;

  logic [BEAT_BITS-1:0]    entry_data [DEPTH];
  logic [1:0]              entry_kind [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    credit_q;
  logic                    empty;

  // Register the beat at the partition boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= in_data;
    input_kind_q <= in_kind;
  end

  // Write every arriving beat, one clock gate per entry. A beat that falls
  // through is written as well and moves both pointers, so the write enable
  // depends on registers only.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 write_enable;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data_q;
    logic [1:0]           kind_q;

    assign write_enable = input_valid_q && (write_pointer_q == POINTER_BITS'(entry));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= input_data_q;
      kind_q <= input_kind_q;
    end

    assign entry_data[entry] = data_q;
    assign entry_kind[entry] = kind_q;
  end

  // Fall through while empty
  assign empty = (count_q == '0);
  assign head_valid = !empty || input_valid_q;
  assign head_data = empty ? input_data_q : entry_data[read_pointer_q];
  assign head_kind = empty ? input_kind_q : entry_kind[read_pointer_q];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (input_valid_q) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS + 1)'(input_valid_q) - (POINTER_BITS + 1)'(read);
    end
  end

  // Return one credit per beat read
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= read;
    end
  end

  assign in_credit = credit_q;

  // Credit rules
  assert property (@(posedge clk) disable iff (rst) !read || head_valid)
    else $error("slice input FIFO read while empty");
  assert property (@(posedge clk) disable iff (rst) !(input_valid_q && !read && count_q == (POINTER_BITS + 1)'(DEPTH)))
    else $error("slice input FIFO overflow");

endmodule
