// ------------------------------------------------------------------
// cfr_pkg.sv : sizes, opcodes and register addresses
// ------------------------------------------------------------------

package cfr_pkg;

  // Sizing
  localparam int ENGINES      = 3;
  localparam int LATENCY      = 53;
  localparam int RESET_DEPTH  = 4;

  // Sample and gain formats
  localparam int SAMPLE_BITS  = 16;
  localparam int POWER_BITS   = 32;
  localparam int GAIN_BITS    = 16;
  localparam int TAP_BITS     = 14;
  localparam int WORD_BITS    = 28;
  localparam int METER_BITS   = 48;
  localparam int BIN_BITS     = 64;
  localparam logic [15:0] GAIN_ONE = 16'd32768;

  // Packet opcodes
  localparam logic [3:0] OP_WRITE_REG    = 4'h1;
  localparam logic [3:0] OP_WRITE_WINDOW = 4'h2;
  localparam logic [3:0] OP_READ_REG     = 4'h3;
  localparam logic [3:0] OP_READ_HIST    = 4'h4;
  localparam logic [3:0] OP_CLEAR_HIST   = 4'h5;

  // Branch register offsets, branch b at 0x10 * b
  localparam logic [3:0] REG_CONTROL         = 4'h0;
  localparam logic [3:0] REG_AMPLITUDE       = 4'h1;
  localparam logic [3:0] REG_RATIO           = 4'h2;
  localparam logic [3:0] REG_FLOOR           = 4'h3;
  localparam logic [3:0] REG_THRESHOLD_POWER = 4'h4;
  localparam logic [3:0] REG_THRESHOLD_AMP   = 4'h5;
  localparam logic [3:0] REG_POWER_PRE       = 4'h6;
  localparam logic [3:0] REG_POWER_POST      = 4'h7;
  localparam logic [3:0] REG_PEAKS           = 4'h8;
  localparam logic [3:0] REG_PEAKS_MISSED    = 4'h9;
  localparam logic [3:0] REG_SAMPLES_CLIPPED = 4'hA;

  // Shared registers
  localparam logic [7:0] REG_IDENT          = 8'h20;
  localparam logic [7:0] REG_PACKET_ERRORS  = 8'h21;
  localparam logic [7:0] REG_WINDOW_REJECTS = 8'h22;
  localparam logic [7:0] REG_READS_DROPPED  = 8'h23;

  // Reset values
  localparam logic [15:0] AMPLITUDE_RESET = 16'hFFFF;
  localparam logic [31:0] POWER_RESET     = 32'hFFFE_0001;
  localparam logic [15:0] RATIO_RESET     = 16'h1000;
  localparam logic [31:0] FLOOR_RESET     = 32'h0010_0000;

endpackage
