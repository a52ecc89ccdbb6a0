// LANE_CFG transfer, clk_tx side

module tx_cfg_receive (
  input  logic clk,
  input  logic rst,
  input  logic cfg_request,
  input  logic cfg_three_lanes,
  input  logic cfg_reversed,
  output logic cfg_ack,
  output logic target_three_lanes,
  output logic target_reversed
);

  logic request_sync;
  logic take;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_request),
    .q   (request_sync)
  );

  // Take the held data on a new request, then acknowledge until it drops
  assign take = request_sync & !cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      target_three_lanes <= 1'b0;
      target_reversed <= 1'b0;
    end else begin
      cfg_ack <= request_sync;
      if (take) begin
        target_three_lanes <= cfg_three_lanes;
        target_reversed <= cfg_reversed;
      end
    end
  end

endmodule
