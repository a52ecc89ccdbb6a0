// Lane map and slot registers

module tx_lane_map
  import usb4_tx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       slot_step,

  // lane beat registers and the active map
  input  logic                       beat_valid,
  input  logic [1:0]                 beat_kind,
  input  logic [2:0][BEAT_BITS-1:0]  beat_data,
  input  logic                       reversed,
  input  logic [3:0]                 active_slots,
  input  logic [3:0][1:0]            state_request,

  // slices
  output logic [3:0][BEAT_BITS-1:0]  slot_data,
  output logic [3:0][1:0]            slot_kind,
  output logic [3:0]                 slot_valid,
  output logic [3:0][1:0]            lane_state,
  input  logic [3:0]                 slot_credit,
  input  logic [3:0]                 slot_marker,

  // samples for the controller
  output logic [3:0]                 credit_sample,
  output logic                       marker_sample
);

  logic [3:0][BEAT_BITS-1:0] crossed;
  logic [3:0]                marker_seen;

  // Swap lanes 0 and 1 and move lane 2 from slot 2 to slot 3 when reversed
  assign crossed[0] = reversed ? beat_data[1] : beat_data[0];
  assign crossed[1] = reversed ? beat_data[0] : beat_data[1];
  assign crossed[2] = beat_data[2];
  assign crossed[3] = beat_data[2];

  // Load the slot registers and lane_state in phases 1 and 3 only, their
  // reset too, so that the slices never see them change on a div2 edge. The
  // timing constraints rely on this for the hold check into the slices.
  always_ff @(posedge clk) begin
    if (slot_step) begin
      if (rst) begin
        slot_valid <= '0;
        lane_state <= {4{STATE_OFF}};
      end else begin
        slot_valid <= {4{beat_valid}} & active_slots;
        lane_state <= state_request;
      end
    end
  end

  // Load the beat on every slot step, valid or not: the slice reads it only
  // with in_valid, and an enable from the beat registers would have to cross
  // the band in the same cycle as the beat
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_step) begin
        slot_data[slot] <= crossed[slot];
        slot_kind[slot] <= beat_kind;
      end
    end
  end

  // Sample in_credit and in_marker one clk_tx cycle after each div2 edge
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_sample <= '0;
      marker_seen <= '0;
    end else if (slot_step) begin
      credit_sample <= slot_credit;
      marker_seen <= slot_marker;
    end
  end

  // Take a marker report from any slice, since all of them pulse together
  assign marker_sample = |marker_seen;

  // Rules: the slot registers change only at a load
  for (genvar slot = 0; slot < 4; slot++) begin : g_rules
    assert property (@(posedge clk) $past(slot_step) || ((slot_valid[slot] === $past(slot_valid[slot])) && (lane_state[slot] === $past(lane_state[slot]))));
    assert property (@(posedge clk) $past(slot_step) || ((slot_data[slot] === $past(slot_data[slot])) && (slot_kind[slot] === $past(slot_kind[slot]))));
  end

endmodule
