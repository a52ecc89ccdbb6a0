// LANE_CFG transfer, clk_tx side

module tx_cfg_receive (
  input  logic clk,
  input  logic rst,
  input  logic cfg_request,
  input  logic cfg_three_lanes,
  input  logic cfg_reversed,
  output logic cfg_ack,
  output logic target_three_lanes,
  output logic target_reversed,
  output logic target_valid,
  output logic target_missing,
  output logic wanting
);

  logic request_sync;
  logic take;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_request),
    .q   (request_sync)
  );

  // Take the held data on a new request, then acknowledge until it drops.
  // From reset until the first transfer the port holds no target, and once
  // out of reset it asks the ring for one. Asking only then keeps the ring
  // from sending a value that a later write, made during the reset, replaces.
  assign take = request_sync & !cfg_ack;

  assign target_valid = !target_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      target_three_lanes <= 1'b0;
      target_reversed <= 1'b0;
      target_missing <= 1'b1;
      wanting <= 1'b0;
    end else begin
      cfg_ack <= request_sync;
      wanting <= target_missing & !take;
      if (take) begin
        target_three_lanes <= cfg_three_lanes;
        target_reversed <= cfg_reversed;
        target_missing <= 1'b0;
      end
    end
  end

endmodule
