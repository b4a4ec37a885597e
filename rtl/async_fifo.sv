// Receive FIFO, 16 x 17

module async_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [16:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [16:0] rd_data,
  output logic        rd_empty,
  // held low where a unit bench leaves it open
  input  logic        scan_shift = 1'b0
);

  localparam int DEPTH = 16;
  localparam int ADDR_BITS = 4;

  // The storage is packed, because yosys cannot map an array whose entries
  // each load on their own gated clock.
  logic [DEPTH-1:0][16:0] storage;

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic               wr_push;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic               rd_pop;

  // write side
  assign wr_push = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
    end
  end

  // gate each entry on its own write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk;

    group_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push & (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(e))),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      storage[e] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
    sync_2ff u_rd_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );

    sync_2ff u_wr_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // read side
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, rd_pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= rd_gray_next == wr_gray_sync;
    end
  end

  // The read word comes straight from the storage flops. A word is written at
  // least two rd_clk edges before its pointer arrives, so it is stable here.
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

endmodule
