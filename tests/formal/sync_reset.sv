// Synchronizer first stage without reset

module sync_reset (
  input logic clk,
  input logic rst_n,
  input logic d
);

  logic q;
  logic stage1_free;
  logic q_free;
  logic reset_seen;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  // same stages with the first one never reset
  always_ff @(posedge clk) begin
    stage1_free <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_free <= 1'b0;
    end else begin
      q_free <= stage1_free;
    end
  end

  // note an edge taken in reset
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The write pointer clears with rst_n and the receiver leaves reset after
  // the read side, so the input is 0 while this reset is low.
  always_comb begin
    if (!rst_n) begin
      assume (!d);
    end
  end

  // start in reset and take at least one edge there
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (q == q_free);
    end
  end

endmodule
