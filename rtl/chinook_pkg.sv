// Chinook-NCS package

package chinook_pkg;

  // lane count, set from the trial synthesis
  localparam int LANES = 6;

  // line geometry
  localparam int NOZZLES = 8192;
  localparam int ROW_NOZZLES = 2048;
  localparam int ROWS = 4;
  localparam int ROW_WORDS = 64;
  localparam int LINE_WORDS = 256;
  localparam int PHASES = 16;

  // align buffer layout
  localparam int FIRE_BASE = 896;
  localparam int FIRE_WORDS = 128;
  localparam int OFFSET_SUM_MAX = 6;

  // output frame
  localparam int HEADER_BEATS = 3;
  localparam int DATA_BEATS = 683;
  localparam int FRAME_BEATS = 686;

  // phase strobes, in sys_clk cycles
  localparam int STROBE_PITCH = 88;
  localparam int STROBE_WIDTH = 64;

endpackage
