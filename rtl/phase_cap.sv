// Phase cap totals

module phase_cap
  import chinook_pkg::*;
#(
  parameter int OUTPUT_SKEW = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               send,
  input  logic [2:0]         send_tick,
  input  logic [159:0]       limit,
  input  logic [LANES-1:0]   in_live,
  input  logic [2*LANES-1:0] in_fire,
  input  logic [4*LANES-1:0] in_resid,
  output logic [LANES-1:0]   out_live,
  output logic [2*LANES-1:0] out_fire,
  output logic [4*LANES-1:0] out_resid,
  output logic [159:0]       previous_limit,
  output logic [175:0]       previous_difference,
  output logic [159:0]       previous_start,
  input  logic               scan_shift
);

  // Window positions advance in steps of the largest power of two that
  // divides LANES, so that constant position bits are visible to synthesis.
  localparam int GRAIN = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int WINDOW_UNITS = LANES / GRAIN;
  localparam int FIRST_POSITION = (16 - OUTPUT_SKEW % 16) % 16;

  // track the position of the window's first lane
  logic [3:0] window_units;
  logic [3:0] window_position;

  assign window_position = 4'(window_units * GRAIN + FIRST_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_units <= '0;
    end else if (restart) begin
      window_units <= '0;
    end else if (|in_live) begin
      window_units <= window_units + 4'(WINDOW_UNITS);
    end
  end

  // find the positions that fire in this window
  logic [LANES-1:0][3:0] lane_position;
  logic [15:0]           visit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_position[l] = 4'(window_position + l);
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      visit[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (in_live[l] && lane_position[l] == 4'(j) && in_fire[2*l +: 2] != 2'd0) begin
          visit[j] = 1'b1;
        end
      end
    end
  end

  // Count the line's drops at each position. Each count has a gate of its
  // own, since the positions fire on different edges.
  logic [15:0][9:0] count;

  for (genvar j = 0; j < 16; j++) begin : g_count
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (restart | visit[j]),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        count[j] <= '0;
      end else if (restart) begin
        count[j] <= '0;
      end else begin
        count[j] <= count[j] + 10'd1;
      end
    end
  end

  // Work out each position's start for the two deciders. difference is
  // limit - total, negative where the position is over its limit. The
  // accumulator starts at (total * R) >> 3, with R = 4, 2 and 1 added as bits
  // 0, 1 and 2 of the line's tick number are set (R = 0, 4, 2, 6, 1, 5, 3, 7
  // for tick numbers 0 to 7 mod 8). The sum is taken before the shift, the
  // start stays below total, and the removed nozzles move from line to line.
  // The first balance is start + limit - total.
  logic [15:0][10:0] difference;
  logic [15:0][9:0]  start;
  logic [2:0]        start_ratio;

  assign start_ratio = {send_tick[0], send_tick[1], send_tick[2]};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [12:0] product;
      logic [9:0]  offset;
      product = 13'(count[j]) * 13'(start_ratio);
      offset = product[12:3];
      difference[j] = {1'b0, limit[10*j +: 10]} - {1'b0, count[j]};
      start[j] = difference[j][9:0] + offset;
    end
  end

  // Hold the previous line's values for the two deciders. They are taken
  // when that line's frame starts, before the next line's start loads new
  // limits and clears the counts.
  logic [495:0] held_next;
  logic [495:0] held;

  assign held_next = {start, difference, limit};

  for (genvar c = 0; c < 16; c++) begin : g_held
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        held[31*c +: 31] <= '0;
      end else begin
        held[31*c +: 31] <= held_next[31*c +: 31];
      end
    end
  end

  assign previous_limit = held[159:0];
  assign previous_difference = held[335:160];
  assign previous_start = held[495:336];

  // pass the resolved drops on unchanged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_live <= '0;
      out_fire <= '0;
      out_resid <= '0;
    end else begin
      out_live <= in_live;
      out_fire <= in_fire;
      out_resid <= in_resid;
    end
  end

endmodule
