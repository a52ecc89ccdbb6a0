// Skew-compensation line

module slice_skew_line
  import usb4_tx_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic [SKEW_BITS-1:0] delay,
  input  logic                 bypass,

  // framed beat
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_active,

  // delayed beat
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_active
);

  // The output register is the last of the delay stages, so delays up to
  // DEPTH - 1 need DEPTH - 2 shift entries.
  localparam int ENTRIES = DEPTH - 2;

  logic                 line_clk;
  logic [BEAT_BITS-1:0] entry_data_q [ENTRIES];
  logic                 entry_active_q [ENTRIES];
  logic [ENTRIES:0]     tap_q;
  logic [BEAT_BITS-1:0] tap_data;
  logic                 tap_active;
  logic [BEAT_BITS-1:0] line_data_q;
  logic                 line_active_q;

  // Clock the line only when the frame advances, and during reset to clear
  // the active flags
  clk_gate u_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  // Shift one beat per slot
  always_ff @(posedge line_clk) begin
    entry_data_q[0] <= in_data;
    for (int k = 1; k < ENTRIES; k++) begin
      entry_data_q[k] <= entry_data_q[k-1];
    end
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      for (int k = 0; k < ENTRIES; k++) begin
        entry_active_q[k] <= 1'b0;
      end
    end else begin
      entry_active_q[0] <= in_active;
      for (int k = 1; k < ENTRIES; k++) begin
        entry_active_q[k] <= entry_active_q[k-1];
      end
    end
  end

  // Decode the delay into one tap select per stage. It follows a change of
  // the delay one cycle late, which only happens while the slot is off.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_q <= '0;
    end else begin
      for (int k = 0; k <= ENTRIES; k++) begin
        tap_q[k] <= (delay == SKEW_BITS'(k + 1));
      end
    end
  end

  // Select the beat that leaves at the next slot
  always_comb begin
    tap_data = tap_q[0] ? in_data : '0;
    tap_active = tap_q[0] && in_active;
    for (int k = 0; k < ENTRIES; k++) begin
      tap_data = tap_data | (tap_q[k+1] ? entry_data_q[k] : '0);
      tap_active = tap_active | (tap_q[k+1] && entry_active_q[k]);
    end
  end

  // Zero the data of an inactive beat, which may never have been written
  always_ff @(posedge line_clk) begin
    line_data_q <= tap_active ? tap_data : '0;
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      line_active_q <= 1'b0;
    end else begin
      line_active_q <= tap_active;
    end
  end

  // Bypass the line at zero delay
  assign out_data = bypass ? in_data : line_data_q;
  assign out_active = bypass ? in_active : line_active_q;

  // Check the setting
  assert property (@(posedge clk) disable iff (rst) delay < SKEW_BITS'(DEPTH))
    else $error("skew delay beyond the line");

endmodule
