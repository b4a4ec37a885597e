// SRAM wrapper, 512 x 64

module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  // held low where a unit bench leaves it open
  input  logic        scan_shift = 1'b0
);

  logic [63:0] macro_dout;

  // A_DLY is tied high as the datasheet requires
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  logic read_q;

  // note a read, from either port
  always_ff @(posedge clk) begin
    read_q <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  // Register the read data beside the pins, only after a read. The macro's
  // clock-to-output leaves about 2 ns of the period, so the flops load
  // through a clock gate and no mux stands between them and the macro.
  // Each gate takes 16 flops, because the 64 lie along 763 um of pin edge.
  for (genvar c = 0; c < 4; c++) begin : g_dout
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      dout[16*c +: 16] <= macro_dout[16*c +: 16];
    end
  end

endmodule
