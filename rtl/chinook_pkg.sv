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
  localparam int FIRE_BASE = 768;
  localparam int FIRE_WORDS = 256;
  localparam int OFFSET_SUM_MAX = 4;

  // The serializer reads the fire buffer at 6 nozzles a cycle while the lanes
  // overwrite it. More lanes would overtake it within the line, so they start
  // later by the difference of the two line times.
  localparam int OUTPUT_RATE = 6;
  localparam int START_DELAY = (LANES > OUTPUT_RATE) ? NOZZLES / OUTPUT_RATE - NOZZLES / LANES : 0;

  // output frame
  localparam int HEADER_BEATS = 3;
  localparam int DATA_BEATS = 683;
  localparam int FRAME_BEATS = 686;

  // phase strobes, in sys_clk cycles
  localparam int STROBE_PITCH = 88;
  localparam int STROBE_WIDTH = 64;

endpackage
