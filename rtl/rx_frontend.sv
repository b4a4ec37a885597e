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
  logic        word_lost;
  logic [1:0]  overflow_step;
  logic        overflow_pending;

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

  // pulse for words lost to a full FIFO
  // Each pulse is two rx_clk cycles high and at least two low, so that the
  // sys_clk synchronizer samples every level. A word lost during a pulse or
  // its gap raises the next pulse, so every loss after a status clear is seen.
  assign word_lost = valid_q & fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_overflow <= 1'b0;
      overflow_step <= 2'd0;
      overflow_pending <= 1'b0;
    end else if (overflow_step == 2'd0) begin
      if (word_lost || overflow_pending) begin
        rx_overflow <= 1'b1;
        overflow_step <= 2'd1;
        overflow_pending <= 1'b0;
      end
    end else begin
      overflow_step <= overflow_step + 2'd1;
      if (overflow_step == 2'd2) begin
        rx_overflow <= 1'b0;
      end
      if (word_lost) begin
        overflow_pending <= 1'b1;
      end
    end
  end

endmodule
