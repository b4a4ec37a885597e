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
  input  logic en_align_req,
  input  logic en_config_req,
  input  logic en_payload_req,
  input  logic tx_run,
  output logic clk_free,
  output logic clk_rx,
  output logic clk_lane,
  output logic clk_map,
  output logic clk_resid,
  output logic clk_fire,
  output logic clk_align,
  output logic clk_config,
  output logic clk_mbist,
  output logic clk_payload,
  output logic rst_sys_n,
  output logic rst_rx_n,
  output logic scan_shift,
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
  logic en_align_q;
  logic en_config_q;
  logic en_mbist_q;
  logic en_payload_q;
  logic tx_q;

  assign shift_enable = test_mode & scan_en;
  assign scan_shift = shift_enable;

  // select the receiver clock
  clock_mux u_rx_clk_mux (
    .clk0   (rx_clk),
    .clk1   (sys_clk),
    .select (test_mode),
    .clk    (clk_rx)
  );

  // Pass the root through a gate that is always enabled, so that the
  // registers that run between sheets sit one gate below the root like all
  // the others and the tree can balance every branch alike.
  clock_gate u_free_gate (
    .clk         (sys_clk),
    .enable      (1'b1),
    .test_enable (shift_enable),
    .gclk        (clk_free)
  );

  // release the system domain first
  sync_2ff u_sys_reset_sync (
    .clk   (clk_free),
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

  // register the gate enables beside the gates
  // A request raised in one cycle opens its gate for the edge that ends the
  // next cycle. The MBIST controller's gate follows mbist_mode alone, so it
  // misses the first edge after mbist_mode rises and mbist_ctrl allows for it.
  always_ff @(posedge clk_free or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      en_lane_q <= 1'b0;
      en_map_q <= 1'b0;
      en_resid_q <= 1'b0;
      en_fire_q <= 1'b0;
      en_align_q <= 1'b0;
      en_config_q <= 1'b0;
      en_mbist_q <= 1'b0;
      en_payload_q <= 1'b0;
    end else begin
      en_lane_q <= en_lane_req | mbist_mode;
      en_map_q <= en_map_req | mbist_mode;
      en_resid_q <= en_resid_req | mbist_mode;
      en_fire_q <= en_fire_req | mbist_mode;
      en_align_q <= en_align_req | mbist_mode;
      en_config_q <= en_config_req | mbist_mode;
      en_mbist_q <= mbist_mode;
      en_payload_q <= en_payload_req | mbist_mode;
    end
  end

  // gate the regions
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

  clock_gate u_align_gate (
    .clk         (sys_clk),
    .enable      (en_align_q),
    .test_enable (shift_enable),
    .gclk        (clk_align)
  );

  clock_gate u_config_gate (
    .clk         (sys_clk),
    .enable      (en_config_q),
    .test_enable (shift_enable),
    .gclk        (clk_config)
  );

  clock_gate u_mbist_gate (
    .clk         (sys_clk),
    .enable      (en_mbist_q),
    .test_enable (shift_enable),
    .gclk        (clk_mbist)
  );

  clock_gate u_payload_gate (
    .clk         (sys_clk),
    .enable      (en_payload_q),
    .test_enable (shift_enable),
    .gclk        (clk_payload)
  );

  // divide by two while a frame runs
  always_ff @(posedge clk_free or negedge rst_sys_n) begin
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
