// Line engine unit bench

`timescale 1ns/1ps

module line_engine_tb;

  import chinook_pkg::*;

  localparam int CASES = 14;
  localparam int CONFIG_WORDS = 25;
  localparam int LINES = 2;
  localparam int BUDGET = (NOZZLES + 80 * LANES) / LANES;

  // cap start ratio R for tick numbers 7 down to 0
  localparam logic [23:0] START_RATIO = {3'd7, 3'd3, 3'd5, 3'd1, 3'd6, 3'd2, 3'd4, 3'd0};

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // engine ports
  logic         start = 1'b0;
  logic         send = 1'b0;
  logic         first = 1'b0;
  logic [3:0]   row_blank = '0;
  logic [1:0]   mode = '0;
  logic [7:0]   gain = '0;
  logic [159:0] slot_limit = '0;
  logic         ar_valid = 1'b0;
  logic [63:0]  ar_data = '0;
  logic [63:0]  ar_ring = '0;
  logic         ar_ready;
  logic         fw_valid;
  logic [63:0]  fw_data;
  logic         done;
  logic         busy;
  logic [10:0]  line_cycles;
  logic [159:0] cap_limit;
  logic [175:0] cap_difference;
  logic [159:0] cap_start;
  logic [2:0]   cap_tick = '0;
  logic [3:0]   map_men;
  logic [3:0]   map_wen;
  logic [3:0]   map_ren;
  logic [35:0]  map_addr;
  logic [255:0] map_din;
  logic [255:0] map_dout;
  logic         map_write_mode = 1'b1;
  logic         mw_valid = 1'b0;
  logic [10:0]  mw_index = '0;
  logic [63:0]  mw_data = '0;
  logic         resid_men;
  logic         resid_wen;
  logic         resid_ren;
  logic [8:0]   resid_addr;
  logic [63:0]  resid_din;
  logic [63:0]  resid_dout;

  // residual preload through the BIST port
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [63:0]  bist_din = '0;

  line_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .send           (send),
    .first          (first),
    .row_blank      (row_blank),
    .mode           (mode),
    .gain           (gain),
    .slot_limit     (slot_limit),
    .ar_valid       (ar_valid),
    .ar_data        (ar_data),
    .ar_ring        (ar_ring),
    .ar_ready       (ar_ready),
    .fw_valid       (fw_valid),
    .fw_data        (fw_data),
    .done           (done),
    .busy           (busy),
    .line_cycles    (line_cycles),
    .cap_limit      (cap_limit),
    .cap_difference (cap_difference),
    .cap_start      (cap_start),
    .cap_tick       (cap_tick),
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
    .resid_dout     (resid_dout)
  );

  for (genvar b = 0; b < 4; b++) begin : g_map_ram
    sram_512x64 u_ram (
      .clk       (clk),
      .men       (map_men[b]),
      .wen       (map_wen[b]),
      .ren       (map_ren[b]),
      .addr      (map_addr[9*b +: 9]),
      .din       (map_din[64*b +: 64]),
      .dout      (map_dout[64*b +: 64]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (9'd0),
      .bist_din  (64'd0)
    );
  end

  sram_512x64 u_resid_ram (
    .clk       (clk),
    .men       (resid_men),
    .wen       (resid_wen),
    .ren       (resid_ren),
    .addr      (resid_addr),
    .din       (resid_din),
    .dout      (resid_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (1'b0),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // vectors
  logic [31:0] config_mem [CASES * CONFIG_WORDS];
  logic [63:0] map_mem [CASES * 2048];
  logic [63:0] resid0_mem [CASES * 512];
  logic [63:0] align_mem [CASES * LINES * 256];
  logic [63:0] fire_mem [CASES * LINES * 256];
  logic [63:0] resid_mem [CASES * LINES * 512];
  logic [31:0] case_count [1];

  int errors = 0;
  int cycle = 0;
  int line_index = 0;
  int fire_count = 0;
  int resid_count = 0;
  int rate = 0;
  bit feeding = 1'b0;
  int feed_word = 0;
  int feed_wait = 0;
  bit took = 1'b0;
  bit checking = 1'b1;

  // The line before, whose fire words the fire buffer holds beside the
  // input words, and whose totals decide its cap. None after a reset.
  int prior_index = -1;
  int prior_tick = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Drive the align stream with words two to four cycles apart, as the
  // slot arbiter gives them while ar_ready stays high.
  always @(negedge clk) begin
    if (took) begin
      feed_word++;
      ar_valid = 1'b0;
      case (rate)
        1: feed_wait = 3;
        2: feed_wait = 1;
        default: feed_wait = 1 + ($urandom % 3);
      endcase
    end
    if (feeding && !ar_valid && feed_word < 256) begin
      if (feed_wait > 1) begin
        feed_wait--;
      end else begin
        ar_valid = 1'b1;
        ar_data = align_mem[line_index * 256 + feed_word];
        ar_ring = (prior_index < 0) ? {$urandom, $urandom} : fire_mem[prior_index * 256 + feed_word];
      end
    end
    took = ar_valid && ar_ready;
  end

  // check fire words and residual writes against the model
  always @(negedge clk) begin
    if (rst_n && checking) begin
      if (fw_valid) begin
        if (fire_count >= 256) begin
          fail("fire word beyond 256");
        end else if (fw_data !== fire_mem[line_index * 256 + fire_count]) begin
          fail($sformatf("fire word %0d is %h, model %h", fire_count, fw_data, fire_mem[line_index * 256 + fire_count]));
        end
        if (done !== (fire_count == 255)) begin
          fail($sformatf("done is %b with fire word %0d", done, fire_count));
        end
        fire_count++;
      end else if (done) begin
        fail("done without a fire word");
      end
      if (resid_men && resid_wen) begin
        if (resid_ren) begin
          fail("residual read and write together");
        end
        if (resid_count >= 512) begin
          fail("residual write beyond 512");
        end else if (resid_addr !== 9'(resid_count)) begin
          fail($sformatf("residual write to %0d, expected word %0d", resid_addr, resid_count));
        end else if (resid_din !== resid_mem[line_index * 512 + resid_count]) begin
          fail($sformatf("residual word %0d is %h, model %h", resid_count, resid_din, resid_mem[line_index * 512 + resid_count]));
        end
        resid_count++;
      end
      if (!map_write_mode && |map_wen) begin
        fail("map write while printing");
      end
      if (fw_valid && done && resid_count != 512) begin
        fail($sformatf("%0d residual words written by done", resid_count));
      end
    end
  end

  // check that line_cycles changes only in the cycle after done
  logic [10:0] held_cycles = '0;
  bit          was_done = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !was_done && line_cycles !== held_cycles) begin
      fail($sformatf("line_cycles changed from %0d to %0d between lines", held_cycles, line_cycles));
    end
    held_cycles = line_cycles;
    was_done = done;
    if (rst_n && ar_ready && feed_word >= 256 && feeding) begin
      fail("ar_ready after the last align word");
    end
  end

  // start a line and cut it short with a reset
  task automatic abort_line();
    int cut;
    cut = 200 + ($urandom % 600);
    rate = 0;
    line_index = 0;
    feed_word = 0;
    feed_wait = 2;
    checking = 1'b0;
    @(negedge clk);
    start = 1'b1;
    send = 1'b1;
    @(negedge clk);
    start = 1'b0;
    send = 1'b0;
    feeding = 1'b1;
    repeat (cut) @(negedge clk);
    rst_n = 1'b0;
    feeding = 1'b0;
    ar_valid = 1'b0;
    took = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || fw_valid || resid_men || |map_men || ar_ready || line_cycles != 0 || cap_limit != '0 || cap_difference != '0 ||
        cap_start != '0) begin
      fail("outputs not cleared by reset");
    end
    rst_n = 1'b1;
    checking = 1'b1;
    held_cycles = '0;
    prior_index = -1;
    $display("line cut by reset after %0d cycles", cut);
    repeat (3) @(negedge clk);
  endtask

  task automatic load_case(input int c);
    // write the map through the engine's pass-through
    map_write_mode = 1'b1;
    for (int k = 0; k < 2048; k++) begin
      @(negedge clk);
      mw_valid = 1'b1;
      mw_index = 11'(k);
      mw_data = map_mem[c * 2048 + k];
    end
    @(negedge clk);
    mw_valid = 1'b0;
    map_write_mode = 1'b0;

    // preload the residual
    for (int a = 0; a < 512; a++) begin
      @(negedge clk);
      bist_en = 1'b1;
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(a);
      bist_din = resid0_mem[c * 512 + a];
    end
    @(negedge clk);
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
  endtask

  // The previous line's limits, limit - total and first balance, as its
  // frame leaves them to the deciders. The accumulator starts at
  // (total * R) >> 3, with R = 0, 4, 2, 6, 1, 5, 3, 7 by the line's tick
  // number mod 8; the product is taken before the shift.
  task automatic check_totals(input int c, input int line);
    logic [159:0] want_limit;
    logic [175:0] want_difference;
    logic [159:0] want_start;
    int           total [16];
    int           limit;
    int           offset;
    want_limit = '0;
    want_difference = '0;
    want_start = '0;
    if (prior_index >= 0) begin
      for (int j = 0; j < 16; j++) begin
        total[j] = 0;
      end
      for (int n = 0; n < NOZZLES; n++) begin
        if (fire_mem[prior_index * 256 + n / 32][2 * (n % 32) +: 2] != 2'd0) begin
          total[n % 16]++;
        end
      end
      for (int j = 0; j < 16; j++) begin
        limit = config_mem[(prior_index / LINES) * CONFIG_WORDS + 5 + j][9:0];
        if (limit > 512) begin
          limit = 512;
        end
        offset = (total[j] * int'(START_RATIO[3 * (prior_tick % 8) +: 3])) >> 3;
        want_limit[10*j +: 10] = 10'(limit);
        want_difference[11*j +: 11] = 11'(limit - total[j]);
        want_start[10*j +: 10] = 10'(offset + limit - total[j]);
      end
    end
    if (cap_limit !== want_limit) begin
      fail($sformatf("case %0d line %0d: previous line's limits %h, expected %h", c, line, cap_limit, want_limit));
    end
    if (cap_difference !== want_difference) begin
      fail($sformatf("case %0d line %0d: previous line's limit - total %h, expected %h", c, line, cap_difference, want_difference));
    end
    if (cap_start !== want_start) begin
      fail($sformatf("case %0d line %0d: previous line's first balance %h, expected %h", c, line, cap_start, want_start));
    end
  endtask

  task automatic run_line(input int c, input int line);
    int start_cycle;
    int waited;
    int carried;
    line_index = c * LINES + line;
    fire_count = 0;
    resid_count = 0;
    feed_word = 0;
    feed_wait = 2 + ($urandom % 8);
    mode = config_mem[c * CONFIG_WORDS][1:0];
    gain = config_mem[c * CONFIG_WORDS + 1][7:0];
    first = (line == 0) ? config_mem[c * CONFIG_WORDS + 2][0] : 1'b0;
    row_blank = config_mem[c * CONFIG_WORDS + 3][4*line +: 4];
    rate = config_mem[c * CONFIG_WORDS + 4];
    for (int j = 0; j < 16; j++) begin
      slot_limit[10*j +: 10] = config_mem[c * CONFIG_WORDS + 5 + j][9:0];
    end
    carried = config_mem[c * CONFIG_WORDS + 23 + line];
    cap_tick = 3'(prior_tick);

    // Send the previous line's frame, which hands its totals to the
    // deciders, START_DELAY cycles before the start as align_ctrl does.
    if (START_DELAY > 0) begin
      @(negedge clk);
      send = 1'b1;
      @(negedge clk);
      send = 1'b0;
      repeat (START_DELAY - 1) @(negedge clk);
    end

    // pulse start, then feed the align stream
    @(negedge clk);
    start = 1'b1;
    send = START_DELAY == 0;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    send = 1'b0;
    feeding = 1'b1;

    // Change every setting once the start has been taken. The line must
    // still follow the values that came with its start pulse.
    mode = ~mode;
    gain = ~gain;
    first = ~first;
    row_blank = ~row_blank;
    slot_limit = ~slot_limit;
    if (!busy) begin
      fail("busy not set after start");
    end

    waited = 0;
    while (!done && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    feeding = 1'b0;
    if (!done) begin
      fail("no done");
    end
    @(negedge clk);
    if (busy) begin
      fail("busy still set after done");
    end
    if (fire_count != 256) begin
      fail($sformatf("%0d fire words", fire_count));
    end
    if (resid_count != 512) begin
      fail($sformatf("%0d residual words", resid_count));
    end
    if (cycle - 1 - start_cycle > BUDGET) begin
      fail($sformatf("start to done %0d cycles, budget %0d", cycle - 1 - start_cycle, BUDGET));
    end
    check_totals(c, line);
    carried_words += carried;
    $display("case %0d line %0d: mode %0d gain %0d first %0b blank %4b rate %0d, start to done %0d cycles, line_cycles %0d, %0d words carry removed density, errors %0d",
             c, line, ~mode, ~gain, ~first, ~row_blank, rate, cycle - 1 - start_cycle, line_cycles, carried, errors);
    prior_index = line_index;
    prior_tick = config_mem[c * CONFIG_WORDS + 21] + line;

    // wait a random gap before the next line
    repeat ($urandom % 20) @(negedge clk);
  endtask

  string vectors;
  string vector_files [7] = '{"cases", "cfg", "map", "resid0", "align", "fire", "resid"};
  int    carried_words = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/engine/vectors";
    end

    // stop on a missing vector file, which $readmemh only warns about
    foreach (vector_files[f]) begin
      int fd;
      fd = $fopen({vectors, "/", vector_files[f], ".hex"}, "r");
      if (fd == 0) begin
        $display("BENCH FAIL: no vector file %s/%s.hex", vectors, vector_files[f]);
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({vectors, "/cfg.hex"}, config_mem);
    $readmemh({vectors, "/map.hex"}, map_mem);
    $readmemh({vectors, "/resid0.hex"}, resid0_mem);
    $readmemh({vectors, "/align.hex"}, align_mem);
    $readmemh({vectors, "/fire.hex"}, fire_mem);
    $readmemh({vectors, "/resid.hex"}, resid_mem);
    $readmemh({vectors, "/cases.hex"}, case_count);
    if (case_count[0] != CASES) begin
      $display("BENCH FAIL: vectors hold %0d cases, the bench runs %0d", case_count[0], CASES);
      $finish;
    end
    $display("line engine bench, %0d lanes, %0d cases of %0d lines, budget %0d cycles", LANES, CASES, LINES, BUDGET);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      if (config_mem[c * CONFIG_WORDS + 22][0]) begin
        abort_line();
      end
      load_case(c);
      for (int line = 0; line < LINES; line++) begin
        run_line(c, line);
      end
    end

    // the removed density of a capped line must have been checked somewhere
    if (carried_words == 0) begin
      fail("no line read removed density");
    end
    $display("%0d checked words carry the previous line's removed density", carried_words);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
