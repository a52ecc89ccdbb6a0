// Slice registers on the ring

module slice_regs
  import usb4_tx_pkg::*;
#(
  parameter int SKEW_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 rst,

  // ring
  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  // datapath status, div2
  input  logic [1:0]           datapath_state,
  input  logic                 datapath_running,

  // skew transfer to div2
  output logic                 config_request,
  output logic [SKEW_BITS-1:0] config_skew,
  input  logic                 config_acknowledge
);

  logic                 reg_read;
  logic                 reg_write;
  logic [7:0]           reg_addr;
  logic [15:0]          reg_wdata;
  logic [15:0]          reg_rdata;

  logic [1:0]           state_sync;
  logic                 running_sync;
  logic                 acknowledge_sync;
  logic                 running_seen_q;

  logic [SKEW_BITS-1:0] skew_q;
  logic [15:0]          scratch_q;
  logic [2:0]           error_q;

  logic                 skew_write;
  logic                 skew_busy;
  logic                 skew_range;
  logic                 skew_accept;
  logic                 bad_access;
  logic [SKEW_BITS-1:0] skew_next;
  logic [15:0]          scratch_next;
  logic [2:0]           error_next;
  logic [15:0]          status_value;

  logic                 pending_q;
  logic                 request_q;
  logic [SKEW_BITS-1:0] held_skew_q;
  logic                 start;

  ring_node u_node (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_read  (reg_read),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Bring the datapath status over. These synchronizers keep running through
  // a ring reset, so that they show the datapath as it is when the reset
  // ends.
  sync_2ff #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (datapath_state),
    .q   (state_sync)
  );

  sync_2ff u_running_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (datapath_running),
    .q   (running_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (config_acknowledge),
    .q   (acknowledge_sync)
  );

  // Detect the datapath leaving reset. The flag is set by a ring reset, so
  // that a datapath that runs on through it starts no transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      running_seen_q <= 1'b1;
    end else begin
      running_seen_q <= running_sync;
    end
  end

  // Check a SKEW write against the applied state and the depth
  assign skew_write = reg_write && (reg_addr == ADDR_SLICE_SKEW);
  assign skew_busy = (state_sync != STATE_OFF);
  assign skew_range = (reg_wdata[SKEW_BITS-1:0] >= SKEW_BITS'(SKEW_DEPTH));
  assign skew_accept = skew_write && !skew_busy && !skew_range;

  assign status_value = {3'd0, SKEW_BITS'(SKEW_DEPTH), 6'd0, state_sync};

  // Decode the access
  always_comb begin
    skew_next = skew_q;
    scratch_next = scratch_q;
    error_next = error_q;
    bad_access = 1'b0;
    reg_rdata = '0;
    case (reg_addr)
      ADDR_SLICE_SKEW: begin
        if (skew_accept) begin
          skew_next = reg_wdata[SKEW_BITS-1:0];
        end
        reg_rdata = 16'(skew_next);
      end
      ADDR_STATUS: begin
        bad_access = reg_write;
        reg_rdata = status_value;
      end
      ADDR_ERROR: begin
        if (reg_write) begin
          error_next = error_q & ~reg_wdata[2:0];
        end
        reg_rdata = 16'(error_next);
      end
      ADDR_SCRATCH: begin
        if (reg_write) begin
          scratch_next = reg_wdata;
        end
        reg_rdata = scratch_next;
      end
      default: begin
        bad_access = reg_read || reg_write;
      end
    endcase
    if (skew_write && skew_busy) begin
      error_next[0] = 1'b1;
    end
    if (skew_write && skew_range) begin
      error_next[1] = 1'b1;
    end
    if (bad_access) begin
      error_next[2] = 1'b1;
    end
  end

  // Store the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      skew_q <= '0;
      scratch_q <= '0;
      error_q <= '0;
    end else begin
      skew_q <= skew_next;
      scratch_q <= scratch_next;
      error_q <= error_next;
    end
  end

  // Send SKEW after every accepted write, and again when the datapath leaves
  // reset
  assign start = pending_q && !request_q && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= (pending_q && !start) || skew_accept || (running_sync && !running_seen_q);
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // Hold the value from request to acknowledge. It has no reset, so that a
  // transfer caught by the datapath while the ring resets still carries the
  // value that was sent.
  always_ff @(posedge clk) begin
    if (start) begin
      held_skew_q <= skew_q;
    end
  end

  assign config_request = request_q;
  assign config_skew = held_skew_q;

endmodule
