// Reset sequencer for the divided domains

module tx_reset_seq
  import usb4_tx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_sync,
  input  logic [1:0] phase,
  output logic       div_run,
  output logic       div_clear,
  output logic       rst_div,
  output logic [1:0] datapath_reset
);

  // Waits counted in div4 cycles
  localparam logic [2:0] HOLD_QUARTERS = 3'(RESET_DIV_RUN_CYCLES / 4);
  localparam logic [2:0] RELEASE_QUARTERS = 3'(RESET_RELEASE_CYCLES / 4);
  localparam logic [2:0] ENABLE_QUARTERS = 3'(ENABLE_DELAY_CYCLES / 4 - 1);

  // Reset held long enough for every sequence to have ended
  localparam int SETTLE_CYCLES = 28;

  // The all-zero state asserts every reset with the divider running
  typedef enum logic [2:0] {
    ASSERTING,
    HOLDING,
    STOPPED,
    STARTING,
    ENABLING,
    RUNNING
  } state_t;

  state_t                   state;
  logic [2:0]               quarters;
  logic [SETTLE_CYCLES-1:0] reset_history;
  logic                     settled;
  logic                     phase_zero;
  logic [1:0]               enabled;
  logic                     div_stop;
  logic                     div_released;

  assign phase_zero = phase == 2'd0;

  // A reset held for SETTLE_CYCLES forces the stopped state. In operation this
  // changes nothing, but it brings the sequencer and the divider out of an
  // unknown power-up state.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[SETTLE_CYCLES-2:0] & {(SETTLE_CYCLES - 1){rst_sync}}, rst_sync};
  end

  assign settled = reset_history[SETTLE_CYCLES-1];

  always_ff @(posedge clk) begin
    div_clear <= settled;
  end

  // Step the sequence
  always_ff @(posedge clk) begin
    if (settled) begin
      state <= STOPPED;
      quarters <= '0;
      div_stop <= 1'b1;
      div_released <= 1'b0;
      enabled <= 2'b00;
    end else begin
      case (state)
        RUNNING: begin
          if (rst_sync) begin
            state <= ASSERTING;
            div_stop <= 1'b0;
            enabled <= 2'b00;
          end
        end

        // Raise rst_div on phase 0 with the divider running
        ASSERTING: begin
          if (phase_zero) begin
            state <= HOLDING;
            quarters <= '0;
            div_released <= 1'b0;
          end
        end

        // Let every slice see rst_div, then stop the divider after phase 3
        HOLDING: begin
          if (phase_zero) begin
            quarters <= quarters + 3'd1;
            if (quarters == HOLD_QUARTERS - 3'd1) begin
              state <= STOPPED;
              div_stop <= 1'b1;
            end
          end
        end

        // Restart the divider once the reset has gone and the divider rests
        STOPPED: begin
          if (!rst_sync && (phase == 2'd3)) begin
            state <= STARTING;
            quarters <= '0;
            div_stop <= 1'b0;
          end
        end

        // Release rst_div on phase 0 of the fifth div4 cycle
        STARTING: begin
          if (rst_sync) begin
            state <= ASSERTING;
            enabled <= 2'b00;
          end else if (phase_zero) begin
            quarters <= quarters + 3'd1;
            if (quarters == RELEASE_QUARTERS) begin
              state <= ENABLING;
              quarters <= '0;
              div_released <= 1'b1;
            end
          end
        end

        // Enable the ports four div4 cycles later
        ENABLING: begin
          if (rst_sync) begin
            state <= ASSERTING;
            enabled <= 2'b00;
          end else if (phase_zero) begin
            quarters <= quarters + 3'd1;
            if (quarters == ENABLE_QUARTERS) begin
              state <= RUNNING;
              enabled <= 2'b11;
            end
          end
        end

        default: begin
          state <= ASSERTING;
          div_stop <= 1'b0;
          enabled <= 2'b00;
        end
      endcase

      // Disable the ports in the cycle after the synchronized reset rises
      if (rst_sync) begin
        enabled <= 2'b00;
      end
    end
  end

  // The registers hold the inverse of the outputs, so that a simulation that
  // starts from all zeros has every reset asserted and the divider running.
  assign datapath_reset = ~enabled;
  assign div_run = !div_stop;
  assign rst_div = !div_released;

  // Rules
  assert property (@(posedge clk) disable iff (rst_sync !== 1'b0) (state != STOPPED) || (enabled == 2'b00));
  assert property (@(posedge clk) disable iff (rst_sync !== 1'b0) rst_div || !$past(rst_div) || $past(phase_zero));
  assert property (@(posedge clk) disable iff (rst_sync !== 1'b0) (rst_div == $past(rst_div)) || $past(phase_zero) || $past(settled));

endmodule
