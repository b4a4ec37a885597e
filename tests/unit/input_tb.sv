// Input path unit bench

`timescale 1ns/1ps

module input_tb;

  // clocks and reset
  logic sys_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_sys_n;
  logic rst_rx_n;

  always #4.255 sys_clk = ~sys_clk;
  always #5.0 rx_clk = ~rx_clk;

  sync_2ff u_rst_sys (
    .clk   (sys_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sys_n)
  );

  sync_2ff u_rst_rx (
    .clk   (rx_clk),
    .rst_n (rst_n),
    .d     (rst_sys_n),
    .q     (rst_rx_n)
  );

  // pins and bench-driven neighbours
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data = 16'h0000;
  logic        enc_a = 1'b1;
  logic        enc_b = 1'b0;
  logic        sheet_active = 1'b0;
  logic        sheet_stop = 1'b0;
  logic [15:0] lines_done = 16'd0;
  logic        overrun = 1'b0;
  logic        fault_seen = 1'b0;
  logic        lw_ready;
  int          ready_mode = 0;
  int          cycle = 0;
  int          stall_cycles = 12;

  // gate the payload and configuration clocks as clock_reset does
  logic payload_req;
  logic header_open;
  logic line_open;
  logic fill_busy;
  logic payload_enable;
  logic config_enable;
  logic payload_open;
  logic config_open;
  logic clk_payload;
  logic clk_config;
  int   payload_edges = 0;
  int   config_edges = 0;

  always @(posedge sys_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      payload_enable <= 1'b0;
      config_enable <= 1'b0;
    end else begin
      payload_enable <= payload_req;
      config_enable <= header_open | reg_wr | shadow_load | fill_busy;
    end
  end

  always_latch begin
    if (!sys_clk) begin
      payload_open = payload_enable;
      config_open = config_enable;
    end
  end

  assign clk_payload = sys_clk & payload_open;
  assign clk_config = sys_clk & config_open;

  always @(posedge clk_payload) payload_edges++;
  always @(posedge clk_config) config_edges++;

  // units under test
  logic        fifo_wr_en;
  logic [16:0] fifo_wr_data;
  logic        fifo_full;
  logic        rx_overflow;
  logic        fifo_rd_en;
  logic [16:0] fifo_rd_data;
  logic        fifo_empty;

  logic         reg_wr;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_data;
  logic         shadow_load;
  logic         mw_valid;
  logic [10:0]  mw_index;
  logic [63:0]  mw_data;
  logic         map_open;
  logic         sheet_start;
  logic         line_begin;
  logic [15:0]  line_num;
  logic         line_last;
  logic         lw_valid;
  logic [1:0]   lw_row;
  logic [5:0]   lw_word;
  logic [63:0]  lw_data;
  logic         line_end;
  logic         line_crc_ok;
  logic         hdr_error;
  logic         line_crc_error;
  logic         map_crc_error;
  logic         refused;
  logic         line_order;
  logic         map_error;
  logic [15:0]  line_div;
  logic [1:0]   mode;
  logic [7:0]   gain;
  logic [15:0]  offsets;
  logic [63:0]  stagger;
  logic [159:0] slot_limit;
  logic [12:0]  status;
  logic         tick;
  logic         enc_error;

  rx_frontend u_rx_frontend (
    .clk          (rx_clk),
    .rst_n        (rst_rx_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fifo_full    (fifo_full),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .rx_overflow  (rx_overflow)
  );

  async_fifo u_async_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rst_rx_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (sys_clk),
    .rd_rst_n (rst_sys_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty)
  );

  packet_parser u_packet_parser (
    .clk            (sys_clk),
    .clk_payload    (clk_payload),
    .rst_n          (rst_sys_n),
    .fifo_empty     (fifo_empty),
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
    .payload_req    (payload_req)
  );

  config_regs u_config_regs (
    .clk            (clk_config),
    .clk_free       (sys_clk),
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
    .clk       (sys_clk),
    .rst_n     (rst_sys_n),
    .enc_a     (enc_a),
    .enc_b     (enc_b),
    .line_div  (line_div),
    .tick      (tick),
    .enc_error (enc_error)
  );

  // align_ctrl stand-in: one grant in four cycles, with a 12-cycle stall in
  // every 256, or no grant at all in mode 2
  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
  end

  assign lw_ready = (ready_mode == 0) ? 1'b1
                  : (ready_mode == 1) ? ((cycle % 4) == 0 && (cycle % 256) >= stall_cycles)
                  : 1'b0;

  // raise sheet_active four cycles after sheet_start, as a slow align_ctrl would
  logic [3:0] start_delay = 4'b0000;

  always @(posedge sys_clk) begin
    start_delay <= {start_delay[2:0], sheet_start};
    if (sheet_stop) begin
      sheet_active <= 1'b0;
    end else if (start_delay[3]) begin
      sheet_active <= 1'b1;
    end
  end

  // event counters
  int n_hdr = 0;
  int n_refused = 0;
  int n_order = 0;
  int n_line_crc = 0;
  int n_map_crc = 0;
  int n_begin = 0;
  int n_start = 0;
  int n_shadow = 0;
  int n_end = 0;
  int n_end_ok = 0;
  int n_mw = 0;
  int n_lw = 0;
  int n_reg = 0;
  int n_tick = 0;
  int n_enc = 0;
  int errors = 0;
  int open_run = 0;
  int lw_next = 0;
  logic [15:0] last_begin_num;
  logic        last_begin_last;
  logic        last_begin_start;
  logic [63:0] map_seen [2048];
  logic [63:0] map_want [2048];
  logic [63:0] line_want [2][256];
  logic        line_check = 1'b0;
  logic        overflow_seen = 1'b0;
  real         change_time = 0.0;
  real         tick_delay = 0.0;

  task automatic fail(input string text);
    errors++;
    $display("input_tb: ERROR at %0t: %s", $time, text);
  endtask

  always @(posedge sys_clk) begin
    if (hdr_error) n_hdr++;
    if (refused) n_refused++;
    if (line_order) n_order++;
    if (line_crc_error) n_line_crc++;
    if (map_crc_error) n_map_crc++;
    if (shadow_load) n_shadow++;
    if (sheet_start) n_start++;
    if (reg_wr) n_reg++;
    if (tick) n_tick++;
    if (enc_error) n_enc++;
    if (rx_overflow) overflow_seen <= 1'b1;
    if (line_begin) begin
      n_begin++;
      last_begin_num = line_num;
      last_begin_last = line_last;
      last_begin_start = sheet_start;
      lw_next = 0;
    end
    if (line_end) begin
      n_end++;
      if (line_crc_ok) n_end_ok++;
      if (lw_valid) fail("line_end while a line word is pending");
    end
    if (mw_valid) begin
      n_mw++;
      if (!(map_open && open_run >= 3)) fail($sformatf("mw_valid %0d with map_open high for only %0d cycles", mw_index, open_run));
      map_seen[mw_index] = mw_data;
    end
    open_run = map_open ? open_run + 1 : 0;
    if (lw_valid && lw_ready) begin
      n_lw++;
      if (line_check) begin
        if ({lw_row, lw_word} != 8'(lw_next)) fail($sformatf("line word %0d arrived as %0d", lw_next, {lw_row, lw_word}));
        else if (lw_data != line_want[last_begin_num[0]][lw_next]) fail($sformatf("line word %0d data %h, want %h", lw_next, lw_data, line_want[last_begin_num[0]][lw_next]));
      end
      lw_next++;
    end
  end

  // receive FIFO fill, from both ends
  int words_in = 0;
  int words_out = 0;
  int fill_peak = 0;

  always @(posedge rx_clk) begin
    if (fifo_wr_en) words_in++;
  end

  always @(posedge sys_clk) begin
    if (fifo_rd_en && !fifo_empty) words_out++;
    if (ready_mode == 1 && words_in - words_out > fill_peak) fill_peak = words_in - words_out;
  end

  always @(posedge tick) begin
    tick_delay = $realtime - change_time;
  end

  // packet building
  logic [15:0] packet [$];

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc ^ word;
    for (int k = 0; k < 16; k++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  task automatic add_header(input logic [15:0] h0, input logic [15:0] h1, input bit bad_crc);
    logic [15:0] crc;
    crc = crc16(crc16(16'hFFFF, h0), h1);
    packet.delete();
    packet.push_back(h0);
    packet.push_back(h1);
    packet.push_back(bad_crc ? crc ^ 16'h0100 : crc);
  endtask

  task automatic send_packet();
    foreach (packet[i]) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_data = packet[i];
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_data = 16'h0000;
  endtask

  task automatic settle();
    repeat (60) @(posedge sys_clk);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    add_header({4'h2, 4'h0, addr}, data, 1'b0);
    send_packet();
  endtask

  task automatic map_write(input int start, input int count, input bit bad_crc, input int cut);
    logic [15:0] crc;
    logic [63:0] word;
    add_header({4'h3, 12'(start)}, 16'(count), 1'b0);
    crc = 16'hFFFF;
    for (int k = 0; k < count; k++) begin
      word = {$urandom, $urandom};
      if (start + k < 2048) map_want[start + k] = word;
      for (int j = 0; j < 4; j++) begin
        packet.push_back(word[16*j +: 16]);
        crc = crc16(crc, word[16*j +: 16]);
      end
    end
    packet.push_back(bad_crc ? ~crc : crc);
    while (cut > 0 && packet.size() > cut) void'(packet.pop_back());
    send_packet();
  endtask

  task automatic line_write(input int number, input bit last, input bit bad_crc, input int cut, input bit back_to_back);
    logic [15:0] crc;
    logic [15:0] word;
    add_header({4'h1, last, 11'd0}, 16'(number), 1'b0);
    crc = 16'hFFFF;
    for (int k = 0; k < 1024; k++) begin
      word = 16'($urandom);
      line_want[number % 2][k / 4][16*(k % 4) +: 16] = word;
      packet.push_back(word);
      crc = crc16(crc, word);
    end
    packet.push_back(bad_crc ? crc ^ 16'h0001 : crc);
    while (cut > 0 && packet.size() > cut) void'(packet.pop_back());
    send_packet();
    if (!back_to_back) settle();
  endtask

  task automatic end_sheet();
    @(negedge sys_clk);
    sheet_stop = 1'b1;
    @(negedge sys_clk);
    sheet_stop = 1'b0;
    lines_done = 16'd0;
  endtask

  task automatic enc_move(input logic a, input logic b);
    @(negedge sys_clk);
    #1.3;
    enc_a = a;
    enc_b = b;
    change_time = $realtime;
    repeat (6) @(posedge sys_clk);
  endtask

  task automatic forward(input int steps);
    for (int k = 0; k < steps; k++) begin
      case ({enc_a, enc_b})
        2'b00: enc_move(1'b1, 1'b0);
        2'b10: enc_move(1'b1, 1'b1);
        2'b11: enc_move(1'b0, 1'b1);
        default: enc_move(1'b0, 1'b0);
      endcase
    end
  endtask

  task automatic backward(input int steps);
    for (int k = 0; k < steps; k++) begin
      case ({enc_a, enc_b})
        2'b00: enc_move(1'b0, 1'b1);
        2'b01: enc_move(1'b1, 1'b1);
        2'b11: enc_move(1'b1, 1'b0);
        default: enc_move(1'b0, 1'b0);
      endcase
    end
  endtask

  function automatic logic [3:0] perm(input int j);
    return 4'((5 * j + 3) % 16);
  endfunction

  // snapshot of the counters
  int s_hdr;
  int s_refused;
  int s_order;
  int s_line_crc;
  int s_map_crc;
  int s_begin;
  int s_end;
  int s_end_ok;
  int s_mw;
  int s_reg;
  int s_tick;
  int s_enc;
  int s_shadow;

  task automatic snap();
    s_hdr = n_hdr;
    s_refused = n_refused;
    s_order = n_order;
    s_line_crc = n_line_crc;
    s_map_crc = n_map_crc;
    s_begin = n_begin;
    s_end = n_end;
    s_end_ok = n_end_ok;
    s_mw = n_mw;
    s_reg = n_reg;
    s_tick = n_tick;
    s_enc = n_enc;
    s_shadow = n_shadow;
  endtask

  task automatic expect_counts(input string step, input int hdr, input int refuse, input int order, input int begin_count, input int end_count, input int end_ok);
    if (n_hdr - s_hdr != hdr) fail($sformatf("%s: %0d header errors, want %0d", step, n_hdr - s_hdr, hdr));
    if (n_refused - s_refused != refuse) fail($sformatf("%s: %0d refusals, want %0d", step, n_refused - s_refused, refuse));
    if (n_order - s_order != order) fail($sformatf("%s: %0d line order errors, want %0d", step, n_order - s_order, order));
    if (n_begin - s_begin != begin_count) fail($sformatf("%s: %0d line begins, want %0d", step, n_begin - s_begin, begin_count));
    if (n_end - s_end != end_count) fail($sformatf("%s: %0d line ends, want %0d", step, n_end - s_end, end_count));
    if (n_end_ok - s_end_ok != end_ok) fail($sformatf("%s: %0d good line ends, want %0d", step, n_end_ok - s_end_ok, end_ok));
  endtask

  task automatic check_map(input string step);
    int bad;
    bad = 0;
    for (int k = 0; k < 2048; k++) begin
      if (map_seen[k] !== map_want[k]) bad++;
    end
    if (bad != 0) fail($sformatf("%s: %0d map words differ", step, bad));
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("input_tb: ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  logic [159:0] limit_want;
  logic [63:0]  stagger_want;
  int           limits [16];
  logic [63:0]  snap_edges;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("stall=%d", stall_cycles)) $display("input_tb: align stalls of %0d cycles", stall_cycles);
    $display("input_tb: reset");
    // Let the synchronizers load 1 first, so that the fall of rst_n is an edge
    // for the configuration registers, whose gated clock stays stopped.
    repeat (3) @(posedge sys_clk);
    #2;
    rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    repeat (10) @(posedge sys_clk);
    if (crc16(crc16(16'hFFFF, 16'h1000), 16'h0000) != 16'h9F67) fail("bench CRC of 0x1000, 0x0000 is not 0x9F67");
    if (status != 13'h0001) fail($sformatf("status after reset %h", status));
    if (line_div != 16'd1 || mode != 2'd2 || gain != 8'd128 || offsets != 16'h0000) fail("live or shadow reset values");
    if (stagger != 64'hFEDCBA9876543210) fail("stagger reset value");
    if (slot_limit != {16{10'd512}}) fail("slot_limit reset value");
    if (map_error != 1'b1) fail("map_error clear after reset");
    if (n_tick != 0 || n_enc != 0) fail("encoder event from the reset release");

    $display("input_tb: register writes");
    snap();
    reg_write(8'h00, 16'h0001);
    reg_write(8'h01, 16'd100);
    reg_write(8'h02, 16'h1021);
    reg_write(8'h03, 16'd3);
    for (int q = 0; q < 4; q++) begin
      reg_write(8'h04 + 8'(q), {perm(4*q+3), perm(4*q+2), perm(4*q+1), perm(4*q)});
    end
    for (int p = 0; p < 16; p++) begin
      limits[p] = 100 + 37 * p;
    end
    limits[5] = 700;
    limits[6] = 512;
    limits[7] = 1023;
    for (int p = 0; p < 16; p++) begin
      reg_write(8'h10 + 8'(p), 16'(limits[p]));
    end
    reg_write(8'h30, 16'hFFFF);
    settle();
    if (n_reg - s_reg != 25) fail($sformatf("%0d register writes, want 25", n_reg - s_reg));
    if (line_div != 16'd3) fail("LINE_DIV not live");
    if (mode != 2'd2 || gain != 8'd128 || stagger != 64'hFEDCBA9876543210) fail("shadow changed without a sheet start");
    expect_counts("register writes", 0, 0, 0, 0, 0, 0);

    $display("input_tb: header errors");
    snap();
    add_header(16'h2003, 16'd9, 1'b1);
    send_packet();
    add_header(16'h0000, 16'h0000, 1'b0);
    send_packet();
    add_header(16'h4000, 16'h0000, 1'b0);
    send_packet();
    add_header(16'h2103, 16'd9, 1'b0);
    send_packet();
    add_header(16'h1001, 16'd0, 1'b0);
    send_packet();
    settle();
    expect_counts("header errors", 5, 0, 0, 0, 0, 0);
    if (n_reg != s_reg) fail("a bad header wrote a register");
    if (line_div != 16'd3) fail("a bad header changed LINE_DIV");
    if (status[1] != 1'b1) fail("HDR_ERROR not set");
    reg_write(8'h20, 16'h0002);
    settle();
    if (status[1] != 1'b0) fail("HDR_ERROR not cleared");

    $display("input_tb: framing");
    snap();
    add_header(16'h2003, 16'd5, 1'b0);
    packet.push_back(16'h1234);
    packet.push_back(16'h5678);
    send_packet();
    settle();
    expect_counts("words beyond the length", 1, 0, 0, 0, 0, 0);
    if (line_div != 16'd5) fail("long register packet did not write");
    snap();
    add_header(16'h2003, 16'd7, 1'b0);
    while (packet.size() > 2) void'(packet.pop_back());
    send_packet();
    reg_write(8'h03, 16'd3);
    settle();
    expect_counts("sop mid-header", 1, 0, 0, 0, 0, 0);
    if (line_div != 16'd3) fail("cut packet wrote or next packet lost");

    $display("input_tb: line refused with MAP_ERROR");
    snap();
    line_write(0, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line with MAP_ERROR", 0, 1, 0, 0, 0, 0);
    if (n_start != 0 || n_shadow != 0) fail("sheet started with MAP_ERROR");
    if (status[4] != 1'b1) fail("REFUSED not set");

    $display("input_tb: map ranges");
    snap();
    map_write(0, 0, 1'b0, 3);
    map_write(2000, 49, 1'b0, 3);
    map_write(0, 2049, 1'b0, 3);
    add_header(16'h3800, 16'd1, 1'b0);
    send_packet();
    settle();
    expect_counts("map ranges", 4, 0, 0, 0, 0, 0);
    if (n_mw != s_mw) fail("map range errors wrote map words");

    $display("input_tb: map reload broken");
    snap();
    map_write(2000, 48, 1'b0, 0);
    map_write(0, 16, 1'b0, 0);
    map_write(32, 16, 1'b0, 0);
    map_write(16, 2032, 1'b0, 0);
    settle();
    expect_counts("broken reload", 0, 0, 0, 0, 0, 0);
    if (n_mw - s_mw != 48 + 16 + 16 + 2032) fail($sformatf("%0d map words written", n_mw - s_mw));
    if (map_error != 1'b1) fail("MAP_ERROR cleared by a broken reload");

    $display("input_tb: map reload with a bad CRC");
    snap();
    map_write(0, 1000, 1'b0, 0);
    map_write(1000, 1048, 1'b1, 0);
    settle();
    if (n_map_crc - s_map_crc != 1) fail("MAP_CRC_ERROR pulse missing");
    if (map_error != 1'b1 || status[3] != 1'b1) fail("bad map CRC not flagged");

    $display("input_tb: map reload");
    map_write(0, 1000, 1'b0, 0);
    map_write(1000, 1048, 1'b0, 0);
    settle();
    if (map_error != 1'b0 || status[0] != 1'b0) fail("complete reload left MAP_ERROR set");
    check_map("reload");
    reg_write(8'h20, 16'hFFFF);
    settle();
    if (status != 13'h0000) fail($sformatf("status %h after clear", status));

    $display("input_tb: map packet after a good map");
    snap();
    map_write(100, 4, 1'b0, 0);
    settle();
    if (map_error != 1'b0) fail("a good partial packet set MAP_ERROR");
    check_map("partial update");

    $display("input_tb: lines of sheet 1 at full link rate");
    ready_mode = 1;
    line_check = 1'b1;
    snap();
    line_write(5, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line 5 with no sheet", 0, 0, 1, 0, 0, 0);
    snap();
    line_write(0, 1'b0, 1'b0, 0, 1'b1);
    line_write(1, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("lines 0 and 1", 0, 0, 0, 2, 2, 2);
    if (n_start != 1 || n_shadow != 1) fail("sheet start or shadow load missing");
    if (last_begin_num != 16'd1 || last_begin_start) fail("line 1 header");
    if (n_lw - 512 < 0 || lw_next != 256) fail($sformatf("line 1 delivered %0d words", lw_next));
    if (sheet_active != 1'b1 || status[12] != 1'b1) fail("SHEET_ACTIVE");
    if (mode != 2'd1 || gain != 8'd100 || offsets != 16'h1021) fail("mode, gain or offsets shadow");
    for (int j = 0; j < 16; j++) begin
      stagger_want[4*j +: 4] = perm(j);
      limit_want[10*j +: 10] = 10'(limits[perm(j)] > 512 ? 512 : limits[perm(j)]);
    end
    if (stagger != stagger_want) fail("stagger shadow");
    if (slot_limit != limit_want) fail($sformatf("slot_limit %h, want %h", slot_limit, limit_want));
    if (status[6] || status[7]) fail("stagger or offset error on legal values");

    snap();
    lines_done = 16'd1;
    line_write(3, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line 3 too early", 0, 0, 1, 0, 0, 0);
    snap();
    line_write(2, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line 2 behind", 0, 0, 1, 0, 0, 0);
    snap();
    lines_done = 16'd4;
    line_write(5, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line 5 skipping 4", 0, 0, 0, 1, 1, 1);
    if (last_begin_num != 16'd5) fail("line 5 number");
    snap();
    line_write(4, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("line 4 behind but not early", 0, 0, 1, 0, 0, 0);

    $display("input_tb: writes while printing");
    snap();
    reg_write(8'h03, 16'd9);
    map_write(0, 4, 1'b0, 0);
    settle();
    expect_counts("refused writes", 0, 2, 0, 0, 0, 0);
    if (line_div != 16'd3 || n_mw != s_mw) fail("refused write took effect");
    if (status[4] != 1'b1) fail("REFUSED not set");
    reg_write(8'h20, 16'h0010);
    settle();
    if (status[4] != 1'b0) fail("STATUS_CLEAR refused while printing");
    snap();
    add_header(16'h2001, 16'd7, 1'b0);
    packet.push_back(16'h0000);
    send_packet();
    settle();
    expect_counts("refused write with an extra word", 1, 1, 0, 0, 0, 0);
    if (gain != 8'd100) fail("refused write changed GAIN");

    snap();
    lines_done = 16'd5;
    line_write(6, 1'b0, 1'b1, 0, 1'b0);
    expect_counts("line 6 bad CRC", 0, 0, 0, 1, 1, 0);
    if (n_line_crc - s_line_crc != 1 || status[2] != 1'b1) fail("LINE_CRC_ERROR");
    snap();
    lines_done = 16'd7;
    line_write(7, 1'b1, 1'b0, 0, 1'b1);
    line_write(8, 1'b0, 1'b0, 0, 1'b0);
    expect_counts("last line then one more", 0, 0, 1, 1, 1, 1);
    if (!last_begin_last || last_begin_num != 16'd7) fail("LAST flag of line 7");
    if (overflow_seen) fail("receive FIFO overflowed at full link rate");
    $display("input_tb: peak FIFO fill %0d of 16 words", fill_peak);
    end_sheet();
    settle();

    $display("input_tb: sheet 2 with illegal stagger and offsets");
    reg_write(8'h04, 16'h3211);
    reg_write(8'h02, 16'h1211);
    reg_write(8'h00, 16'h0003);
    reg_write(8'h10, 16'd50);
    limits[0] = 50;
    snap();
    lines_done = 16'd0;
    line_write(0, 1'b0, 1'b0, 3, 1'b1);
    reg_write(8'h03, 16'd9);
    settle();
    expect_counts("sheet 2 line 0 cut after its header", 1, 1, 0, 1, 1, 0);
    if (line_div != 16'd3) fail("write right after a sheet start took effect");
    if (stagger != stagger_want) fail("illegal stagger was copied");
    if (offsets != 16'h1021) fail("illegal offsets were copied");
    if (mode != 2'd3) fail("mode not copied");
    for (int j = 0; j < 16; j++) begin
      limit_want[10*j +: 10] = 10'(limits[perm(j)] > 512 ? 512 : limits[perm(j)]);
    end
    if (slot_limit != limit_want) fail("slot_limit with the kept stagger");
    if (!status[6] || !status[7]) fail("STAGGER_ERROR or OFFSET_ERROR not set");

    $display("input_tb: line cut short");
    snap();
    line_write(1, 1'b0, 1'b0, 300, 1'b0);
    reg_write(8'h20, 16'h00C0);
    settle();
    expect_counts("cut line", 1, 0, 0, 1, 1, 0);
    if (status[6] || status[7]) fail("STATUS_CLEAR after a cut line");
    end_sheet();
    settle();
    reg_write(8'h04, 16'h3210);

    $display("input_tb: map cut short");
    snap();
    map_write(0, 8, 1'b0, 13);
    reg_write(8'h03, 16'd3);
    settle();
    expect_counts("cut map", 1, 0, 0, 0, 0, 0);
    if (map_error != 1'b1) fail("cut map packet left MAP_ERROR clear");
    if (map_open != 1'b0) fail("map_open stuck");
    map_write(0, 2048, 1'b0, 0);
    settle();
    if (map_error != 1'b0) fail("single-packet reload");
    check_map("single-packet reload");

    $display("input_tb: encoder");
    snap();
    forward(3);
    if (n_tick - s_tick != 1) fail($sformatf("%0d ticks after 3 forward steps", n_tick - s_tick));
    if (tick_delay < 3.0 * 8.51 || tick_delay > 4.0 * 8.51 + 0.1) fail($sformatf("tick %0.2f ns after the edge", tick_delay));
    backward(2);
    forward(4);
    if (n_tick - s_tick != 1) fail("tick while still behind");
    forward(1);
    if (n_tick - s_tick != 2) fail("no tick on reaching LINE_DIV");
    enc_move(~enc_a, ~enc_b);
    if (n_enc - s_enc != 1 || status[9] != 1'b1) fail("double change not flagged");
    forward(2);
    if (n_tick - s_tick != 2) fail("double change moved the count");
    forward(1);
    if (n_tick - s_tick != 3) fail("no tick after a double change");
    reg_write(8'h03, 16'd0);
    settle();
    snap();
    forward(4);
    if (n_tick - s_tick != 4) fail("LINE_DIV 0 does not act as 1");

    $display("input_tb: other status inputs");
    @(negedge sys_clk);
    overrun = 1'b1;
    fault_seen = 1'b1;
    @(negedge sys_clk);
    overrun = 1'b0;
    fault_seen = 1'b0;
    repeat (2) @(posedge sys_clk);
    if (!status[8] || !status[11]) fail("OVERRUN or FAULT not set");

    $display("input_tb: overflow with align stalled");
    ready_mode = 2;
    line_check = 1'b0;
    snap();
    line_write(0, 1'b0, 1'b0, 0, 1'b0);
    if (!overflow_seen) fail("receive FIFO did not overflow");
    if (status[10] != 1'b1) fail("RX_OVERFLOW not set");
    ready_mode = 1;
    settle();
    snap();
    reg_write(8'h20, 16'hFFFF);
    settle();
    expect_counts("overflow abort", 1, 0, 0, 0, 1, 0);
    if (n_reg - s_reg != 1) fail("STATUS_CLEAR after an overflow");
    if (status != 13'h1000) fail($sformatf("status %h after clear, want 1000", status));
    end_sheet();
    settle();

    $display("input_tb: second reset with the encoder at 11");
    @(negedge sys_clk);
    enc_a = 1'b1;
    enc_b = 1'b1;
    repeat (4) @(posedge sys_clk);
    snap();
    rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    repeat (10) @(posedge sys_clk);
    if (status != 13'h0001 || map_error != 1'b1) fail($sformatf("status %h after the second reset", status));
    if (line_div != 16'd1 || mode != 2'd2 || stagger != 64'hFEDCBA9876543210 || slot_limit != {16{10'd512}}) fail("registers after the second reset");
    if (n_tick != s_tick || n_enc != s_enc) fail("encoder event from the second reset");
    reg_write(8'h01, 16'd64);
    settle();
    if (n_reg - s_reg != 1) fail("no register write after the second reset");

    $display("input_tb: gated clocks between packets");
    settle();
    snap_edges = {payload_edges, config_edges};
    repeat (100) @(posedge sys_clk);
    $display("input_tb: payload clock %0d edges, configuration clock %0d edges in all", payload_edges, config_edges);
    if (payload_edges != snap_edges[63:32] || config_edges != snap_edges[31:0]) fail("a gated clock runs with no packet");

    if (errors == 0) begin
      $display("input_tb: all steps passed");
      $display("BENCH PASS");
    end else begin
      $display("input_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
