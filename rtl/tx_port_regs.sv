// Port registers on the ring

module tx_port_regs
  import usb4_tx_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst,

  // ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // port status from clk_tx
  input  logic [1:0]  status_lanes,
  input  logic        status_reversed,
  input  logic        status_changing,
  input  logic        status_enabled,
  input  logic [7:0]  status_slot_states,
  input  logic [7:0]  status_switch,
  input  logic        status_wants_cfg,

  // LANE_CFG transfer into clk_tx
  output logic        cfg_request,
  output logic        cfg_three_lanes,
  output logic        cfg_reversed,
  input  logic        cfg_ack
);

  localparam int STATUS_BITS = 22;

  logic                   reg_read;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [15:0]            reg_wdata;
  logic [15:0]            reg_rdata;

  logic                   lane_three;
  logic                   lane_reversed;
  logic [15:0]            scratch;
  logic                   error_lane_cfg;
  logic                   error_access;

  logic [STATUS_BITS-1:0] status_raw;
  logic [STATUS_BITS-1:0] status_sync;
  logic [15:0]            status_value;
  logic                   wants_sync;
  logic                   wants_seen;
  logic                   ack_sync;
  logic                   transfer_pending;

  logic                   access;
  logic                   lane_cfg_hit;
  logic                   status_hit;
  logic                   switch_hit;
  logic                   error_hit;
  logic                   scratch_hit;
  logic                   bad_access;
  logic                   lane_cfg_legal;
  logic                   lane_cfg_store;
  logic [15:0]            lane_cfg_value;
  logic [15:0]            lane_cfg_next;
  logic [15:0]            error_value;
  logic [15:0]            error_next;
  logic [15:0]            scratch_next;

  ring_node u_node (
    .clk       (clk_ring),
    .rst       (ring_rst),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_read  (reg_read),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Bring the status bits over one by one
  assign status_raw = {status_wants_cfg, status_switch, status_slot_states, status_enabled, status_changing, status_reversed, status_lanes};

  sync_2ff #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (status_raw),
    .q   (status_sync)
  );

  assign wants_sync = status_sync[21];
  assign status_value = {status_sync[12:5], 2'b00, status_sync[4:3], 1'b0, status_sync[2], status_sync[1:0]};

  // Decode the access
  assign access = reg_read | reg_write;
  assign lane_cfg_hit = reg_addr == ADDR_PORT_LANE_CFG;
  assign status_hit = reg_addr == ADDR_STATUS;
  assign error_hit = reg_addr == ADDR_ERROR;
  assign scratch_hit = reg_addr == ADDR_SCRATCH;
  assign switch_hit = reg_addr == ADDR_PORT_SWITCH;
  assign bad_access = access & !(lane_cfg_hit | status_hit | error_hit | scratch_hit | switch_hit) | reg_write & (status_hit | switch_hit);

  // Lanes 2 or 3 and map 0 or 1 are the only legal LANE_CFG values
  assign lane_cfg_legal = reg_wdata[1] & !reg_wdata[3];
  assign lane_cfg_store = reg_write & lane_cfg_hit & lane_cfg_legal;

  // Values after this cycle's write, which the response carries
  assign lane_cfg_value = {12'd0, 1'b0, lane_reversed, 1'b1, lane_three};
  assign lane_cfg_next = lane_cfg_store ? {12'd0, 1'b0, reg_wdata[2], 1'b1, reg_wdata[0]} : lane_cfg_value;
  assign error_value = {13'd0, error_access, 1'b0, error_lane_cfg};
  assign error_next = (reg_write & error_hit) ? error_value & ~reg_wdata : error_value;
  assign scratch_next = (reg_write & scratch_hit) ? reg_wdata : scratch;

  always_comb begin
    reg_rdata = '0;
    if (lane_cfg_hit) begin
      reg_rdata = lane_cfg_next;
    end
    if (status_hit) begin
      reg_rdata = status_value;
    end
    if (error_hit) begin
      reg_rdata = error_next;
    end
    if (scratch_hit) begin
      reg_rdata = scratch_next;
    end
    if (switch_hit) begin
      reg_rdata = {8'd0, status_sync[20:13]};
    end
  end

  // Registers
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      lane_three <= 1'b0;
      lane_reversed <= 1'b0;
      scratch <= '0;
      error_lane_cfg <= 1'b0;
      error_access <= 1'b0;
    end else begin
      lane_three <= lane_cfg_next[0];
      lane_reversed <= lane_cfg_next[2];
      scratch <= scratch_next;
      error_lane_cfg <= error_next[0] | (reg_write & lane_cfg_hit & !lane_cfg_legal);
      error_access <= error_next[2] | bad_access;
    end
  end

  // Start a transfer after a LANE_CFG write and whenever the port starts to
  // want one, which it does from its reset until the first transfer. A ring
  // reset alone then sends nothing to a port that holds its configuration.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      wants_seen <= 1'b0;
    end else begin
      wants_seen <= wants_sync;
    end
  end

  sync_2ff u_ack_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  // Four-phase handshake; the data hold from request to acknowledge
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      transfer_pending <= 1'b0;
      cfg_request <= 1'b0;
      cfg_three_lanes <= 1'b0;
      cfg_reversed <= 1'b0;
    end else begin
      if (!cfg_request & !ack_sync & transfer_pending) begin
        cfg_request <= 1'b1;
        cfg_three_lanes <= lane_three;
        cfg_reversed <= lane_reversed;
        transfer_pending <= 1'b0;
      end else if (cfg_request & ack_sync) begin
        cfg_request <= 1'b0;
      end
      if (lane_cfg_store | (wants_sync & !wants_seen)) begin
        transfer_pending <= 1'b1;
      end
    end
  end

endmodule
