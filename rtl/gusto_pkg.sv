// ============================================================================
// gusto_pkg.sv
// Shared constants of the scanner slice
// ============================================================================

package gusto_pkg;

  // event types
  localparam logic [3:0] EV_MATCH     = 4'h1;
  localparam logic [3:0] EV_SLOW_PATH = 4'h2;
  localparam logic [3:0] EV_BODY_END  = 4'h3;

  // slow-path reasons
  localparam logic [3:0] SLOW_FAR_DISTANCE = 4'd1;
  localparam logic [3:0] SLOW_BAD_DISTANCE = 4'd2;
  localparam logic [3:0] SLOW_FORMAT       = 4'd3;
  localparam logic [3:0] SLOW_TRUNCATED    = 4'd4;
  localparam logic [3:0] SLOW_TRAILING     = 4'd5;
  localparam logic [3:0] SLOW_RESTART      = 4'd6;
  localparam logic [3:0] SLOW_NO_ENGINE    = 4'd7;

  // engine commands, inflate to scan
  localparam logic [1:0] CMD_LITERAL = 2'd0;
  localparam logic [1:0] CMD_COPY    = 2'd1;
  localparam logic [1:0] CMD_END     = 2'd2;
  localparam logic [1:0] CMD_SLOW    = 2'd3;

  // automaton row fields
  localparam int NUM_CLASSES   = 28;
  localparam int ROW_DEPTH_LSB = 224;
  localparam int ROW_FLAG_BIT  = 230;
  localparam int ROW_ID_LSB    = 231;

  // history word fields
  localparam int LANE_BITS       = 15;
  localparam int SUMMARY_LSB     = 240;
  localparam int SUMMARY_ANY_FLAG = 240;

  // window
  localparam int WINDOW_BYTES = 8192;

  // register map
  localparam logic [31:0] ID_VALUE      = 32'h4744_5001;
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_FSTATUS  = 16'h0004;
  localparam logic [15:0] ADDR_ENABLE   = 16'h0100;
  localparam logic [15:0] ADDR_STATUS   = 16'h0104;
  localparam logic [15:0] ADDR_CREDITS  = 16'h0108;
  localparam logic [15:0] ADDR_DROPPED  = 16'h010C;
  localparam logic [15:0] ADDR_NOENGINE = 16'h0110;
  localparam logic [15:0] ADDR_EVENTS   = 16'h0114;

endpackage
