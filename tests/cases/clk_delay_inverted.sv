// Clock delay whose second stage takes the first stage inverted

module clk_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic stage1;
  logic stage2;

  // Two small buffers and a clock buffer, about 90 ps at SS and 46 ps at FF
  BUFx2_ASAP7_75t_R u_stage1 (
    .A (clk_in),
    .Y (stage1)
  );

  BUFx2_ASAP7_75t_R u_stage2 (
    .A (!stage1),
    .Y (stage2)
  );

  BUFx4_ASAP7_75t_R u_stage3 (
    .A (stage2),
    .Y (clk_out)
  );

endmodule
