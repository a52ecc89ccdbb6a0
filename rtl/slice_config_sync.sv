// Skew transfer into the datapath

module slice_config_sync
  import usb4_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // from the ring side
  input  logic                 request,
  input  logic [SKEW_BITS-1:0] held_skew,
  output logic                 acknowledge,

  // datapath settings
  output logic [SKEW_BITS-1:0] delay,
  output logic                 bypass,
  output logic                 running
);

  logic                 request_sync;
  logic                 acknowledge_q;
  logic [SKEW_BITS-1:0] delay_q;
  logic                 bypass_q;
  logic                 running_q;

  // Leave the synchronizer out of reset, so that nothing but the request
  // reaches its first stage
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // Take the held value once per request. The bypass flag is kept as a
  // register of its own, because it selects the whole beat. The acknowledge
  // leaves reset high, so that a request is taken only once it has been seen
  // low: the synchronizer holds power-up contents until the divider first
  // runs, and the ring side sends SKEW again whenever the datapath leaves
  // reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b1;
      delay_q <= '0;
      bypass_q <= 1'b1;
    end else begin
      acknowledge_q <= request_sync;
      if (request_sync && !acknowledge_q) begin
        delay_q <= held_skew;
        bypass_q <= (held_skew == '0);
      end
    end
  end

  // Tell the ring side that the datapath is out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign acknowledge = acknowledge_q;
  assign delay = delay_q;
  assign bypass = bypass_q;
  assign running = running_q;

endmodule
