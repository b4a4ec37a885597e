// Clock and reset roots

module clock_reset (
  input  logic sys_clk,
  input  logic rx_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic en_lane_req,
  input  logic en_map_req,
  input  logic en_resid_req,
  input  logic en_fire_req,
  input  logic tx_run,
  output logic clk_sys,
  output logic clk_rx,
  output logic clk_lane,
  output logic clk_map,
  output logic clk_resid,
  output logic clk_fire,
  output logic rst_sys_n,
  output logic rst_rx_n,
  output logic tx_clk,
  output logic tx_rise
);

  logic sys_reset_sync;
  logic rx_reset_sync;
  logic shift_enable;
  logic en_lane_q;
  logic en_map_q;
  logic en_resid_q;
  logic en_fire_q;
  logic tx_q;

  assign clk_sys = sys_clk;

  // select the receiver clock
  clock_mux u_rx_clk_mux (
    .clk0   (rx_clk),
    .clk1   (sys_clk),
    .select (test_mode),
    .clk    (clk_rx)
  );

  // release the system domain first
  sync_2ff u_sys_reset_sync (
    .clk   (clk_sys),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (sys_reset_sync)
  );

  // The receiver's synchronizer takes the released system reset as its data,
  // so the receiver can never leave reset before the logic behind the FIFO.
  sync_2ff u_rx_reset_sync (
    .clk   (clk_rx),
    .rst_n (rst_n),
    .d     (sys_reset_sync),
    .q     (rx_reset_sync)
  );

  // bypass the synchronizers in test mode
  assign rst_sys_n = test_mode ? rst_n : sys_reset_sync;
  assign rst_rx_n = test_mode ? rst_n : rx_reset_sync;

  // register gate enables on the ungated root
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      en_lane_q <= 1'b0;
      en_map_q <= 1'b0;
      en_resid_q <= 1'b0;
      en_fire_q <= 1'b0;
    end else begin
      en_lane_q <= en_lane_req | mbist_mode;
      en_map_q <= en_map_req | mbist_mode;
      en_resid_q <= en_resid_req | mbist_mode;
      en_fire_q <= en_fire_req | mbist_mode;
    end
  end

  // gate the four roots
  assign shift_enable = test_mode & scan_en;

  clock_gate u_lane_gate (
    .clk         (sys_clk),
    .enable      (en_lane_q),
    .test_enable (shift_enable),
    .gclk        (clk_lane)
  );

  clock_gate u_map_gate (
    .clk         (sys_clk),
    .enable      (en_map_q),
    .test_enable (shift_enable),
    .gclk        (clk_map)
  );

  clock_gate u_resid_gate (
    .clk         (sys_clk),
    .enable      (en_resid_q),
    .test_enable (shift_enable),
    .gclk        (clk_resid)
  );

  clock_gate u_fire_gate (
    .clk         (sys_clk),
    .enable      (en_fire_q),
    .test_enable (shift_enable),
    .gclk        (clk_fire)
  );

  // divide by two while a frame runs
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      tx_q <= 1'b0;
    end else if (tx_run) begin
      tx_q <= ~tx_q;
    end else begin
      tx_q <= 1'b0;
    end
  end

  assign tx_rise = tx_run & ~tx_q;

  // Drive tx_clk through a kit buffer so that the generated clock can be
  // defined on a cell output that follows the divider flop.
  sg13g2_buf_8 u_tx_clk_buf (
    .A (tx_q),
    .X (tx_clk)
  );

endmodule
