// Stripe buffer that holds back every read while a word is stored

module tx_stripe_buffer
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 change_pending,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 in_ready,
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,
  input  logic                 out_ready
);

  localparam int ADDRESS_BITS = $clog2(STRIPE_WORDS);
  localparam int BANK_BITS = $clog2(STRIPE_BANKS);
  localparam int ROW_BITS = ADDRESS_BITS - BANK_BITS;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Allocation, commit and read pointers carry one wrap bit
  logic [ADDRESS_BITS:0]   tail;
  logic [ADDRESS_BITS:0]   commit;
  logic [ADDRESS_BITS:0]   head;
  logic [ADDRESS_BITS:0]   tail_next;
  logic [ADDRESS_BITS:0]   commit_next;
  logic [ADDRESS_BITS:0]   head_next;
  logic                    stored_empty;
  logic                    stored_full;
  logic                    committed_word;

  // Write register
  logic                    write_valid;
  logic [STRIPE_BANKS-1:0] write_bank;
  logic [ROW_BITS-1:0]     write_row;
  logic [WORD_BITS-1:0]    write_data;
  logic [STRIPE_BANKS-1:0] write_bank_next;

  // Read request and return
  logic [STRIPE_BANKS-1:0] read_bank;
  logic [STRIPE_BANKS-1:0] read_bank_next;
  logic [ROW_BITS-1:0]     read_row;
  logic [STRIPE_BANKS-1:0] return_bank;
  logic                    return_valid;
  logic [WORD_BITS-1:0]    return_data;
  logic                    read_clash;
  logic                    read_issue;

  // Output queue
  logic [WORD_BITS-1:0]    queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_write;
  logic [QUEUE_DEPTH-1:0]  queue_write_next;
  logic [QUEUE_DEPTH-1:0]  queue_load;
  logic [QUEUE_DEPTH-1:0]  queue_read;
  logic [QUEUE_BITS:0]     queue_count;
  logic [QUEUE_BITS:0]     reserved;
  logic [QUEUE_BITS:0]     reserved_next;
  logic [QUEUE_BITS:0]     queue_count_next;
  logic                    queue_room;
  logic                    flight_empty;
  logic                    queue_push;
  logic                    pop;

  // Incoming word
  logic                    bypass_open;
  logic                    store_open;
  logic                    bypass;
  logic                    store;

  // Macro pins
  logic [WORD_BITS-1:0]    bank_read_data [STRIPE_BANKS];
  logic [ROW_BITS-1:0]     bank_address [STRIPE_BANKS];
  logic [STRIPE_BANKS-1:0] bank_select;
  logic [STRIPE_BANKS-1:0] bank_write;
  logic [STRIPE_BANKS-1:0] bank_clk;

  // Count the queue entries and the reads in flight against the queue depth
  assign queue_room = reserved != (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  // Route the incoming word past the macros or into the write register
  assign bypass_open = stored_empty & flight_empty & !change_pending & queue_room;
  assign store_open = !stored_full;
  assign in_ready = bypass_open | store_open;
  assign bypass = in_valid & bypass_open;
  assign store = in_valid & !bypass_open & store_open;
  assign write_bank_next = store ? STRIPE_BANKS'(1) << tail[BANK_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_bank <= '0;
    end else begin
      write_valid <= store;
      write_bank <= write_bank_next;
    end
  end

  // Load the data in every cycle, since only a stored word marks it valid
  always_ff @(posedge clk) begin
    write_row <= tail[ADDRESS_BITS-1:BANK_BITS];
    write_data <= in_data;
  end

  // Issue a read of the oldest committed word while the queue can take it.
  // A word stored into the bank of that read takes the bank, and the read
  // follows a cycle later, so that the buffer never refuses a word while it
  // has room.
  assign read_clash = store;
  assign read_issue = committed_word & queue_room & !read_clash;
  assign read_bank_next = read_issue ? STRIPE_BANKS'(1) << head[BANK_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= '0;
      return_valid <= 1'b0;
      return_bank <= '0;
    end else begin
      read_bank <= read_bank_next;
      return_valid <= |read_bank;
      return_bank <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_row <= head[ADDRESS_BITS-1:BANK_BITS];
    end
  end

  // Step the pointers and register the flags that the next cycle decides on
  assign tail_next = tail + (ADDRESS_BITS + 1)'(store);
  assign commit_next = commit + (ADDRESS_BITS + 1)'(write_valid);
  assign head_next = head + (ADDRESS_BITS + 1)'(read_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      commit <= '0;
      head <= '0;
      stored_empty <= 1'b1;
      stored_full <= 1'b0;
      committed_word <= 1'b0;
      flight_empty <= 1'b1;
    end else begin
      tail <= tail_next;
      commit <= commit_next;
      head <= head_next;
      stored_empty <= tail_next == head_next;
      stored_full <= (tail_next[ADDRESS_BITS] != head_next[ADDRESS_BITS]) & (tail_next[ADDRESS_BITS-1:0] == head_next[ADDRESS_BITS-1:0]);
      committed_word <= commit_next != head_next;
      flight_empty <= !read_issue & !(|read_bank);
    end
  end

  // Drive the banks
  assign bank_select = read_bank | write_bank;
  assign bank_write = write_bank;

  for (genvar bank = 0; bank < STRIPE_BANKS; bank++) begin : g_bank
    assign bank_address[bank] = read_bank[bank] ? read_row : write_row;

    // Clock a bank only in the cycles that it is selected, since its clock
    // pin takes most of its power whether it is accessed or not
    clk_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_select[bank]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[bank])
    );

    sram_256x128 u_sram (
      .rd_out  (bank_read_data[bank]),
      .addr_in (bank_address[bank]),
      .we_in   (bank_write[bank]),
      .wd_in   (write_data),
      .clk     (bank_clk[bank]),
      .ce_in   (bank_select[bank])
    );
  end

  // Select the returning bank
  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < STRIPE_BANKS; bank++) begin
      return_data = return_data | (bank_read_data[bank] & {WORD_BITS{return_bank[bank]}});
    end
  end

  // Output queue, written by the bypass or by read data in the cycle after a read.
  // The tail entry takes the data in every cycle that the queue is not full,
  // through a load enable registered one cycle ahead.
  assign queue_push = bypass | return_valid;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_load[entry]) begin
        queue[entry] <= return_valid ? return_data : in_data;
      end
    end
  end

  // Step the queue pointers and counts
  assign queue_write_next = queue_push ? {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]} : queue_write;

  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(pop);
  assign reserved_next = reserved + (QUEUE_BITS + 1)'(bypass | read_issue) - (QUEUE_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= QUEUE_DEPTH'(1);
      queue_load <= QUEUE_DEPTH'(1);
      queue_read <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      reserved <= '0;
      out_valid <= 1'b0;
    end else begin
      queue_write <= queue_write_next;
      queue_load <= (queue_count_next == (QUEUE_BITS + 1)'(QUEUE_DEPTH)) ? '0 : queue_write_next;
      if (pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      reserved <= reserved_next;
      out_valid <= queue_count_next != '0;
    end
  end

  // Read the head entry through its one-hot select
  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      out_data = out_data | (queue[entry] & {WORD_BITS{queue_read[entry]}});
    end
  end

  // Rules
  assert property (@(posedge clk) disable iff (rst) !(store & stored_full));
  assert property (@(posedge clk) disable iff (rst) !(queue_push & (queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH))));
  assert property (@(posedge clk) disable iff (rst) !(bypass & return_valid));
  assert property (@(posedge clk) disable iff (rst) reserved <= (QUEUE_BITS + 1)'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) queue_count <= reserved);
  assert property (@(posedge clk) disable iff (rst) ($countones(read_bank) <= 1) && ($countones(write_bank) <= 1));
  assert property (@(posedge clk) disable iff (rst) (read_bank & write_bank) == '0);
  assert property (@(posedge clk) disable iff (rst) ($countones(queue_write) == 1) && ($countones(queue_read) == 1));

endmodule
