// Register group clock gate

module group_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic gated;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated)
  );

  // The kit has the gate in one size only, too weak to drive a level of leaf
  // buffers, so every gate is followed by its own driver.
  sg13g2_buf_8 u_drive (
    .A (gated),
    .X (gclk)
  );

endmodule
