// Shared constants

package brubru_pkg;

  // Buffer depth and scan
  localparam int FIFO_DEPTH        = 24;
  localparam int LANE_SCAN_CHAINS  = 14;
  localparam int TOP_SCAN_CHAINS   = 16;
  localparam int SCAN_CHAINS       = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Entry tags
  localparam logic [1:0] TAG_DATA    = 2'b01;
  localparam logic [1:0] TAG_CONTROL = 2'b10;
  localparam logic [1:0] TAG_MARKER  = 2'b00;
  localparam logic [1:0] TAG_NONE    = 2'b11;

  // Ordered set bytes, before scrambling
  localparam logic [7:0] OS_SYNC     = 8'hE1;
  localparam logic [7:0] OS_SLOS1    = 8'h4B;
  localparam logic [7:0] OS_SLOS2    = 8'h2D;
  localparam logic [7:0] OS_TS1      = 8'h1E;
  localparam logic [7:0] OS_TS2      = 8'h3C;
  localparam logic [7:0] OS_SKIP     = 8'h99;
  localparam logic [7:0] OS_SKIP_END = 8'h78;

  // Elastic buffer marker written after each SKIP ordered set
  localparam logic [63:0] MARKER_DATA = 64'hA55A_5AA5_C33C_3CC3;

  // Transmit FIFO fill targets and start level, in entries
`ifdef BRUBRU_FILL_TARGET_GEN3
  localparam int FIFO_FILL_TARGET_GEN3 = `BRUBRU_FILL_TARGET_GEN3;
`else
  localparam int FIFO_FILL_TARGET_GEN3 = 6;
`endif
  localparam int FIFO_FILL_TARGET_GEN2 = 3;

  // Common start of a port's transmit lanes: block count width and the start count's lead
  localparam int BLOCK_COUNT_BITS  = 5;
  localparam int START_LEAD_BLOCKS = 31;

  // FEC block framing
  localparam int BLOCK_ENTRIES      = 24;
  localparam int SKIP_INTERVAL      = 16;
  localparam int SKIP_BLOCKS_SENT   = 2;

  // Scrambler
  localparam logic [22:0] LFSR_START = 23'h7FFFFF;

  // Lane state codes, Gray-coded around one cycle
  localparam logic [2:0] LANE_IDLE     = 3'b000;
  localparam logic [2:0] LANE_SLOS1    = 3'b001;
  localparam logic [2:0] LANE_SLOS2    = 3'b011;
  localparam logic [2:0] LANE_TS1      = 3'b010;
  localparam logic [2:0] LANE_TS2      = 3'b110;
  localparam logic [2:0] LANE_DATA     = 3'b111;
  localparam logic [2:0] LANE_QUIET_A  = 3'b101;
  localparam logic [2:0] LANE_QUIET_B  = 3'b100;

endpackage
