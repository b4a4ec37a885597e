// Phase cap

module phase_cap
  import chinook_pkg::*;
#(
  parameter int OUTPUT_SKEW = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [159:0]       limit,
  input  logic [LANES-1:0]   in_live,
  input  logic [2*LANES-1:0] in_fire,
  input  logic [4*LANES-1:0] in_resid,
  output logic [LANES-1:0]   out_live,
  output logic [2*LANES-1:0] out_fire,
  output logic [4*LANES-1:0] out_resid,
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

  // find the positions that the window visits
  logic [LANES-1:0][3:0] lane_position;
  logic [15:0]           visit;
  logic [15:0]           wants;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_position[l] = 4'(window_position + l);
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      visit[j] = 1'b0;
      wants[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (in_live[l] && lane_position[l] == 4'(j)) begin
          visit[j] = 1'b1;
          wants[j] = |in_fire[2*l +: 2];
        end
      end
    end
  end

  // Credit is the number of drops that a position may still fire in this
  // line. Open is registered from it, because a position comes back two
  // windows later at the earliest. Each position's credit has a gate of its
  // own, since the positions are visited on different edges.
  logic [15:0][9:0] credit;
  logic [15:0]      open;

  for (genvar j = 0; j < 16; j++) begin : g_credit
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (restart | visit[j]),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        credit[j] <= '0;
      end else if (restart) begin
        credit[j] <= limit[10*j +: 10];
      end else if (wants[j] && open[j]) begin
        credit[j] <= credit[j] - 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        open[j] <= credit[j] != 10'd0;
      end
    end
  end

  // keep or remove each drop
  logic [2*LANES-1:0] capped_fire;
  logic [4*LANES-1:0] capped_resid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0] raised;
      raised = in_resid[4*l +: 4] + {in_fire[2*l +: 2], 2'b00};
      if (open[lane_position[l]]) begin
        capped_fire[2*l +: 2] = in_fire[2*l +: 2];
        capped_resid[4*l +: 4] = in_resid[4*l +: 4];
      end else begin
        capped_fire[2*l +: 2] = 2'd0;
        capped_resid[4*l +: 4] = raised[4] ? 4'd15 : raised[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_live <= '0;
      out_fire <= '0;
      out_resid <= '0;
    end else begin
      out_live <= in_live;
      out_fire <= capped_fire;
      out_resid <= capped_resid;
    end
  end

endmodule
