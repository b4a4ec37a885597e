// Sheet end unit bench

`timescale 1ns/1ps

module sheet_end_tb;

  import chinook_pkg::*;

  localparam logic [15:0] OFFSETS = 16'h3010;
  localparam int MAX_OFFSET = 3;

  // clock and reset
  logic sys_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 sys_clk = ~sys_clk;

  // receive FIFO stand-in, head word on view
  logic [16:0] fifo_words [$];
  logic        fifo_empty = 1'b1;
  logic [16:0] fifo_data = '0;
  logic        fifo_rd_en;

  always @(posedge sys_clk) begin
    if (fifo_rd_en && !fifo_empty) begin
      void'(fifo_words.pop_front());
    end
  end

  always @(negedge sys_clk) begin
    fifo_empty = fifo_words.size() == 0;
    fifo_data = fifo_empty ? '0 : fifo_words[0];
  end

  // parser and align_ctrl signals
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
  logic         lw_ready;
  logic         line_end;
  logic         line_crc_ok;
  logic         sheet_active;
  logic [15:0]  lines_done;
  logic         hdr_error;
  logic         line_crc_error;
  logic         map_crc_error;
  logic         refused;
  logic         line_order;
  logic         map_error;
  logic         header_open;
  logic         line_open;
  logic         payload_req;
  logic         align_busy;
  logic         tick = 1'b0;
  logic         tick_taken;
  logic [63:0]  stagger = '0;
  logic         eng_start;
  logic         eng_first;
  logic [3:0]   eng_row_blank;
  logic         ar_valid;
  logic [63:0]  ar_data;
  logic [63:0]  ar_ring;
  logic         ar_ready = 1'b0;
  logic         fw_valid = 1'b0;
  logic [63:0]  fw_data = '0;
  logic         eng_done = 1'b0;
  logic         eng_busy = 1'b0;
  logic         frame_start;
  logic [7:0]   frame_tick;
  logic         frame_first;
  logic         frame_last;
  logic         frame_blank;
  logic [63:0]  frame_stagger;
  logic         line_waiting;
  logic         fr_valid;
  logic [63:0]  fr_data;
  logic         overrun;
  logic         ram0_men;
  logic         ram0_wen;
  logic         ram0_ren;
  logic [8:0]   ram0_addr;
  logic [63:0]  ram0_din;
  logic [63:0]  ram0_dout;
  logic         ram1_men;
  logic         ram1_wen;
  logic         ram1_ren;
  logic [8:0]   ram1_addr;
  logic [63:0]  ram1_din;
  logic [63:0]  ram1_dout;

  // gate the payload and align clocks as chinook_core and clock_reset do
  logic payload_enable;
  logic align_enable;
  logic payload_open;
  logic align_open;
  logic clk_payload;
  logic clk_align;

  always @(posedge sys_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_enable <= 1'b0;
      align_enable <= 1'b0;
    end else begin
      payload_enable <= payload_req;
      align_enable <= align_busy | header_open | line_open;
    end
  end

  always_latch begin
    if (!sys_clk) begin
      payload_open = payload_enable;
      align_open = align_enable;
    end
  end

  assign clk_payload = sys_clk & payload_open;
  assign clk_align = sys_clk & align_open;

  // units under test
  packet_parser u_packet_parser (
    .clk            (sys_clk),
    .clk_payload    (clk_payload),
    .rst_n          (rst_n),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_data),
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

  align_ctrl u_align_ctrl (
    .clk           (clk_align),
    .clk_free      (sys_clk),
    .rst_n         (rst_n),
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
    .offsets       (OFFSETS),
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
    .fr_ready      (1'b1),
    .ser_busy      (1'b0),
    .overrun       (overrun),
    .ram0_men      (ram0_men),
    .ram0_wen      (ram0_wen),
    .ram0_ren      (ram0_ren),
    .ram0_addr     (ram0_addr),
    .ram0_din      (ram0_din),
    .ram0_dout     (ram0_dout),
    .ram1_men      (ram1_men),
    .ram1_wen      (ram1_wen),
    .ram1_ren      (ram1_ren),
    .ram1_addr     (ram1_addr),
    .ram1_din      (ram1_din),
    .ram1_dout     (ram1_dout),
    .align_busy    (align_busy)
  );

  sram_512x64 u_align_ram0 (
    .clk       (clk_align),
    .men       (ram0_men),
    .wen       (ram0_wen),
    .ren       (ram0_ren),
    .addr      (ram0_addr),
    .din       (ram0_din),
    .dout      (ram0_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  sram_512x64 u_align_ram1 (
    .clk       (clk_align),
    .men       (ram1_men),
    .wen       (ram1_wen),
    .ren       (ram1_ren),
    .addr      (ram1_addr),
    .din       (ram1_din),
    .dout      (ram1_dout),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0)
  );

  // the sheet as the bench expects it
  int          errors = 0;
  int          sheet_last = 0;
  int          tick_now = 0;
  bit          have [8];
  logic [63:0] sheet_data [8][256];
  logic [63:0] sheet_stagger = '0;

  // take the sheet's stagger table at its start, as the shadow registers do
  always @(posedge sys_clk) begin
    if (sheet_start) begin
      stagger <= sheet_stagger;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("sheet_end_tb: ERROR at %0t: %s", $time, what);
    end
  endtask

  // event counts
  int n_start = 0;
  int n_begin = 0;
  int n_order = 0;
  int n_good_end = 0;
  int n_eng_start = 0;
  int ar_taken = 0;
  int fw_count = 0;
  int fr_count = 0;
  logic [63:0] fire_sent [$];

  // line flags as align_ctrl announced them
  logic       seen_eng_first;
  logic [3:0] seen_row_blank;

  // Header fields of each started line, checked when its frame starts at
  // the next accepted tick, maybe in the next sheet.
  typedef struct packed {
    logic [7:0]  tick;
    logic        first;
    logic        last;
    logic        blank;
    logic [63:0] stagger_table;
  } frame_head_t;

  frame_head_t head_want [$];
  int          n_frame_start = 0;

  // the previous line's fire words, which the lanes read beside their own
  logic [63:0] ring_want [256];
  bit          ring_known = 1'b0;

  function automatic int wanted_line(input int t, input int row);
    return t - int'(OFFSETS[4*row +: 4]);
  endfunction

  function automatic bit row_in_range(input int t, input int row);
    return wanted_line(t, row) >= 0 && wanted_line(t, row) <= sheet_last;
  endfunction

  function automatic bit row_present(input int t, input int row);
    int line;
    line = wanted_line(t, row);
    return row_in_range(t, row) && line < 8 && have[line];
  endfunction

  always @(posedge sys_clk) begin
    if (sheet_start) n_start++;
    if (line_begin) n_begin++;
    if (line_order) n_order++;
    if (line_end && line_crc_ok) n_good_end++;
    if (eng_start) begin
      n_eng_start++;
      seen_eng_first = eng_first;
      seen_row_blank = eng_row_blank;
    end

    // compare each frame's header fields with those of its line
    if (frame_start) begin
      n_frame_start++;
      if (head_want.size() == 0) begin
        fail("frame started with no line waiting");
      end else begin
        frame_head_t want;
        want = head_want.pop_front();
        if (frame_tick !== want.tick) fail($sformatf("frame of tick %0d: frame_tick %0d", want.tick, frame_tick));
        if (frame_first !== want.first) fail($sformatf("frame of tick %0d: frame_first %b", want.tick, frame_first));
        if (frame_last !== want.last) fail($sformatf("frame of tick %0d: frame_last %b", want.tick, frame_last));
        if (frame_blank !== want.blank) fail($sformatf("frame of tick %0d: frame_blank %b, expected %b", want.tick, frame_blank, want.blank));
        if (frame_stagger !== want.stagger_table) begin
          fail($sformatf("frame of tick %0d: frame_stagger %h, its sheet's table %h", want.tick, frame_stagger, want.stagger_table));
        end
      end
    end

    // compare each lane word with the line that its row prints
    if (ar_valid && ar_ready) begin
      int row;
      logic [63:0] want;
      row = ar_taken / 64;
      want = row_present(tick_now, row) ? sheet_data[wanted_line(tick_now, row)][ar_taken] : 64'd0;
      if (ar_data !== want) begin
        fail($sformatf("tick %0d lane word %0d is %h, expected %h", tick_now, ar_taken, ar_data, want));
      end
      if (ring_known && ar_ring !== ring_want[ar_taken]) begin
        fail($sformatf("tick %0d fire buffer word %0d beside the lane word is %h, previous line wrote %h",
                       tick_now, ar_taken, ar_ring, ring_want[ar_taken]));
      end
      ar_taken++;
    end

    // the fire buffer hands the words back in order, a line at the tick after its own
    if (fw_valid) begin
      fire_sent.push_back(fw_data);
      fw_count++;
    end
    if (fr_valid) begin
      if (fr_count >= fire_sent.size()) begin
        fail("fire word read before it was written");
      end else if (fr_data !== fire_sent[fr_count]) begin
        fail($sformatf("fire word %0d read as %h, written as %h", fr_count, fr_data, fire_sent[fr_count]));
      end
      fr_count++;
    end
  end

  // engine stand-in: take the 256 lane words, then return 256 fire words
  // at one in four cycles, about the rate of six lanes
  always @(negedge sys_clk) begin
    ar_ready = eng_busy && ar_taken < LINE_WORDS;
  end

  task automatic run_engine();
    int          waited;
    logic [63:0] line_fire [256];
    ar_taken = 0;
    @(negedge sys_clk);
    eng_busy = 1'b1;
    waited = 0;
    while (ar_taken < LINE_WORDS && waited < 4000) begin
      @(negedge sys_clk);
      waited++;
    end
    if (ar_taken < LINE_WORDS) begin
      fail($sformatf("tick %0d: only %0d lane words", tick_now, ar_taken));
    end
    for (int k = 0; k < LINE_WORDS; k++) begin
      repeat (3) @(negedge sys_clk);
      fw_valid = 1'b1;
      fw_data = {$urandom, $urandom};
      line_fire[k] = fw_data;
      eng_done = k == LINE_WORDS - 1;
      @(negedge sys_clk);
      fw_valid = 1'b0;
      eng_done = 1'b0;
    end
    eng_busy = 1'b0;
    ring_want = line_fire;
    ring_known = 1'b1;
  endtask

  // packet building
  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc ^ word;
    for (int k = 0; k < 16; k++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  task automatic wait_parser();
    int waited;
    waited = 0;
    while ((fifo_words.size() != 0 || !fifo_empty || header_open || line_open || map_open || lw_valid) && waited < 20000) begin
      @(negedge sys_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("parser still busy");
    end
    repeat (8) @(negedge sys_clk);
  endtask

  // load a whole map, which clears MAP_ERROR
  task automatic send_map();
    logic [15:0] head0;
    logic [15:0] crc;
    logic [15:0] word;
    head0 = {4'h3, 12'd0};
    crc = crc16(crc16(16'hFFFF, head0), 16'd2048);
    fifo_words.push_back({1'b1, head0});
    fifo_words.push_back({1'b0, 16'd2048});
    fifo_words.push_back({1'b0, crc});
    crc = 16'hFFFF;
    for (int k = 0; k < 4 * 2048; k++) begin
      word = 16'($urandom);
      fifo_words.push_back({1'b0, word});
      crc = crc16(crc, word);
    end
    fifo_words.push_back({1'b0, crc});
    wait_parser();
    if (map_error) begin
      fail("MAP_ERROR still set after the map load");
    end
  endtask

  // send one line packet and check how the parser takes it
  task automatic send_line(input int number, input bit last, input bit accept);
    logic [15:0] head0;
    logic [15:0] crc;
    logic [15:0] word;
    logic [63:0] data [256];
    int          begins;
    int          orders;
    int          good_ends;
    begins = n_begin;
    orders = n_order;
    good_ends = n_good_end;
    head0 = {4'h1, last, 11'd0};
    crc = crc16(crc16(16'hFFFF, head0), 16'(number));
    fifo_words.push_back({1'b1, head0});
    fifo_words.push_back({1'b0, 16'(number)});
    fifo_words.push_back({1'b0, crc});
    crc = 16'hFFFF;
    for (int k = 0; k < 4 * LINE_WORDS; k++) begin
      word = 16'($urandom);
      data[k / 4][16*(k % 4) +: 16] = word;
      fifo_words.push_back({1'b0, word});
      crc = crc16(crc, word);
    end
    fifo_words.push_back({1'b0, crc});
    wait_parser();

    if (accept) begin
      if (n_begin - begins != 1 || n_good_end - good_ends != 1 || n_order != orders) begin
        fail($sformatf("line %0d not accepted (%0d begins, %0d good ends, %0d order errors)",
                       number, n_begin - begins, n_good_end - good_ends, n_order - orders));
      end
      have[number] = 1'b1;
      sheet_data[number] = data;
    end else if (n_begin != begins || n_order - orders != 1) begin
      fail($sformatf("line %0d not refused (%0d begins, %0d order errors)", number, n_begin - begins, n_order - orders));
    end
    $display("sheet_end_tb: line %0d%s %s, lines_done %0d", number, last ? " LAST" : "",
             (n_begin != begins) ? "accepted" : "refused", lines_done);
  endtask

  // Pulse a tick, check the frame that it sends and the line that it
  // starts. The frame is that of the line started at the tick before.
  task automatic run_tick(input int t, input bit starts);
    int started;
    int frames;
    int written;
    int waited;
    bit waiting;
    started = n_eng_start;
    frames = n_frame_start;
    written = fw_count;
    waiting = fr_count < fw_count;
    tick_now = t;
    @(negedge sys_clk);
    tick = 1'b1;
    @(negedge sys_clk);
    tick = 1'b0;
    repeat (2) @(negedge sys_clk);
    if (waiting && n_frame_start == frames) begin
      fail($sformatf("tick %0d sent no frame while a line waited", t));
    end
    if (!waiting && n_frame_start != frames) begin
      fail($sformatf("tick %0d sent a frame with no line waiting", t));
    end

    // above six lanes the line starts START_DELAY cycles after its tick
    repeat (START_DELAY) @(negedge sys_clk);

    if (n_eng_start != started && !starts) begin
      fail($sformatf("tick %0d started a line after the sheet's end", t));
    end
    if (n_eng_start == started && starts) begin
      fail($sformatf("tick %0d started no line", t));
    end

    // check the line flags and keep the frame's for the next tick
    if (n_eng_start != started) begin
      logic [3:0]  want_blank;
      frame_head_t want;
      want.tick = 8'(t);
      want.first = t == 0;
      want.last = t == sheet_last + MAX_OFFSET;
      want.blank = 1'b0;
      want.stagger_table = sheet_stagger;
      for (int r = 0; r < ROWS; r++) begin
        want_blank[r] = !row_present(t, r);
        if (row_in_range(t, r) && !row_present(t, r)) begin
          want.blank = 1'b1;
        end
      end
      head_want.push_back(want);
      if (seen_eng_first !== (t == 0)) fail($sformatf("tick %0d: eng_first %b", t, seen_eng_first));
      if (seen_row_blank !== want_blank) fail($sformatf("tick %0d: eng_row_blank %b, expected %b", t, seen_row_blank, want_blank));

      // run the line
      run_engine();
    end

    // wait until the previous line's frame has been read
    waited = 0;
    while (fr_count < written && waited < 2000) begin
      @(negedge sys_clk);
      waited++;
    end
    if (fr_count < written) begin
      fail($sformatf("tick %0d: %0d fire words of the previous line never read", t, written - fr_count));
    end
    repeat (6) @(negedge sys_clk);
    if (fr_count != written) begin
      fail($sformatf("tick %0d: %0d words of its own line read before the next tick", t, fr_count - written));
    end
    if (line_waiting !== (n_eng_start != started)) begin
      fail($sformatf("tick %0d: line_waiting %b after the line", t, line_waiting));
    end
    if (n_eng_start != started) begin
      $display("sheet_end_tb: tick %0d, row blanks %4b, eng_first %b, %0d frames sent, lines_done %0d",
               t, seen_row_blank, seen_eng_first, n_frame_start, lines_done);
    end else begin
      $display("sheet_end_tb: tick %0d, no line, %0d frames sent, lines_done %0d", t, n_frame_start, lines_done);
    end
  endtask

  // Run the ticks of a sheet, then check that it has ended. The first tick
  // after the sheet sends its last frame, unless the next sheet's tick 0
  // is left to do so.
  task automatic finish_sheet(input int from, input bit send_last);
    for (int t = from; t <= sheet_last + MAX_OFFSET; t++) begin
      run_tick(t, 1'b1);
    end
    repeat (10) @(negedge sys_clk);
    if (sheet_active) begin
      fail($sformatf("sheet still active after tick %0d", sheet_last + MAX_OFFSET));
    end
    if (lines_done !== 16'(sheet_last + MAX_OFFSET + 1)) begin
      fail($sformatf("lines_done %0d at the sheet's end, expected %0d", lines_done, sheet_last + MAX_OFFSET + 1));
    end
    if (send_last) begin
      run_tick(sheet_last + MAX_OFFSET + 1, 1'b0);
      if (fr_count != fw_count || head_want.size() != 0 || line_waiting) begin
        fail($sformatf("%0d fire words and %0d frames left after the tick that follows the sheet",
                       fw_count - fr_count, head_want.size()));
      end
    end
  endtask

  task automatic new_sheet(input int last, input logic [63:0] table_value);
    sheet_last = last;
    sheet_stagger = table_value;
    for (int l = 0; l < 8; l++) begin
      have[l] = 1'b0;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("sheet_end_tb: offsets 0, 1, 0, 3");
    repeat (4) @(negedge sys_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge sys_clk);
    send_map();

    // run a sheet whose LAST line arrives in time
    $display("sheet_end_tb: sheet 1, LAST line 1 in time");
    new_sheet(1, 64'h0123_4567_89ab_cdef);
    send_line(0, 1'b0, 1'b1);
    send_line(1, 1'b1, 1'b1);
    finish_sheet(0, 1'b1);

    // Send LAST line 4 after tick 0, while only line 2 may come. The parser
    // drops it, and align_ctrl must still end the sheet at tick 4 + 3.
    $display("sheet_end_tb: sheet 2, LAST line 4 too early");
    new_sheet(4, 64'h7f3b_1d95_e8c6_a420);
    send_line(0, 1'b0, 1'b1);
    send_line(1, 1'b0, 1'b1);
    run_tick(0, 1'b1);
    send_line(4, 1'b1, 1'b0);
    send_line(2, 1'b0, 1'b0);
    finish_sheet(1, 1'b0);

    // Start the next sheet from line 0 while sheet 2's last line waits. Its
    // tick 0 sends that frame, with sheet 2's fields and table.
    $display("sheet_end_tb: sheet 3, LAST line 0, its tick 0 sends sheet 2's last frame");
    new_sheet(0, 64'hfedc_ba98_7654_3210);
    send_line(0, 1'b1, 1'b1);
    if (!line_waiting) begin
      fail("sheet 2's last line not waiting at sheet 3's start");
    end
    finish_sheet(0, 1'b1);

    if (n_start != 3) begin
      fail($sformatf("%0d sheet starts, expected 3", n_start));
    end
    if (n_frame_start != n_eng_start) begin
      fail($sformatf("%0d frames for %0d lines", n_frame_start, n_eng_start));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
