// Quadrature encoder and line-tick divider

module encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic [15:0] line_div,
  output logic        tick,
  output logic        enc_error
);

  logic              a_sync;
  logic              b_sync;
  logic              a_prev;
  logic              b_prev;
  logic [2:0]        armed;
  logic              step_forward;
  logic              step_backward;
  logic              step_double;
  logic [15:0]       div_less_one;
  logic [16:0]       position;
  logic              at_div;
  logic              at_floor;

  // pin synchronizers
  sync_2ff u_sync_a (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enc_a),
    .q     (a_sync)
  );

  sync_2ff u_sync_b (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enc_b),
    .q     (b_sync)
  );

  // Hold off decoding for three cycles after reset. The synchronizers start at
  // 0, and their first real sample would otherwise look like a step or an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 3'b000;
    end else begin
      armed <= {armed[1:0], 1'b1};
    end
  end

  // decode one sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_prev <= 1'b0;
      b_prev <= 1'b0;
      step_forward <= 1'b0;
      step_backward <= 1'b0;
      step_double <= 1'b0;
    end else begin
      a_prev <= a_sync;
      b_prev <= b_sync;
      step_forward <= armed[2] & ((a_sync ^ a_prev) ^ (b_sync ^ b_prev)) & (a_sync ^ b_prev);
      step_backward <= armed[2] & ((a_sync ^ a_prev) ^ (b_sync ^ b_prev)) & ~(a_sync ^ b_prev);
      step_double <= armed[2] & (a_sync ^ a_prev) & (b_sync ^ b_prev);
    end
  end

  // treat a divider of 0 as 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_less_one <= 16'h0000;
    end else if (line_div == 16'h0000) begin
      div_less_one <= 16'h0000;
    end else begin
      div_less_one <= line_div - 16'h0001;
    end
  end

  // The position is two's complement, so bit 16 set means behind the start.
  assign at_div = ~position[16] & (position[15:0] >= div_less_one);
  assign at_floor = position == 17'h10000;

  // position count and tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 17'h00000;
      tick <= 1'b0;
      enc_error <= 1'b0;
    end else begin
      tick <= step_forward & at_div;
      enc_error <= step_double;
      if (step_forward) begin
        if (at_div) begin
          position <= 17'h00000;
        end else begin
          position <= position + 17'h00001;
        end
      end else if (step_backward && !at_floor) begin
        position <= position - 17'h00001;
      end
    end
  end

endmodule
