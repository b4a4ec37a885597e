// Phase cap decider

module cap_decide #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [159:0]       limit,
  input  logic [175:0]       difference,
  input  logic [159:0]       start,
  input  logic [3:0]         in_base,
  input  logic [WIDTH-1:0]   in_valid,
  input  logic [2*WIDTH-1:0] in_drop,
  output logic [WIDTH-1:0]   remove,
  input  logic               scan_shift
);

  // mark the slots that hold a drop
  logic [15:0] occupied;

  always_comb begin
    occupied = '0;
    for (int i = 0; i < WIDTH; i++) begin
      occupied[i] = in_valid[i] & (in_drop[2*i +: 2] != 2'd0);
    end
  end

  // Slot i holds position in_base + i, so the slots reach the positions by
  // a rotation, four stages of one bit each.
  logic [4:0][15:0] to_position;

  assign to_position[0] = occupied;

  for (genvar b = 0; b < 4; b++) begin : g_to_position
    localparam int SHIFT = 1 << b;

    assign to_position[b + 1] = in_base[b] ? {to_position[b][15-SHIFT:0], to_position[b][15:16-SHIFT]} : to_position[b];
  end

  // Step the balances a cycle after their drops. A position comes back two
  // cycles later at the earliest (16 positions, at most 8 slots a cycle, or a
  // beat every second cycle), so the balance is current again by then, and the
  // gate enables start at a register.
  logic [15:0] visited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visited <= '0;
    end else if (restart) begin
      visited <= '0;
    end else begin
      visited <= to_position[4];
    end
  end

  // Position j keeps limit[j] of its drops when it is over. The rule's
  // accumulator acc is held as balance = acc + limit - total, so the next
  // drop is kept while balance is not negative, and each drop adds limit,
  // less total when it is kept. difference is limit - total, negative when
  // the position is over, and start is the first balance.
  logic [15:0] cut;

  for (genvar j = 0; j < 16; j++) begin : g_balance
    logic [9:0] gain;
    logic [9:0] step;
    logic       over;
    logic [9:0] balance;
    logic       gclk;

    assign gain = limit[10*j +: 10];
    assign step = difference[11*j +: 10];
    assign over = difference[11*j + 10];

    // step the balance, one gate a position
    group_gate u_gate (
      .clk         (clk),
      .enable      (restart | (visited[j] & over)),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        balance <= '0;
      end else if (restart) begin
        balance <= start[10*j +: 10];
      end else begin
        balance <= balance + (balance[9] ? gain : step);
      end
    end

    assign cut[j] = over & balance[9];
  end

  // bring the cuts back to the slots
  logic [4:0][15:0] to_slot;

  assign to_slot[0] = cut;

  for (genvar b = 0; b < 4; b++) begin : g_to_slot
    localparam int SHIFT = 1 << b;

    assign to_slot[b + 1] = in_base[b] ? {to_slot[b][SHIFT-1:0], to_slot[b][15:SHIFT]} : to_slot[b];
  end

  // remove a drop where its position is over and the balance is negative
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      remove[i] = occupied[i] & to_slot[4][i];
    end
  end

`ifndef SYNTHESIS
  // Stop the run if a position is hit again before its balance has stepped.
  always_ff @(posedge clk) begin
    if (rst_n & ~restart) begin
      position_spacing: assert ((to_position[4] & visited) == 16'd0);
    end
  end
`endif

endmodule
