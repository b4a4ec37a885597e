// Chinook-NCS core

module chinook_core (
  input  logic        sys_clk,
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        fault_n,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  output logic [23:0] fire_data,
  output logic [7:0]  phase_strobe,
  output logic        tx_clk
);

  // clocks and resets
  logic clk_free;
  logic clk_rx;
  logic clk_lane;
  logic clk_map;
  logic clk_resid;
  logic clk_fire;
  logic clk_align;
  logic clk_config;
  logic clk_mbist;
  logic clk_payload;
  logic rst_sys_n;
  logic rst_rx_n;
  logic scan_shift;
  logic tx_run;
  logic tx_rise;
  logic en_lane_req;
  logic en_map_req;
  logic en_resid_req;
  logic en_fire_req;
  logic en_align_req;
  logic en_config_req;
  logic en_payload_req;

  // receiver and FIFO
  logic        fifo_wr_en;
  logic [16:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_rd_en;
  logic [16:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic        rx_overflow;

  // parser outputs
  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [15:0] reg_data;
  logic        shadow_load;
  logic        mw_valid;
  logic [10:0] mw_index;
  logic [63:0] mw_data;
  logic        map_open;
  logic        sheet_start;
  logic        line_begin;
  logic [15:0] line_num;
  logic        line_last;
  logic        lw_valid;
  logic [1:0]  lw_row;
  logic [5:0]  lw_word;
  logic [63:0] lw_data;
  logic        lw_ready;
  logic        line_end;
  logic        line_crc_ok;
  logic        hdr_error;
  logic        line_crc_error;
  logic        map_crc_error;
  logic        refused;
  logic        line_order;
  logic        map_error;
  logic        header_open;
  logic        line_open;
  logic        payload_req;

  // configuration
  logic [15:0]  line_div;
  logic [1:0]   mode;
  logic [7:0]   gain;
  logic [15:0]  offsets;
  logic [63:0]  stagger;
  logic [159:0] slot_limit;
  logic [12:0]  status;
  logic         fill_busy;

  // sheet and line sequence
  logic        sheet_active;
  logic [15:0] lines_done;
  logic        tick;
  logic        tick_taken;
  logic        enc_error;
  logic        overrun;
  logic        eng_start;
  logic        eng_first;
  logic [3:0]  eng_row_blank;
  logic        eng_done;
  logic        eng_busy;
  logic        ar_valid;
  logic [63:0] ar_data;
  logic [63:0] ar_ring;
  logic        ar_ready;
  logic        fw_valid;
  logic [63:0] fw_data;
  logic [10:0] line_cycles;
  logic        map_write_mode;
  logic        align_busy;

  // frame handoff
  logic        frame_start;
  logic [7:0]  frame_tick;
  logic        frame_first;
  logic        frame_last;
  logic        frame_blank;
  logic [63:0] frame_stagger;
  logic        line_waiting;
  logic        fr_valid;
  logic [63:0] fr_data;
  logic        fr_ready;
  logic        ser_busy;
  logic        fault_seen;

  // previous line's totals and limits for the cap
  logic [159:0] cap_limit;
  logic [175:0] cap_difference;
  logic [159:0] cap_start;

  // align SRAM ports
  logic        align_men [2];
  logic        align_wen [2];
  logic        align_ren [2];
  logic [8:0]  align_addr [2];
  logic [63:0] align_din [2];
  logic [63:0] align_dout [2];

  // map and residual SRAM ports
  logic [3:0]   map_men;
  logic [3:0]   map_wen;
  logic [3:0]   map_ren;
  logic [35:0]  map_addr;
  logic [255:0] map_din;
  logic [255:0] map_dout;
  logic         resid_men;
  logic         resid_wen;
  logic         resid_ren;
  logic [8:0]   resid_addr;
  logic [63:0]  resid_din;
  logic [63:0]  resid_dout;

  // memory BIST
  logic       mbist_mode;
  logic       cmd_men;
  logic       cmd_wen;
  logic       cmd_ren;
  logic [8:0] cmd_addr;
  logic       cmd_data;
  logic       cmd_check;
  logic       cmd_expect;
  logic [6:0] bist_fail;
  logic [8:0] mbist_status;

  // request the gated clocks
  // Each request is high in the cycle before every edge that its region
  // needs. The parser's header states come at least one cycle ahead of the
  // register write, the shadow copy and the sheet start that they lead to.
  // A line that waits for its frame keeps the lanes running too, since the
  // tick that sends the frame hands its totals to the serializer there.
  assign en_lane_req = sheet_active | eng_busy | line_waiting;
  assign en_map_req = en_lane_req | map_open;
  assign en_resid_req = en_lane_req;
  assign en_align_req = align_busy | header_open | line_open;
  assign en_config_req = header_open | reg_wr | shadow_load | fill_busy;
  assign en_payload_req = payload_req;
  assign map_write_mode = ~sheet_active & ~eng_busy;

  clock_reset u_clock_reset (
    .sys_clk        (sys_clk),
    .rx_clk         (rx_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .en_lane_req    (en_lane_req),
    .en_map_req     (en_map_req),
    .en_resid_req   (en_resid_req),
    .en_fire_req    (en_fire_req),
    .en_align_req   (en_align_req),
    .en_config_req  (en_config_req),
    .en_payload_req (en_payload_req),
    .tx_run         (tx_run),
    .clk_free       (clk_free),
    .clk_rx         (clk_rx),
    .clk_lane       (clk_lane),
    .clk_map        (clk_map),
    .clk_resid      (clk_resid),
    .clk_fire       (clk_fire),
    .clk_align      (clk_align),
    .clk_config     (clk_config),
    .clk_mbist      (clk_mbist),
    .clk_payload    (clk_payload),
    .rst_sys_n      (rst_sys_n),
    .rst_rx_n       (rst_rx_n),
    .scan_shift     (scan_shift),
    .tx_clk         (tx_clk),
    .tx_rise        (tx_rise)
  );

  // receive packets
  rx_frontend u_rx_frontend (
    .clk          (clk_rx),
    .rst_n        (rst_rx_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fifo_full    (fifo_wr_full),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .rx_overflow  (rx_overflow)
  );

  async_fifo u_async_fifo (
    .wr_clk     (clk_rx),
    .wr_rst_n   (rst_rx_n),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_full    (fifo_wr_full),
    .rd_clk     (clk_free),
    .rd_rst_n   (rst_sys_n),
    .rd_en      (fifo_rd_en),
    .rd_data    (fifo_rd_data),
    .rd_empty   (fifo_rd_empty),
    .scan_shift (scan_shift)
  );

  packet_parser u_packet_parser (
    .clk            (clk_free),
    .clk_payload    (clk_payload),
    .rst_n          (rst_sys_n),
    .fifo_empty     (fifo_rd_empty),
    .fifo_data      (fifo_rd_data),
    .fifo_rd_en     (fifo_rd_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .shadow_load    (shadow_load),
    .mw_valid       (mw_valid),
    .mw_index       (mw_index),
    .mw_data        (mw_data),
    .map_open       (map_open),
    .sheet_start    (sheet_start),
    .line_begin     (line_begin),
    .line_num       (line_num),
    .line_last      (line_last),
    .lw_valid       (lw_valid),
    .lw_row         (lw_row),
    .lw_word        (lw_word),
    .lw_data        (lw_data),
    .lw_ready       (lw_ready),
    .line_end       (line_end),
    .line_crc_ok    (line_crc_ok),
    .sheet_active   (sheet_active),
    .lines_done     (lines_done),
    .hdr_error      (hdr_error),
    .line_crc_error (line_crc_error),
    .map_crc_error  (map_crc_error),
    .refused        (refused),
    .line_order     (line_order),
    .map_error      (map_error),
    .header_open    (header_open),
    .line_open      (line_open),
    .payload_req    (payload_req),
    .scan_shift     (scan_shift)
  );

  // registers and status
  config_regs u_config_regs (
    .clk            (clk_config),
    .clk_free       (clk_free),
    .rst_n          (rst_sys_n),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .shadow_load    (shadow_load),
    .line_div       (line_div),
    .mode           (mode),
    .gain           (gain),
    .offsets        (offsets),
    .stagger        (stagger),
    .slot_limit     (slot_limit),
    .hdr_error      (hdr_error),
    .line_crc_error (line_crc_error),
    .map_crc_error  (map_crc_error),
    .refused        (refused),
    .line_order     (line_order),
    .overrun        (overrun),
    .enc_error      (enc_error),
    .fault_seen     (fault_seen),
    .map_error      (map_error),
    .sheet_active   (sheet_active),
    .rx_overflow    (rx_overflow),
    .status         (status),
    .fill_busy      (fill_busy)
  );

  encoder u_encoder (
    .clk       (clk_free),
    .rst_n     (rst_sys_n),
    .enc_a     (enc_a),
    .enc_b     (enc_b),
    .line_div  (line_div),
    .tick      (tick),
    .enc_error (enc_error)
  );

  // sheet sequence, alignment buffer and fire buffer
  align_ctrl u_align_ctrl (
    .clk           (clk_align),
    .clk_free      (clk_free),
    .rst_n         (rst_sys_n),
    .sheet_start   (sheet_start),
    .line_begin    (line_begin),
    .line_num      (line_num),
    .line_last     (line_last),
    .lw_valid      (lw_valid),
    .lw_row        (lw_row),
    .lw_word       (lw_word),
    .lw_data       (lw_data),
    .lw_ready      (lw_ready),
    .line_end      (line_end),
    .line_crc_ok   (line_crc_ok),
    .sheet_active  (sheet_active),
    .lines_done    (lines_done),
    .offsets       (offsets),
    .stagger       (stagger),
    .tick          (tick),
    .tick_taken    (tick_taken),
    .eng_start     (eng_start),
    .eng_first     (eng_first),
    .eng_row_blank (eng_row_blank),
    .ar_valid      (ar_valid),
    .ar_data       (ar_data),
    .ar_ring       (ar_ring),
    .ar_ready      (ar_ready),
    .fw_valid      (fw_valid),
    .fw_data       (fw_data),
    .eng_done      (eng_done),
    .eng_busy      (eng_busy),
    .frame_start   (frame_start),
    .frame_tick    (frame_tick),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .frame_blank   (frame_blank),
    .frame_stagger (frame_stagger),
    .line_waiting  (line_waiting),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_ready      (fr_ready),
    .ser_busy      (ser_busy),
    .overrun       (overrun),
    .ram0_men      (align_men[0]),
    .ram0_wen      (align_wen[0]),
    .ram0_ren      (align_ren[0]),
    .ram0_addr     (align_addr[0]),
    .ram0_din      (align_din[0]),
    .ram0_dout     (align_dout[0]),
    .ram1_men      (align_men[1]),
    .ram1_wen      (align_wen[1]),
    .ram1_ren      (align_ren[1]),
    .ram1_addr     (align_addr[1]),
    .ram1_din      (align_din[1]),
    .ram1_dout     (align_dout[1]),
    .align_busy    (align_busy),
    .scan_shift    (scan_shift)
  );

  // compensate one line per start
  line_engine u_line_engine (
    .clk            (clk_lane),
    .rst_n          (rst_sys_n),
    .start          (eng_start),
    .send           (frame_start),
    .first          (eng_first),
    .row_blank      (eng_row_blank),
    .mode           (mode),
    .gain           (gain),
    .slot_limit     (slot_limit),
    .ar_valid       (ar_valid),
    .ar_data        (ar_data),
    .ar_ring        (ar_ring),
    .ar_ready       (ar_ready),
    .fw_valid       (fw_valid),
    .fw_data        (fw_data),
    .done           (eng_done),
    .busy           (eng_busy),
    .line_cycles    (line_cycles),
    .cap_limit      (cap_limit),
    .cap_difference (cap_difference),
    .cap_start      (cap_start),
    .cap_tick       (frame_tick[2:0]),
    .map_men        (map_men),
    .map_wen        (map_wen),
    .map_ren        (map_ren),
    .map_addr       (map_addr),
    .map_din        (map_din),
    .map_dout       (map_dout),
    .map_write_mode (map_write_mode),
    .mw_valid       (mw_valid),
    .mw_index       (mw_index),
    .mw_data        (mw_data),
    .resid_men      (resid_men),
    .resid_wen      (resid_wen),
    .resid_ren      (resid_ren),
    .resid_addr     (resid_addr),
    .resid_din      (resid_din),
    .resid_dout     (resid_dout),
    .scan_shift     (scan_shift)
  );

  // send frames and fire them at accepted ticks
  fire_serializer u_fire_serializer (
    .clk           (clk_fire),
    .clk_out       (clk_free),
    .rst_n         (rst_sys_n),
    .frame_start   (frame_start),
    .frame_tick    (frame_tick),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .frame_blank   (frame_blank),
    .frame_waiting (line_waiting),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_ready      (fr_ready),
    .ser_busy      (ser_busy),
    .tick          (tick_taken),
    .fault_n       (fault_n),
    .stagger       (frame_stagger),
    .cap_limit     (cap_limit),
    .cap_difference (cap_difference),
    .cap_start     (cap_start),
    .status        (status),
    .line_cycles   (line_cycles),
    .mbist_mode    (mbist_mode),
    .mbist_status  (mbist_status),
    .tx_run        (tx_run),
    .tx_rise       (tx_rise),
    .fire_data     (fire_data),
    .phase_strobe  (phase_strobe),
    .fault_seen    (fault_seen),
    .en_fire_req   (en_fire_req),
    .scan_shift    (scan_shift)
  );

  // test every SRAM in parallel
  mbist_ctrl u_mbist_ctrl (
    .clk          (clk_mbist),
    .clk_free     (clk_free),
    .rst_n        (rst_sys_n),
    .mbist_en     (mbist_en),
    .mbist_mode   (mbist_mode),
    .cmd_men      (cmd_men),
    .cmd_wen      (cmd_wen),
    .cmd_ren      (cmd_ren),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data),
    .cmd_check    (cmd_check),
    .cmd_expect   (cmd_expect),
    .fail         (bist_fail),
    .mbist_status (mbist_status)
  );

  // align buffer SRAMs on the align clock
  logic        align_bist_men [2];
  logic        align_bist_wen [2];
  logic        align_bist_ren [2];
  logic [8:0]  align_bist_addr [2];
  logic [63:0] align_bist_din [2];

  sram_512x64 u_align_ram0 (
    .clk        (clk_align),
    .men        (align_men[0]),
    .wen        (align_wen[0]),
    .ren        (align_ren[0]),
    .addr       (align_addr[0]),
    .din        (align_din[0]),
    .dout       (align_dout[0]),
    .bist_en    (mbist_mode),
    .bist_men   (align_bist_men[0]),
    .bist_wen   (align_bist_wen[0]),
    .bist_ren   (align_bist_ren[0]),
    .bist_addr  (align_bist_addr[0]),
    .bist_din   (align_bist_din[0]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_align_bist0 (
    .clk        (clk_align),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (align_bist_men[0]),
    .bist_wen   (align_bist_wen[0]),
    .bist_ren   (align_bist_ren[0]),
    .bist_addr  (align_bist_addr[0]),
    .bist_din   (align_bist_din[0]),
    .dout       (align_dout[0]),
    .fail       (bist_fail[0])
  );

  sram_512x64 u_align_ram1 (
    .clk        (clk_align),
    .men        (align_men[1]),
    .wen        (align_wen[1]),
    .ren        (align_ren[1]),
    .addr       (align_addr[1]),
    .din        (align_din[1]),
    .dout       (align_dout[1]),
    .bist_en    (mbist_mode),
    .bist_men   (align_bist_men[1]),
    .bist_wen   (align_bist_wen[1]),
    .bist_ren   (align_bist_ren[1]),
    .bist_addr  (align_bist_addr[1]),
    .bist_din   (align_bist_din[1]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_align_bist1 (
    .clk        (clk_align),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (align_bist_men[1]),
    .bist_wen   (align_bist_wen[1]),
    .bist_ren   (align_bist_ren[1]),
    .bist_addr  (align_bist_addr[1]),
    .bist_din   (align_bist_din[1]),
    .dout       (align_dout[1]),
    .fail       (bist_fail[1])
  );

  // map banks on the map clock
  logic [3:0]  map_bist_men;
  logic [3:0]  map_bist_wen;
  logic [3:0]  map_bist_ren;
  logic [8:0]  map_bist_addr [4];
  logic [63:0] map_bist_din [4];

  sram_512x64 u_map_ram0 (
    .clk        (clk_map),
    .men        (map_men[0]),
    .wen        (map_wen[0]),
    .ren        (map_ren[0]),
    .addr       (map_addr[8:0]),
    .din        (map_din[63:0]),
    .dout       (map_dout[63:0]),
    .bist_en    (mbist_mode),
    .bist_men   (map_bist_men[0]),
    .bist_wen   (map_bist_wen[0]),
    .bist_ren   (map_bist_ren[0]),
    .bist_addr  (map_bist_addr[0]),
    .bist_din   (map_bist_din[0]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_map_bist0 (
    .clk        (clk_map),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (map_bist_men[0]),
    .bist_wen   (map_bist_wen[0]),
    .bist_ren   (map_bist_ren[0]),
    .bist_addr  (map_bist_addr[0]),
    .bist_din   (map_bist_din[0]),
    .dout       (map_dout[63:0]),
    .fail       (bist_fail[2])
  );

  sram_512x64 u_map_ram1 (
    .clk        (clk_map),
    .men        (map_men[1]),
    .wen        (map_wen[1]),
    .ren        (map_ren[1]),
    .addr       (map_addr[17:9]),
    .din        (map_din[127:64]),
    .dout       (map_dout[127:64]),
    .bist_en    (mbist_mode),
    .bist_men   (map_bist_men[1]),
    .bist_wen   (map_bist_wen[1]),
    .bist_ren   (map_bist_ren[1]),
    .bist_addr  (map_bist_addr[1]),
    .bist_din   (map_bist_din[1]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_map_bist1 (
    .clk        (clk_map),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (map_bist_men[1]),
    .bist_wen   (map_bist_wen[1]),
    .bist_ren   (map_bist_ren[1]),
    .bist_addr  (map_bist_addr[1]),
    .bist_din   (map_bist_din[1]),
    .dout       (map_dout[127:64]),
    .fail       (bist_fail[3])
  );

  sram_512x64 u_map_ram2 (
    .clk        (clk_map),
    .men        (map_men[2]),
    .wen        (map_wen[2]),
    .ren        (map_ren[2]),
    .addr       (map_addr[26:18]),
    .din        (map_din[191:128]),
    .dout       (map_dout[191:128]),
    .bist_en    (mbist_mode),
    .bist_men   (map_bist_men[2]),
    .bist_wen   (map_bist_wen[2]),
    .bist_ren   (map_bist_ren[2]),
    .bist_addr  (map_bist_addr[2]),
    .bist_din   (map_bist_din[2]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_map_bist2 (
    .clk        (clk_map),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (map_bist_men[2]),
    .bist_wen   (map_bist_wen[2]),
    .bist_ren   (map_bist_ren[2]),
    .bist_addr  (map_bist_addr[2]),
    .bist_din   (map_bist_din[2]),
    .dout       (map_dout[191:128]),
    .fail       (bist_fail[4])
  );

  sram_512x64 u_map_ram3 (
    .clk        (clk_map),
    .men        (map_men[3]),
    .wen        (map_wen[3]),
    .ren        (map_ren[3]),
    .addr       (map_addr[35:27]),
    .din        (map_din[255:192]),
    .dout       (map_dout[255:192]),
    .bist_en    (mbist_mode),
    .bist_men   (map_bist_men[3]),
    .bist_wen   (map_bist_wen[3]),
    .bist_ren   (map_bist_ren[3]),
    .bist_addr  (map_bist_addr[3]),
    .bist_din   (map_bist_din[3]),
    .scan_shift (scan_shift)
  );

  mbist_collar u_map_bist3 (
    .clk        (clk_map),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (map_bist_men[3]),
    .bist_wen   (map_bist_wen[3]),
    .bist_ren   (map_bist_ren[3]),
    .bist_addr  (map_bist_addr[3]),
    .bist_din   (map_bist_din[3]),
    .dout       (map_dout[255:192]),
    .fail       (bist_fail[5])
  );

  // residual SRAM on the residual clock
  logic        resid_bist_men;
  logic        resid_bist_wen;
  logic        resid_bist_ren;
  logic [8:0]  resid_bist_addr;
  logic [63:0] resid_bist_din;

  sram_512x64 u_resid_ram (
    .clk        (clk_resid),
    .men        (resid_men),
    .wen        (resid_wen),
    .ren        (resid_ren),
    .addr       (resid_addr),
    .din        (resid_din),
    .dout       (resid_dout),
    .bist_en    (mbist_mode),
    .bist_men   (resid_bist_men),
    .bist_wen   (resid_bist_wen),
    .bist_ren   (resid_bist_ren),
    .bist_addr  (resid_bist_addr),
    .bist_din   (resid_bist_din),
    .scan_shift (scan_shift)
  );

  mbist_collar u_resid_bist (
    .clk        (clk_resid),
    .rst_n      (rst_sys_n),
    .cmd_men    (cmd_men),
    .cmd_wen    (cmd_wen),
    .cmd_ren    (cmd_ren),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .bist_men   (resid_bist_men),
    .bist_wen   (resid_bist_wen),
    .bist_ren   (resid_bist_ren),
    .bist_addr  (resid_bist_addr),
    .bist_din   (resid_bist_din),
    .dout       (resid_dout),
    .fail       (bist_fail[6])
  );

endmodule
