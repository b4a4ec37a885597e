// Memory BIST collar

module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_men,
  input  logic        cmd_wen,
  input  logic        cmd_ren,
  input  logic [8:0]  cmd_addr,
  input  logic        cmd_data,
  input  logic        cmd_check,
  input  logic        cmd_expect,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  input  logic [63:0] dout,
  output logic        fail
);

  logic       data_q;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic       mismatch;

  // register the command beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      data_q <= 1'b0;
    end else begin
      bist_men <= cmd_men;
      bist_wen <= cmd_wen;
      bist_ren <= cmd_ren;
      bist_addr <= cmd_addr;
      data_q <= cmd_data;
    end
  end

  assign bist_din = {64{data_q}};

  // Delay the check by three edges: the macro reads on the edge after the
  // command flop and the wrapper registers the word one edge later, so the
  // word sits on dout while check_pipe[2] holds its flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= 3'd0;
      expect_pipe <= 3'd0;
    end else begin
      check_pipe <= {check_pipe[1:0], cmd_check};
      expect_pipe <= {expect_pipe[1:0], cmd_expect};
    end
  end

  // compare and hold
  assign mismatch = |(dout ^ {64{expect_pipe[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (check_pipe[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
