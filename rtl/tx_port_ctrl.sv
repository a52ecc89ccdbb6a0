// Port controller

module tx_port_ctrl
  import usb4_tx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            group_step,

  // LANE_CFG value taken from the ring
  input  logic            target_three_lanes,
  input  logic            target_reversed,
  input  logic            target_valid,

  // samples from the lane map
  input  logic [3:0]      credit_sample,
  input  logic            marker_sample,

  // striper
  input  logic            issue,
  input  logic            partial,
  output logic            lanes_on,
  output logic            three_lanes,
  output logic            reversed,
  output logic            stopped,
  output logic            credit_ready,

  // slots and status
  output logic [3:0]      active_slots,
  output logic [3:0][1:0] state_request,
  output logic            changing,
  output logic [7:0]      switch_marker
);

  localparam logic [3:0] SLOT_CREDITS = 4'(SLICE_FIFO_DEPTH);
  localparam logic [2:0] TRAIN_REPORTS = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    TRAIN,
    PAUSE,
    DRAIN,
    WAIT_M1,
    WAIT_M2
  } change_t;

  change_t         change;
  logic            goal_three_lanes;
  logic            goal_reversed;
  logic [2:0]      reports;
  logic [3:0]      goal_slots;
  logic [3:0]      joining;
  logic [3:0]      new_slots;
  logic [3:0][3:0] credits;
  logic [3:0][3:0] credits_next;
  logic            lanes_on_next;
  logic            three_lanes_next;
  logic            reversed_next;
  logic [3:0]      active_next;
  logic            credits_full;
  logic            differs;
  logic [7:0]      marker_count;

  function automatic logic [3:0] slots_of(logic three, logic swap);
    return {three & swap, three & !swap, 2'b11};
  endfunction

  // Place lanes 0 and 1 on slots 0 and 1 either way, lane 2 on slot 2 or 3
  assign goal_slots = slots_of(goal_three_lanes, goal_reversed);
  assign new_slots = slots_of(target_three_lanes, target_reversed);
  assign joining = goal_slots & ~active_slots;
  assign differs = target_valid & (!lanes_on | (three_lanes != target_three_lanes) | (reversed != target_reversed));

  // Count each slot's credits once a div2 cycle, from the sample of the edge before
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      credits_next[slot] = credits[slot] + 4'(credit_sample[slot]) - 4'(issue & active_slots[slot]);
    end
  end

  // Check that every active slot has all its credits back
  always_comb begin
    credits_full = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (active_slots[slot] && (credits[slot] != SLOT_CREDITS)) begin
        credits_full = 1'b0;
      end
    end
  end

  // Switch the active configuration at M2
  always_comb begin
    lanes_on_next = lanes_on;
    three_lanes_next = three_lanes;
    reversed_next = reversed;
    if ((change == WAIT_M2) & marker_sample) begin
      lanes_on_next = 1'b1;
      three_lanes_next = goal_three_lanes;
      reversed_next = goal_reversed;
    end
  end

  assign active_next = lanes_on_next ? slots_of(three_lanes_next, reversed_next) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      change <= IDLE;
      goal_three_lanes <= 1'b0;
      goal_reversed <= 1'b0;
      reports <= '0;
      lanes_on <= 1'b0;
      three_lanes <= 1'b0;
      reversed <= 1'b0;
      active_slots <= '0;
      state_request <= {4{STATE_OFF}};
      credits <= {4{SLOT_CREDITS}};
      credit_ready <= 1'b1;
    end else if (group_step) begin
      lanes_on <= lanes_on_next;
      three_lanes <= three_lanes_next;
      reversed <= reversed_next;
      active_slots <= active_next;
      credits <= credits_next;

      // Ready when every slot of the next configuration holds a credit
      credit_ready <= 1'b1;
      for (int slot = 0; slot < 4; slot++) begin
        if (active_next[slot] && (credits_next[slot] == '0)) begin
          credit_ready <= 1'b0;
        end
      end

      case (change)
        // Take up a LANE_CFG value that differs from the active one
        IDLE: begin
          if (differs) begin
            goal_three_lanes <= target_three_lanes;
            goal_reversed <= target_reversed;
            reports <= '0;
            change <= |(new_slots & ~active_slots) ? TRAIN : PAUSE;
          end
        end

        // Train joining slots from the first report for two full intervals
        TRAIN: begin
          if (marker_sample) begin
            if (reports == '0) begin
              for (int slot = 0; slot < 4; slot++) begin
                if (joining[slot]) begin
                  state_request[slot] <= STATE_TRAINING;
                end
              end
            end
            reports <= reports + 3'd1;
            if (reports == TRAIN_REPORTS - 3'd1) begin
              change <= PAUSE;
            end
          end
        end

        // Striper stopped; wait for its partial group to close
        PAUSE: begin
          if (!partial) begin
            change <= DRAIN;
          end
        end

        // Wait until every old beat has been read by its slice
        DRAIN: begin
          if (credits_full) begin
            change <= WAIT_M1;
          end
        end

        // M1: drive the target slot states
        WAIT_M1: begin
          if (marker_sample) begin
            for (int slot = 0; slot < 4; slot++) begin
              state_request[slot] <= goal_slots[slot] ? STATE_DATA : STATE_OFF;
            end
            change <= WAIT_M2;
          end
        end

        // M2: switch the striper and the crossbar
        WAIT_M2: begin
          if (marker_sample) begin
            change <= IDLE;
          end
        end

        default: begin
          change <= IDLE;
        end
      endcase
    end
  end

  assign stopped = (change != IDLE) & (change != TRAIN);

  // Count the marker reports and keep the count of each M2
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count <= '0;
      switch_marker <= '0;
    end else if (group_step & marker_sample) begin
      marker_count <= marker_count + 8'd1;
      if (change == WAIT_M2) begin
        switch_marker <= marker_count;
      end
    end
  end

  // Registered for the status synchronizers, so that it cannot glitch
  always_ff @(posedge clk) begin
    if (rst) begin
      changing <= 1'b0;
    end else begin
      changing <= change != IDLE;
    end
  end

  // Rules
  for (genvar slot = 0; slot < 4; slot++) begin : g_rules
    assert property (@(posedge clk) disable iff (rst) credits[slot] <= SLOT_CREDITS);
    assert property (@(posedge clk) disable iff (rst) !(issue & active_slots[slot]) || (credits[slot] != '0));
    assert property (@(posedge clk) disable iff (rst) (state_request[slot] == $past(state_request[slot])) || (credits[slot] == SLOT_CREDITS));
    assert property (@(posedge clk) disable iff (rst) (state_request[slot] == STATE_DATA) || !active_slots[slot] || (change == WAIT_M2));
  end
  assert property (@(posedge clk) disable iff (rst) !three_lanes || lanes_on);
  assert property (@(posedge clk) disable iff (rst) active_slots == (lanes_on ? slots_of(three_lanes, reversed) : 4'b0000));

endmodule
