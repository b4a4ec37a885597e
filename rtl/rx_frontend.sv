// Link receiver

module rx_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  input  logic        fifo_full,
  output logic        fifo_wr_en,
  output logic [16:0] fifo_wr_data,
  output logic        rx_overflow
);

  logic        valid_q;
  logic [15:0] data_q;
  logic        valid_prev;
  logic        sop;

  // pad input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= 16'h0000;
      valid_prev <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      data_q <= rx_data;
      valid_prev <= valid_q;
    end
  end

  // mark the first word after a gap
  assign sop = valid_q & ~valid_prev;

  assign fifo_wr_en = valid_q & ~fifo_full;
  assign fifo_wr_data = {sop, data_q};

  // record a word lost to a full FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_overflow <= 1'b0;
    end else if (valid_q && fifo_full) begin
      rx_overflow <= 1'b1;
    end
  end

endmodule
