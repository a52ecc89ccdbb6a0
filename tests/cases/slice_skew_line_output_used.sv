// Skew line whose output register is always in use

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
  // DEPTH - 1 need DEPTH - 2 shift entries. Entry k is used from a delay of
  // k + 2 on, and each group of GROUP_ENTRIES entries has a clock gate.
  localparam int ENTRIES = DEPTH - 2;
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = (ENTRIES + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic [GROUPS-1:0]    group_used_q;
  logic                 output_used_q;
  logic                 line_clear;
  logic [GROUPS-1:0]    group_clk;
  logic                 output_clk;
  logic [BEAT_BITS-1:0] entry_data_q [ENTRIES];
  logic                 entry_active_q [ENTRIES];
  logic [BEAT_BITS-1:0] shift_data [ENTRIES];
  logic                 shift_active [ENTRIES];
  logic [ENTRIES:0]     tap_q;
  logic [BEAT_BITS-1:0] tap_data;
  logic                 tap_active;
  logic [BEAT_BITS-1:0] line_data_q;
  logic                 line_active_q;

  // Mark the groups that the delay uses. Like the taps, they follow a
  // change of the delay one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_used_q <= '0;
      output_used_q <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_used_q[g] <= delay >= SKEW_BITS'(g * GROUP_ENTRIES + 2);
      end
      output_used_q <= !bypass;
    end
  end

  // Clock every entry in reset and for each inactive beat, so that an entry
  // that a longer delay takes up holds no active beat from before. Each gate
  // takes the line's clock directly, because a second gate level would add
  // its delay to the div4 to div2 crossings that end here.
  assign line_clear = rst || (advance && !in_active);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clk_gate u_gate (
      .clk         (clk),
      .enable      (line_clear || (advance && group_used_q[g])),
      .test_enable (test_mode),
      .gated_clk   (group_clk[g])
    );
  end

  clk_gate u_output_gate (
    .clk         (clk),
    .enable      (line_clear || advance),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  // Shift one beat per slot
  always_comb begin
    shift_data[0] = in_data;
    shift_active[0] = in_active;
    for (int k = 1; k < ENTRIES; k++) begin
      shift_data[k] = entry_data_q[k-1];
      shift_active[k] = entry_active_q[k-1];
    end
  end

  // Each entry is a register of its own generate block, since the groups'
  // processes would otherwise share one array, which reads as a memory
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [BEAT_BITS-1:0] data_q;
    logic                 active_q;

    always_ff @(posedge group_clk[k / GROUP_ENTRIES]) begin
      data_q <= shift_data[k];
    end

    always_ff @(posedge group_clk[k / GROUP_ENTRIES]) begin
      if (rst) begin
        active_q <= 1'b0;
      end else begin
        active_q <= shift_active[k];
      end
    end

    assign entry_data_q[k] = data_q;
    assign entry_active_q[k] = active_q;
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
  always_ff @(posedge output_clk) begin
    line_data_q <= tap_active ? tap_data : '0;
  end

  always_ff @(posedge output_clk) begin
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
