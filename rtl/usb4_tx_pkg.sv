// USB4 transmit constants

package usb4_tx_pkg;

  // transport and ingress
  localparam int WORD_BITS = 128;
  localparam int INGRESS_DEPTH = 8;
  localparam int STRIPE_WORDS = 1024;
  localparam int STRIPE_BANKS = 4;

  // lane beats
  localparam int BEAT_BITS = 64;
  localparam int PHY_BITS = 110;
  localparam int SLICE_FIFO_DEPTH = 8;

  // beat kinds
  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_FULL = 2'b01;
  localparam logic [1:0] KIND_PART8 = 2'b10;
  localparam logic [1:0] KIND_PART16 = 2'b11;

  // slot states
  localparam logic [1:0] STATE_OFF = 2'b00;
  localparam logic [1:0] STATE_TRAINING = 2'b01;
  localparam logic [1:0] STATE_DATA = 2'b10;

  // frame
  localparam int BLOCK_SLOTS = 32;
  localparam int PAYLOAD_SLOTS = 28;
  localparam int TYPE_SLOT = 28;
  localparam int PARITY_SLOTS = 3;
  localparam int MARKER_BEFORE_PAYLOAD = 14;
  localparam int INTERVAL_BLOCKS = 8;
  localparam int INTERVAL_SLOTS = 257;
  localparam int GEAR_CYCLES = 64;
  localparam int GEAR_BEATS = 55;

  // Reed-Solomon code
  localparam logic [8:0] GF_POLY = 9'h11D;
  localparam int RS_PARITY = 12;
  localparam int RS_SYMBOLS_PER_BEAT = 4;

  // slice configuration
  localparam int SKEW_BITS = 5;

  // fixed beats
  localparam logic [47:0] MARKER_PATTERN = 48'h2D87_D21E_4BF0;
  localparam logic [63:0] TRAINING_BEAT = 64'hB54A_4A4A_4A4A_4A4A;
  localparam logic [22:0] SCRAMBLER_SEED = 23'h7F_FFFF;

  // ring flits
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ_RESP = 2'b10;
  localparam logic [1:0] OP_WRITE_RESP = 2'b11;
  localparam int RING_NODES = 10;

  // register addresses
  localparam logic [7:0] ADDR_PORT_LANE_CFG = 8'h00;
  localparam logic [7:0] ADDR_SLICE_SKEW = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [7:0] ADDR_PORT_SWITCH = 8'h04;

  // reset sequence, clk_tx cycles
  localparam int RESET_DIV_RUN_CYCLES = 16;
  localparam int RESET_RELEASE_CYCLES = 16;
  localparam int ENABLE_DELAY_CYCLES = 16;

endpackage
