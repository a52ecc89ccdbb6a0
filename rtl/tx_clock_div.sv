// Clock divider and clock roots

module tx_clock_div (
  input  logic       clk_tx,
  input  logic       test_mode,
  input  logic       run,
  input  logic       clear,
  output logic       clk_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase
);

  logic div2_q;
  logic div4_q;
  logic div_advance;
  logic div2_raw;
  logic div4_raw;
  logic div2_muxed;
  logic div4_muxed;
  logic tx_delayed;
  logic tx_raw;
  logic tx_muxed;
  logic phase_advance;
  logic [1:0] cycles_left;

  // Divider registers on clk_tx from the pin; (div2, div4) is (1, 1) in phase 0 and (0, 0) in phase 3
  assign div_advance = run | div2_q | div4_q;

  always_ff @(posedge clk_tx) begin
    if (clear) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else if (div_advance) begin
      div2_q <= !div2_q;
      div4_q <= div4_q ^ !div2_q;
    end
  end

  // Divided clock outputs with the test bypass
  clk_buf u_div2_buf (
    .clk_in  (div2_q),
    .clk_out (div2_raw)
  );

  clk_buf u_div4_buf (
    .clk_in  (div4_q),
    .clk_out (div4_raw)
  );

  // Delay the test clock in the bypass leg. The bypass leaves out the
  // divider register and its buffer, so the slices would be clocked about
  // 118 ps (SS) ahead of the top in scan shift. The delay is shorter than
  // that stage, to keep every register of the test clock within 120 ps at
  // both corners.
  clk_delay u_bypass_delay (
    .clk_in  (clk_tx),
    .clk_out (tx_delayed)
  );

  clk_mux u_div2_mux (
    .clk0    (div2_raw),
    .clk1    (tx_delayed),
    .select  (test_mode),
    .clk_out (div2_muxed)
  );

  clk_mux u_div4_mux (
    .clk0    (div4_raw),
    .clk1    (tx_delayed),
    .select  (test_mode),
    .clk_out (div4_muxed)
  );

  clk_buf u_div2_out (
    .clk_in  (div2_muxed),
    .clk_out (clk_div2)
  );

  clk_buf u_div4_out (
    .clk_in  (div4_muxed),
    .clk_out (clk_div4)
  );

  // The clk_tx root copies the output stage, so that only the divider
  // register's clock-to-output is left between the trunks. Its mux passes
  // the same clock on either input and must not be removed.
  clk_buf u_tx_buf (
    .clk_in  (clk_tx),
    .clk_out (tx_raw)
  );

  clk_mux u_tx_mux (
    .clk0    (tx_raw),
    .clk1    (tx_raw),
    .select  (1'b0),
    .clk_out (tx_muxed)
  );

  clk_buf u_tx_out (
    .clk_in  (tx_muxed),
    .clk_out (clk_root)
  );

  // Phase count on the root, stepped like the divider. It is kept as the
  // cycles left to the next div4 edge, so that zero is the resting phase 3.
  assign phase_advance = run | (cycles_left != 2'd0);

  always_ff @(posedge clk_root) begin
    if (clear) begin
      cycles_left <= 2'd0;
    end else if (phase_advance) begin
      cycles_left <= cycles_left - 2'd1;
    end
  end

  assign phase = ~cycles_left;

  // Rules: the phase count names the divider's cycle, so odd phases start
  // on a falling div2 edge
  assert property (@(posedge clk_root) disable iff (clear !== 1'b0) phase[0] == !div2_q);
  assert property (@(posedge clk_root) disable iff (clear !== 1'b0) (phase == 2'd0) == (div2_q && div4_q));

endmodule
