// Chinook-NCS padded top

module chinook (
  input  wire        rx_clk,
  input  wire        rx_valid,
  input  wire [15:0] rx_data,
  output wire [23:0] fire_data,
  output wire [7:0]  phase_strobe,
  output wire        tx_clk,
  input  wire        sys_clk,
  input  wire        rst_n,
  input  wire        fault_n,
  input  wire        enc_a,
  input  wire        enc_b,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        mbist_en
);

  logic        core_rx_clk;
  logic        core_rx_valid;
  logic [15:0] core_rx_data;
  logic [23:0] core_fire_data;
  logic [7:0]  core_phase_strobe;
  logic        core_tx_clk;
  logic        core_sys_clk;
  logic        core_rst_n;
  logic        core_fault_n;
  logic        core_enc_a;
  logic        core_enc_b;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_mbist_en;

  // connect the west pads
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(core_rx_clk));
  sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(core_rx_valid));
  sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
  sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
  sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
  sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
  sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));
  sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(core_rx_data[8]));
  sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(core_rx_data[9]));
  sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(core_rx_data[10]));
  sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(core_rx_data[11]));
  sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(core_rx_data[12]));
  sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(core_rx_data[13]));
  sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(core_rx_data[14]));
  sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(core_rx_data[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // connect the north pads
  sg13g2_IOPadOut30mA u_pad_fire_data_23 (.pad(fire_data[23]), .c2p(core_fire_data[23]));
  sg13g2_IOPadOut30mA u_pad_fire_data_22 (.pad(fire_data[22]), .c2p(core_fire_data[22]));
  sg13g2_IOPadOut30mA u_pad_fire_data_21 (.pad(fire_data[21]), .c2p(core_fire_data[21]));
  sg13g2_IOPadOut30mA u_pad_fire_data_20 (.pad(fire_data[20]), .c2p(core_fire_data[20]));
  sg13g2_IOPadOut30mA u_pad_fire_data_19 (.pad(fire_data[19]), .c2p(core_fire_data[19]));
  sg13g2_IOPadOut30mA u_pad_fire_data_18 (.pad(fire_data[18]), .c2p(core_fire_data[18]));
  sg13g2_IOPadOut30mA u_pad_fire_data_17 (.pad(fire_data[17]), .c2p(core_fire_data[17]));
  sg13g2_IOPadOut30mA u_pad_fire_data_16 (.pad(fire_data[16]), .c2p(core_fire_data[16]));
  sg13g2_IOPadOut30mA u_pad_fire_data_15 (.pad(fire_data[15]), .c2p(core_fire_data[15]));
  sg13g2_IOPadOut30mA u_pad_fire_data_14 (.pad(fire_data[14]), .c2p(core_fire_data[14]));
  sg13g2_IOPadOut30mA u_pad_fire_data_13 (.pad(fire_data[13]), .c2p(core_fire_data[13]));
  sg13g2_IOPadOut30mA u_pad_fire_data_12 (.pad(fire_data[12]), .c2p(core_fire_data[12]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_7 (.pad(phase_strobe[7]), .c2p(core_phase_strobe[7]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_6 (.pad(phase_strobe[6]), .c2p(core_phase_strobe[6]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_5 (.pad(phase_strobe[5]), .c2p(core_phase_strobe[5]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_4 (.pad(phase_strobe[4]), .c2p(core_phase_strobe[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // connect the east pads
  sg13g2_IOPadOut30mA u_pad_fire_data_11 (.pad(fire_data[11]), .c2p(core_fire_data[11]));
  sg13g2_IOPadOut30mA u_pad_fire_data_10 (.pad(fire_data[10]), .c2p(core_fire_data[10]));
  sg13g2_IOPadOut30mA u_pad_fire_data_9 (.pad(fire_data[9]), .c2p(core_fire_data[9]));
  sg13g2_IOPadOut30mA u_pad_fire_data_8 (.pad(fire_data[8]), .c2p(core_fire_data[8]));
  sg13g2_IOPadOut30mA u_pad_fire_data_7 (.pad(fire_data[7]), .c2p(core_fire_data[7]));
  sg13g2_IOPadOut30mA u_pad_fire_data_6 (.pad(fire_data[6]), .c2p(core_fire_data[6]));
  sg13g2_IOPadOut30mA u_pad_fire_data_5 (.pad(fire_data[5]), .c2p(core_fire_data[5]));
  sg13g2_IOPadOut30mA u_pad_fire_data_4 (.pad(fire_data[4]), .c2p(core_fire_data[4]));
  sg13g2_IOPadOut30mA u_pad_fire_data_3 (.pad(fire_data[3]), .c2p(core_fire_data[3]));
  sg13g2_IOPadOut30mA u_pad_fire_data_2 (.pad(fire_data[2]), .c2p(core_fire_data[2]));
  sg13g2_IOPadOut30mA u_pad_fire_data_1 (.pad(fire_data[1]), .c2p(core_fire_data[1]));
  sg13g2_IOPadOut30mA u_pad_fire_data_0 (.pad(fire_data[0]), .c2p(core_fire_data[0]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_3 (.pad(phase_strobe[3]), .c2p(core_phase_strobe[3]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_2 (.pad(phase_strobe[2]), .c2p(core_phase_strobe[2]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_1 (.pad(phase_strobe[1]), .c2p(core_phase_strobe[1]));
  sg13g2_IOPadOut30mA u_pad_phase_strobe_0 (.pad(phase_strobe[0]), .c2p(core_phase_strobe[0]));
  sg13g2_IOPadOut30mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // connect the south pads
  sg13g2_IOPadIn u_pad_sys_clk (.pad(sys_clk), .p2c(core_sys_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_fault_n (.pad(fault_n), .p2c(core_fault_n));
  sg13g2_IOPadIn u_pad_enc_a (.pad(enc_a), .p2c(core_enc_a));
  sg13g2_IOPadIn u_pad_enc_b (.pad(enc_b), .p2c(core_enc_b));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_mbist_en (.pad(mbist_en), .p2c(core_mbist_en));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  chinook_core u_core (
    .sys_clk      (core_sys_clk),
    .rx_clk       (core_rx_clk),
    .rst_n        (core_rst_n),
    .fault_n      (core_fault_n),
    .enc_a        (core_enc_a),
    .enc_b        (core_enc_b),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .mbist_en     (core_mbist_en),
    .rx_valid     (core_rx_valid),
    .rx_data      (core_rx_data),
    .fire_data    (core_fire_data),
    .phase_strobe (core_phase_strobe),
    .tx_clk       (core_tx_clk)
  );

endmodule
