// Transport ingress FIFO

module tx_ingress_fifo
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tp_valid,
  input  logic [WORD_BITS-1:0] tp_data,
  output logic                 tp_credit,
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,
  input  logic                 out_ready
);

  localparam int POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(INGRESS_DEPTH);

  logic [COUNT_BITS-1:0]   sender_credits;
  logic                    sender_holds_credit;
  logic [COUNT_BITS-1:0]   credits_granted;
  logic [COUNT_BITS-1:0]   credits_spent;
  logic                    accept;
  logic                    input_valid;
  logic [WORD_BITS-1:0]    input_data;
  logic [WORD_BITS-1:0]    entries [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0] write_select;
  logic [INGRESS_DEPTH-1:0] read_select;
  logic [WORD_BITS-1:0]    head_data;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    pop;
  logic                    push;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS-1:0]   credits_owed;
  logic                    credit_due;

  // Track the sender's credits and drop a word sent without one. Both
  // counts are formed ahead, so that tp_valid only selects between them.
  assign accept = tp_valid & sender_holds_credit;
  assign credits_granted = sender_credits + COUNT_BITS'(tp_credit);
  assign credits_spent = credits_granted - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sender_credits <= '0;
      sender_holds_credit <= 1'b0;
    end else if (accept) begin
      sender_credits <= credits_spent;
      sender_holds_credit <= credits_spent != '0;
    end else begin
      sender_credits <= credits_granted;
      sender_holds_credit <= credits_granted != '0;
    end
  end

  // Sample the transport interface
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= tp_data;
  end

  // Fall through while empty
  assign out_valid = input_valid | !empty;
  assign out_data = empty ? input_data : head_data;
  assign pop = out_valid & out_ready;

  assign push = input_valid & !(empty & out_ready);

  // Write every sampled word at the tail; the pointer moves only on a push.
  // The credits keep the FIFO from being full when a word arrives.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < INGRESS_DEPTH; entry++) begin
      if (input_valid & write_select[entry]) begin
        entries[entry] <= input_data;
      end
    end
  end

  // Read the head through one-hot selects
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < INGRESS_DEPTH; entry++) begin
      head_data = head_data | (entries[entry] & {WORD_BITS{read_select[entry]}});
    end
  end

  // One-hot pointers and count
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop & !empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= INGRESS_DEPTH'(1);
      read_select <= INGRESS_DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[INGRESS_DEPTH-2:0], write_select[INGRESS_DEPTH-1]};
      end
      if (pop & !empty) begin
        read_select <= {read_select[INGRESS_DEPTH-2:0], read_select[INGRESS_DEPTH-1]};
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // Return one credit per freed entry, the initial ones first after reset
  assign credit_due = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= DEPTH;
      tp_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + COUNT_BITS'(pop) - COUNT_BITS'(credit_due);
      tp_credit <= credit_due;
    end
  end

  // Rules
  assert property (@(posedge clk) disable iff (rst) ($countones(write_select) == 1) && ($countones(read_select) == 1));
  assert property (@(posedge clk) disable iff (rst) count <= DEPTH);
  assert property (@(posedge clk) disable iff (rst) !(push & !pop & count == DEPTH));
  assert property (@(posedge clk) disable iff (rst) credits_owed <= DEPTH);
  assert property (@(posedge clk) disable iff (rst) sender_credits <= DEPTH);
  assert property (@(posedge clk) disable iff (rst) sender_holds_credit == (sender_credits != '0));

endmodule
