// Register ring node

module ring_node
  import usb4_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ring
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  // local registers
  output logic        reg_read,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic [1:0]  op;
  logic [3:0]  hops;
  logic        request;
  logic        addressed;
  logic [31:0] passed_data;
  logic [31:0] response_data;

  // Split the flit
  assign op = in_data[31:30];
  assign hops = in_data[29:26];
  assign request = in_valid && !op[1];
  assign addressed = request && (hops == 4'd0);

  // Strobe the owner while out of reset
  assign reg_read = !rst && addressed && (op == OP_READ);
  assign reg_write = !rst && addressed && (op == OP_WRITE);
  assign reg_addr = in_data[23:16];
  assign reg_wdata = in_data[15:0];

  // Count down a request that goes on
  always_comb begin
    passed_data = in_data;
    if (request) begin
      passed_data[29:26] = hops - 4'd1;
    end
  end

  // Turn the addressed request into its response. The owner answers within
  // the strobe cycle, and reg_rdata is taken at the edge that ends it, so a
  // write returns the value that the register takes at that edge.
  assign response_data = {1'b1, op[0], 4'd0, 2'd0, in_data[23:16], reg_rdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= addressed ? response_data : passed_data;
    end
  end

endmodule
