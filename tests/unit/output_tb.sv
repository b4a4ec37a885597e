// Output path testbench

`timescale 1ns/1ps

module output_tb;

  import chinook_pkg::*;

  localparam real SYS_HALF = 4.255;
  localparam real RX_HALF = 5.0;
  localparam int  ENGINE_LATENCY = 30;
  localparam int  ENGINE_WINDOW = 8;
  localparam int  START_LIMIT = 60;
  localparam int  END_LIMIT = 1440;
  localparam int  STRIKE_LIMIT = 4;
  localparam int  TRAIN_CYCLES = STROBE_PITCH * (PHASES - 1) + STROBE_WIDTH;
  localparam int  MAX_LINES = 16;

  // cap start ratio R for tick numbers 7 down to 0
  localparam logic [23:0] START_RATIO = {3'd7, 3'd3, 3'd5, 3'd1, 3'd6, 3'd2, 3'd4, 3'd0};

  // bench settings, overridden by plusargs
  int lanes = 8;
  int tick_period = 1468;

  logic sys_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(SYS_HALF) sys_clk = ~sys_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;

  // clock root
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
  logic align_busy;
  logic rst_sys_n;
  logic rst_rx_n;
  logic tx_clk;
  logic tx_rise;
  logic tx_run;
  logic en_fire_req;
  logic mbist_mode = 1'b0;
  logic [8:0] mbist_status = 9'd0;

  // parser side, driven by the bench
  logic        sheet_start = 1'b0;
  logic        line_begin = 1'b0;
  logic [15:0] line_num = 16'd0;
  logic        line_last = 1'b0;
  logic        lw_valid = 1'b0;
  logic [1:0]  lw_row = 2'd0;
  logic [5:0]  lw_word = 6'd0;
  logic [63:0] lw_data = 64'd0;
  logic        lw_ready;
  logic        line_end = 1'b0;
  logic        line_open = 1'b0;
  logic        line_crc_ok = 1'b0;
  logic        sheet_active;
  logic [15:0] lines_done;
  logic [15:0] offsets = 16'd0;
  logic        tick = 1'b0;
  logic        tick_taken;
  logic        overrun;

  // engine side
  logic        eng_start;
  logic        eng_first;
  logic [3:0]  eng_row_blank;
  logic        ar_valid;
  logic [63:0] ar_data;
  logic [63:0] ar_ring;
  logic        ar_ready;
  logic        fw_valid;
  logic [63:0] fw_data;
  logic        eng_done;
  logic        eng_busy;
  logic [10:0] line_cycles;

  // serializer side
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
  logic        fault_n = 1'b1;
  logic [63:0] stagger = 64'd0;
  logic [159:0] cap_limit;
  logic [175:0] cap_difference;
  logic [159:0] cap_start;
  logic [12:0] status;
  logic [11:0] status_low = 12'h5a3;
  logic [23:0] fire_data;
  logic [7:0]  phase_strobe;
  logic        fault_seen;

  // align SRAM pins
  logic        ram0_men;
  logic        ram0_wen;
  logic        ram0_ren;
  logic [8:0]  ram0_addr;
  logic [63:0] ram0_din;
  logic [63:0] ram0_dout;
  logic        ram1_men;
  logic        ram1_wen;
  logic        ram1_ren;
  logic [8:0]  ram1_addr;
  logic [63:0] ram1_din;
  logic [63:0] ram1_dout;

  assign status = {sheet_active, status_low};

  clock_reset u_clock_reset (
    .sys_clk        (sys_clk),
    .rx_clk         (rx_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (mbist_mode),
    .en_lane_req    (sheet_active | eng_busy | line_waiting),
    .en_map_req     (1'b0),
    .en_resid_req   (1'b0),
    .en_fire_req    (en_fire_req),
    .en_align_req   (align_busy | line_open),
    .en_config_req  (1'b0),
    .en_payload_req (1'b0),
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
    .tx_clk         (tx_clk),
    .tx_rise        (tx_rise)
  );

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
    .en_fire_req   (en_fire_req)
  );

  int errors = 0;
  int cycle = 0;
  int align_edges = 0;
  int align_before;

  always @(posedge clk_align) align_edges++;

  always @(posedge sys_clk) cycle <= cycle + 1;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("  FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sys_clk);
  endtask

  // sheet plan, read by the frame checker
  int          sheet_serial = 0;
  int          plan_offset [ROWS];
  int          plan_last = 0;
  logic        plan_good [MAX_LINES];
  logic        plan_sent [MAX_LINES];
  logic [63:0] plan_stagger = 64'd0;
  int          plan_limit [PHASES];

  // line content, one word per row and word of a line
  function automatic logic [63:0] line_word(input int line, input int row, input int word);
    logic [31:0] mix;
    logic [15:0] serial;
    mix = line * 32'h9e3779b1 + row * 32'h85ebca6b + word * 32'hc2b2ae35;
    serial = sheet_serial;
    return {8'(line) ^ 8'h5a, 2'(row), 6'(word), serial, mix};
  endfunction

  function automatic int max_offset();
    int value;
    value = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (plan_offset[r] > value) begin
        value = plan_offset[r];
      end
    end
    return value;
  endfunction

  function automatic logic row_in_range(input int frame, input int row);
    int line;
    line = frame - plan_offset[row];
    return (line >= 0) && (line <= plan_last);
  endfunction

  function automatic logic row_available(input int frame, input int row);
    int line;
    line = frame - plan_offset[row];
    if (!row_in_range(frame, row)) begin
      return 1'b0;
    end
    return plan_sent[line] && plan_good[line];
  endfunction

  // Engine stand-in: passes each lane word through at LANES nozzles a cycle.
  // It checks the fire buffer word read beside each lane word against the
  // line before, and counts each position's drops for the cap. When the
  // line's frame starts it hands on, as phase_cap does, each position's
  // limit, limit - total and first balance, the accumulator's start plus
  // limit - total.
  logic [63:0]      engine_words [LINE_WORDS];
  logic [63:0]      prior_words [LINE_WORDS];
  logic             prior_known;
  logic [15:0][9:0] line_count;
  logic [15:0][9:0] line_limit;
  int               engine_in;
  int               engine_out;
  int               engine_credit;
  int               engine_wait;
  int               engine_count;
  int               ring_checked = 0;
  int               ring_wrong = 0;

  assign ar_ready = eng_busy && (engine_in < LINE_WORDS) && (engine_in - engine_out < ENGINE_WINDOW);

  function automatic logic [15:0][9:0] add_drops(input logic [15:0][9:0] counts, input logic [63:0] word);
    for (int i = 0; i < 32; i++) begin
      if (word[2*i +: 2] != 2'd0) begin
        counts[i % 16] = counts[i % 16] + 10'd1;
      end
    end
    return counts;
  endfunction

  // start of an over-limit position's accumulator for the line's tick
  // The product is taken before the shift by three, so no bit of it is lost.
  function automatic int cap_offset(input int total, input int tick_number);
    return (total * int'(START_RATIO[3 * (tick_number % 8) +: 3])) >> 3;
  endfunction

  function automatic int clamped_limit(input int position);
    int value;
    value = plan_limit[stagger[4*position +: 4]];
    return (value > 512) ? 512 : value;
  endfunction

  always @(posedge clk_lane or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      eng_busy <= 1'b0;
      eng_done <= 1'b0;
      fw_valid <= 1'b0;
      fw_data <= 64'd0;
      line_cycles <= 11'd0;
      engine_in <= 0;
      engine_out <= 0;
      engine_credit <= 0;
      engine_wait <= 0;
      engine_count <= 0;
      prior_known <= 1'b0;
      line_count <= '0;
      line_limit <= '0;
      cap_limit <= '0;
      cap_difference <= '0;
      cap_start <= '0;
    end else begin
      fw_valid <= 1'b0;
      eng_done <= 1'b0;
      if (frame_start) begin
        for (int j = 0; j < PHASES; j++) begin
          cap_limit[10*j +: 10] <= line_limit[j];
          cap_difference[11*j +: 11] <= 11'(int'(line_limit[j]) - int'(line_count[j]));
          cap_start[10*j +: 10] <= 10'(cap_offset(line_count[j], frame_tick) + int'(line_limit[j]) - int'(line_count[j]));
        end
      end
      if (eng_start) begin
        eng_busy <= 1'b1;
        engine_in <= 0;
        engine_out <= 0;
        engine_credit <= 0;
        engine_wait <= ENGINE_LATENCY;
        engine_count <= 0;
        line_count <= '0;
        for (int j = 0; j < PHASES; j++) begin
          line_limit[j] <= 10'(clamped_limit(j));
        end
      end else if (eng_busy) begin
        engine_count <= engine_count + 1;
        if (ar_valid && ar_ready) begin
          engine_words[engine_in] <= ar_data;
          engine_in <= engine_in + 1;
          if (prior_known) begin
            ring_checked++;
            if (ar_ring !== prior_words[engine_in]) begin
              ring_wrong++;
              if (ring_wrong <= 3) begin
                $display("  fire buffer word %0d beside the lane word is %h, the line before wrote %h", engine_in, ar_ring, prior_words[engine_in]);
              end
            end
          end
        end
        if (engine_wait > 0) begin
          engine_wait <= engine_wait - 1;
        end else if (engine_out < engine_in) begin
          if (engine_credit + lanes >= 32) begin
            fw_valid <= 1'b1;
            fw_data <= engine_words[engine_out];
            prior_words[engine_out] <= engine_words[engine_out];
            line_count <= add_drops(line_count, engine_words[engine_out]);
            engine_out <= engine_out + 1;
            engine_credit <= engine_credit + lanes - 32;
            if (engine_out == LINE_WORDS - 1) begin
              eng_done <= 1'b1;
              eng_busy <= 1'b0;
              prior_known <= 1'b1;
              line_cycles <= 11'(engine_count - ENGINE_LATENCY);
            end
          end else begin
            engine_credit <= engine_credit + lanes;
          end
        end
      end
    end
  end

  // ticks: a free-running encoder plus injected extra ticks
  logic ticks_on = 1'b0;
  int   tick_phase = 0;
  logic inject_tick = 1'b0;
  int   tick_count = 0;
  int   last_tick_cycle = 0;

  int   taken_cycle = 0;
  int   taken_count = 0;

  always @(posedge sys_clk) begin
    if (tick_taken) begin
      taken_cycle = cycle;
      taken_count++;
    end
  end

  // Wait a number of cycles after the last accepted tick. At more than six
  // lanes a line starts START_DELAY cycles after its tick, while its frames
  // and strobe trains keep to the tick.
  task automatic wait_after_tick(input int count);
    while (cycle < taken_cycle + count) begin
      @(negedge sys_clk);
    end
  endtask

  // wait for the next accepted tick, checking that the strobes stay low
  task automatic strobes_low_until_tick(input string what);
    int seen;
    seen = taken_count;
    while (taken_count == seen) begin
      check(phase_strobe == 8'd0, what);
      @(negedge sys_clk);
    end
  endtask

  initial begin
    forever begin
      @(negedge sys_clk);
      tick = (ticks_on && ((cycle - tick_phase) % tick_period == 0)) || inject_tick;
      inject_tick = 1'b0;
      if (tick) begin
        tick_count++;
        last_tick_cycle = cycle;
      end
    end
  end

  // count line starts, frame starts and overruns
  int starts = 0;
  int sheet_start_base = 0;
  int starts_outside = 0;
  int frame_starts = 0;
  int overruns = 0;
  int frames_in_sheet = 0;

  always @(negedge sys_clk) begin
    if (eng_start) begin
      for (int r = 0; r < ROWS; r++) begin
        check(eng_row_blank[r] == !row_available(starts - sheet_start_base, r),
              $sformatf("tick %0d row %0d blank flag %b", starts - sheet_start_base, r, eng_row_blank[r]));
      end
      check(eng_first == (starts == sheet_start_base), "eng_first marks tick 0");
      starts++;
      if (!sheet_active) begin
        starts_outside++;
      end
    end
    if (frame_start) begin
      frame_starts++;
    end
    if (overrun) begin
      overruns++;
    end
  end

  // Watch the fire buffer at the SRAM pins. A word that the lanes write
  // must have been read by the serializer since its last write, each stream
  // keeps to its time slots, and the word queue holds at most two words of
  // each parity. The slot phase has moved on by one when the access reaches
  // the pins.
  logic ring_unread [FIRE_WORDS];
  int   ring_level = 0;
  int   ring_peak = 0;
  int   ring_writes = 0;
  int   ring_reads = 0;
  int   fw_peak = 0;

  initial begin
    for (int k = 0; k < FIRE_WORDS; k++) begin
      ring_unread[k] = 1'b0;
    end
  end

  task automatic ram_access(input int ram, input logic wen, input logic [8:0] addr, input logic [2:0] slot);
    int  word;
    bit  fire_write;
    bit  parser_write;
    bit  serial_read;
    word = 2 * (int'(addr) - FIRE_BASE / 2) + (ram == 0 ? 1 : 0);
    fire_write = wen && (slot == 3'd0 || slot == (ram == 0 ? 3'd2 : 3'd4));
    parser_write = wen && slot == (ram == 0 ? 3'd6 : 3'd2);
    serial_read = !wen && slot == (ram == 0 ? 3'd4 : 3'd6);
    if (wen && !fire_write && !parser_write) begin
      check(1'b0, $sformatf("align RAM %0d write at address %0d outside its slots (phase %0d)", ram, addr, slot));
    end
    if (!wen && slot[0] == 1'b0 && !serial_read) begin
      check(1'b0, $sformatf("align RAM %0d read at address %0d outside its slots (phase %0d)", ram, addr, slot));
    end
    if (parser_write && addr >= FIRE_BASE / 2) begin
      check(1'b0, $sformatf("parser write into fire buffer word %0d", word));
    end
    if (fire_write) begin
      if (addr < FIRE_BASE / 2) begin
        check(1'b0, $sformatf("fire word written below the fire buffer, address %0d", addr));
      end else begin
        if (ring_unread[word]) begin
          check(1'b0, $sformatf("fire buffer word %0d written before the serializer read it", word));
        end else begin
          ring_level++;
        end
        ring_unread[word] = 1'b1;
        ring_writes++;
      end
    end
    if (serial_read) begin
      if (addr < FIRE_BASE / 2) begin
        check(1'b0, $sformatf("serializer read below the fire buffer, address %0d", addr));
      end else begin
        if (!ring_unread[word]) begin
          check(1'b0, $sformatf("serializer read fire buffer word %0d, which holds no unsent line", word));
        end else begin
          ring_level--;
        end
        ring_unread[word] = 1'b0;
        ring_reads++;
      end
    end
    if (ring_level > ring_peak) begin
      ring_peak = ring_level;
    end
  endtask

  always @(posedge clk_align) begin
    if (rst_sys_n && ram0_men) begin
      ram_access(0, ram0_wen, ram0_addr, u_align_ctrl.phase);
    end
    if (rst_sys_n && ram1_men) begin
      ram_access(1, ram1_wen, ram1_addr, u_align_ctrl.phase);
    end
  end

  always @(negedge sys_clk) begin
    if (u_align_ctrl.fw_even_fill + u_align_ctrl.fw_odd_fill > fw_peak) begin
      fw_peak = u_align_ctrl.fw_even_fill + u_align_ctrl.fw_odd_fill;
    end
    if (u_align_ctrl.fw_even_fill > 2 || u_align_ctrl.fw_odd_fill > 2) begin
      check(1'b0, "fire word queue overflow");
    end
  end

  // capture beats as a drive chip would, with the value from before the edge
  logic [23:0] fire_before;
  logic [23:0] beats [FRAME_BEATS];
  int          rises = 0;
  int          frame_rise_cycle = 0;
  int          frame_last_cycle = 0;

  always @(negedge sys_clk) fire_before = fire_data;

  always @(posedge tx_clk) begin
    if (rises == 0) begin
      frame_rise_cycle = cycle;
    end
    if (rises >= 1 && rises <= FRAME_BEATS) begin
      beats[rises - 1] = fire_before;
    end
    rises++;
    frame_last_cycle = cycle;
  end

  // check every completed frame against the sheet plan
  logic        expect_fault [MAX_LINES];
  logic        check_faults = 1'b0;
  int          frames_checked = 0;
  int          pauses = 0;
  int          worst_start = 0;
  int          worst_end = 0;
  logic        run_was = 1'b0;
  logic        hold_check = 1'b0;
  int          frame_tick_cycle;
  int          capped_frames = 0;
  int          capped_drops = 0;

  task automatic check_frame();
    logic        any_blank;
    logic [63:0] word;
    logic [23:0] expected;
    logic [16415:0] stream;
    int          frame;
    int          bad_beats;
    int          start_delay;
    int          end_delay;
    int          total;
    int          limit;
    int          balance;
    int          removed;

    frame = frames_in_sheet;
    frames_in_sheet++;
    frames_checked++;
    start_delay = frame_rise_cycle - frame_tick_cycle;
    end_delay = frame_last_cycle - frame_tick_cycle;
    if (start_delay > worst_start) begin
      worst_start = start_delay;
    end
    if (end_delay > worst_end) begin
      worst_end = end_delay;
    end
    check(rises == FRAME_BEATS + 1, $sformatf("frame %0d has %0d tx_clk rises", frame, rises));
    check(start_delay <= START_LIMIT, $sformatf("frame %0d starts %0d cycles after its tick", frame, start_delay));
    check(end_delay <= END_LIMIT, $sformatf("frame %0d ends %0d cycles after its tick", frame, end_delay));

    // build the expected line
    stream = '0;
    any_blank = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_in_range(frame, r) && !row_available(frame, r)) begin
        any_blank = 1'b1;
      end
      for (int w = 0; w < ROW_WORDS; w++) begin
        word = row_available(frame, r) ? line_word(frame - plan_offset[r], r, w) : 64'd0;
        stream[64 * (ROW_WORDS * r + w) +: 64] = word;
      end
    end

    // Cap each position over its limit with the line's own totals. Drop k
    // of T is kept when the accumulator, raised by the limit, reaches T.
    removed = 0;
    for (int j = 0; j < PHASES; j++) begin
      total = 0;
      for (int n = j; n < NOZZLES; n += PHASES) begin
        if (stream[2*n +: 2] != 2'd0) begin
          total++;
        end
      end
      limit = plan_limit[plan_stagger[4*j +: 4]];
      if (limit > 512) begin
        limit = 512;
      end
      if (total > limit) begin
        balance = cap_offset(total, frame);
        for (int n = j; n < NOZZLES; n += PHASES) begin
          if (stream[2*n +: 2] != 2'd0) begin
            balance += limit;
            if (balance >= total) begin
              balance -= total;
            end else begin
              stream[2*n +: 2] = 2'd0;
              removed++;
            end
          end
        end
      end
    end
    if (removed > 0) begin
      capped_frames++;
      capped_drops += removed;
    end

    // header
    check(beats[0][23:16] == 8'(frame), $sformatf("frame %0d tick field %0d", frame, beats[0][23:16]));
    check(beats[0][14] == any_blank, $sformatf("frame %0d BLANK %b, expected %b", frame, beats[0][14], any_blank));
    check(beats[0][13] == (frame == plan_last + max_offset()), $sformatf("frame %0d LAST %b", frame, beats[0][13]));
    check(beats[0][12] == (frame == 0), $sformatf("frame %0d FIRST %b", frame, beats[0][12]));
    if (check_faults) begin
      check(beats[0][15] == expect_fault[frame], $sformatf("frame %0d FAULT %b, expected %b", frame, beats[0][15], expect_fault[frame]));
    end
    check(beats[0][11:0] == {plan_stagger[3:0], plan_stagger[7:4], plan_stagger[11:8]}, $sformatf("frame %0d beat 0 stagger", frame));
    for (int i = 0; i < 6; i++) begin
      check(beats[1][23 - 4 * i -: 4] == plan_stagger[4 * (3 + i) +: 4], $sformatf("frame %0d beat 1 entry %0d", frame, 3 + i));
      check(beats[2][23 - 4 * i -: 4] == plan_stagger[4 * (9 + i) +: 4], $sformatf("frame %0d beat 2 entry %0d", frame, 9 + i));
    end

    // data beats
    bad_beats = 0;
    for (int k = 0; k < DATA_BEATS; k++) begin
      expected = stream[24 * k +: 24];
      if (beats[HEADER_BEATS + k] !== expected) begin
        if (bad_beats < 3) begin
          $display("  beat %0d of frame %0d is %h, expected %h", HEADER_BEATS + k, frame, beats[HEADER_BEATS + k], expected);
        end
        bad_beats++;
      end
    end
    check(bad_beats == 0, $sformatf("frame %0d has %0d wrong data beats", frame, bad_beats));
    $display("  frame %0d: start +%0d, end +%0d cycles, header %h %h %h, %0d drops capped", frame, start_delay, end_delay,
             beats[0], beats[1], beats[2], removed);
  endtask

  always @(negedge sys_clk) begin
    if (tx_run && !run_was && rises == 0) begin
      frame_tick_cycle = taken_cycle;
    end
    if (!tx_run && run_was) begin
      if (rises >= FRAME_BEATS + 1) begin
        check(fire_data == beats[FRAME_BEATS - 1], "last beat held while tx_clk is high");
        check_frame();
        rises = 0;
        hold_check = 1'b1;
      end else begin
        pauses++;
      end
    end else if (hold_check) begin
      check(fire_data == beats[FRAME_BEATS - 1], "last beat held on the edge that lowers tx_clk");
      hold_check = 1'b0;
    end
    run_was = tx_run;
  end

  // check idle output between frames
  int          idle_checks = 0;
  int          idle_run = 0;
  logic [23:0] idle_word = 24'd0;
  logic [23:0] idle_older = 24'd0;

  always @(negedge sys_clk) begin
    if (rst_sys_n && !tx_run && !tx_clk && !mbist_mode && rises == 0) begin
      idle_run++;
    end else begin
      idle_run = 0;
    end
    if (idle_run >= 4) begin
      idle_checks++;
      // accept the status of one or two cycles before, since it loads on launch edges only
      check(fire_data == idle_word || fire_data == idle_older, "idle fire_data shows line_cycles and status");
    end
    idle_older = idle_word;
    idle_word = {line_cycles, status};
  end

  // check each strobe train against the phase pattern
  logic train_on = 1'b0;
  int   train_pos = 0;
  int   train_errors = 0;
  int   trains = 0;
  int   train_delay = 0;
  logic strobe_check = 1'b1;
  logic [7:0] strobe_expected;

  function automatic logic [7:0] strobe_pattern(input int position);
    logic [7:0] pins;
    pins = 8'd0;
    for (int p = 0; p < PHASES; p++) begin
      if (position >= STROBE_PITCH * p && position < STROBE_PITCH * p + STROBE_WIDTH) begin
        pins[p % 8] = 1'b1;
      end
    end
    return pins;
  endfunction

  always @(negedge sys_clk) begin
    if (!train_on && phase_strobe != 8'd0) begin
      train_on = 1'b1;
      train_pos = 0;
      trains++;
      train_delay = cycle - last_tick_cycle;
    end
    if (train_on) begin
      strobe_expected = strobe_pattern(train_pos);
      if (strobe_check && phase_strobe !== strobe_expected) begin
        if (train_errors < 3) begin
          $display("  strobe %b at train cycle %0d, expected %b", phase_strobe, train_pos, strobe_expected);
        end
        train_errors++;
      end
      train_pos++;
      if (train_pos == TRAIN_CYCLES + 8) begin
        train_on = 1'b0;
      end
    end
  end

  // count fault reports
  int fault_pulses = 0;

  always @(negedge sys_clk) begin
    if (fault_seen) begin
      fault_pulses++;
    end
  end

  // send one line as the parser would, one word every few cycles
  // line_open stands for the parser's header and line states, which request
  // the align clock from the cycle before line_begin until line_end.
  task automatic send_line(input int line, input logic good, input logic last, input logic first);
    @(negedge sys_clk);
    line_open = 1'b1;
    @(negedge sys_clk);
    sheet_start = first;
    line_begin = 1'b1;
    line_num = 16'(line);
    line_last = last;
    @(negedge sys_clk);
    sheet_start = 1'b0;
    line_begin = 1'b0;
    line_last = 1'b0;
    if (first) begin
      offsets = {4'(plan_offset[3]), 4'(plan_offset[2]), 4'(plan_offset[1]), 4'(plan_offset[0])};
      stagger = plan_stagger;
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        wait_cycles(2);
        lw_valid = 1'b1;
        lw_row = 2'(r);
        lw_word = 6'(w);
        lw_data = line_word(line, r, w);
        #0.1;
        while (!lw_ready) begin
          @(negedge sys_clk);
          #0.1;
        end
        @(negedge sys_clk);
        lw_valid = 1'b0;
      end
    end
    wait_cycles(3);
    line_end = 1'b1;
    line_crc_ok = good;
    @(negedge sys_clk);
    line_end = 1'b0;
    line_crc_ok = 1'b0;
    line_open = 1'b0;
  endtask

  // Run one sheet: lines in order, skipped and failed lines as planned. It
  // ends once the first tick after the sheet has sent the last frame.
  task automatic run_sheet(input int last);
    int start_count;
    int waited;
    plan_last = last;
    frames_in_sheet = 0;
    sheet_serial++;
    start_count = starts;
    sheet_start_base = starts;
    for (int line = 0; line <= last; line++) begin
      if (plan_sent[line]) begin
        while (line >= 2 && lines_done < 16'(line - 1)) begin
          @(negedge sys_clk);
        end
        send_line(line, plan_good[line], line == last, line == 0);
      end
    end
    while (sheet_active) begin
      @(negedge sys_clk);
    end
    $display("  sheet %0d done: %0d lines processed, %0d starts", sheet_serial, lines_done, starts - start_count);
    check(lines_done == 16'(last + max_offset() + 1), "lines_done counts every tick of the sheet");
    check(starts - start_count == last + max_offset() + 1, "one start per tick of the sheet");
    waited = 0;
    while (frames_in_sheet < last + max_offset() + 1 && waited < 3 * tick_period) begin
      @(negedge sys_clk);
      waited++;
    end
    check(frames_in_sheet == last + max_offset() + 1, "every frame of the sheet sent after it");
    check(!line_waiting && !ser_busy, "no line waits after the sheet's last frame");
  endtask

  // wait for the train of the sheet's last frame
  task automatic wait_train();
    int seen;
    int waited;
    seen = trains;
    waited = 0;
    while (trains == seen && waited < 3 * tick_period) begin
      @(negedge sys_clk);
      waited++;
    end
    check(trains != seen, "a strobe train follows the sheet's last frame");
    while (train_on) begin
      @(negedge sys_clk);
    end
  endtask

  int strike_cycles;
  int fault_frame;
  int held_tick;
  int trains_before;
  int overruns_before;
  int starts_before;
  int frames_before;

  initial begin
    if ($value$plusargs("lanes=%d", lanes)) begin
    end
    if ($value$plusargs("tick_period=%d", tick_period)) begin
    end
    $display("output_tb: start, %0d lanes, tick every %0d cycles", lanes, tick_period);

    for (int i = 0; i < MAX_LINES; i++) begin
      expect_fault[i] = 1'b0;
    end

    // reset
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(10);
    check(fire_data == {line_cycles, status}, "fire_data after reset shows status");

    // ticks outside a sheet do nothing
    $display("output_tb: ticks outside a sheet");
    tick_phase = cycle % tick_period;
    ticks_on = 1'b1;
    align_before = align_edges;
    wait_cycles(3 * tick_period);
    check(align_edges == align_before, "align clock stopped without a sheet");
    check(starts == 0, "no line starts without a sheet");
    check(overruns == 0, "no overrun without a sheet");
    check(trains == 0 && rises == 0, "no frame or strobe without a sheet");

    // Sheet A: unequal offsets, a skipped line and a failed line. About
    // three of four nozzles fire, 384 a position in a full line, so the
    // limits below 384 cut, down to all drops at limit 0.
    $display("output_tb: sheet A, offsets 0 3 1 0, line 3 skipped, line 5 fails its CRC, phase limits 0 to 1023");
    plan_offset[0] = 0;
    plan_offset[1] = 3;
    plan_offset[2] = 1;
    plan_offset[3] = 0;
    plan_stagger = 64'h7f3b_1d95_e8c6_a420;
    for (int p = 0; p < PHASES; p++) begin
      plan_limit[p] = 512;
    end
    plan_limit[1] = 300;
    plan_limit[4] = 0;
    plan_limit[6] = 383;
    plan_limit[9] = 384;
    plan_limit[11] = 1023;
    plan_limit[13] = 150;
    plan_limit[14] = 1;
    for (int i = 0; i < MAX_LINES; i++) begin
      plan_sent[i] = 1'b1;
      plan_good[i] = 1'b1;
    end
    plan_sent[3] = 1'b0;
    plan_good[5] = 1'b0;
    check_faults = 1'b1;
    expect_fault[3] = 1'b1;
    expect_fault[6] = 1'b1;
    expect_fault[7] = 1'b1;
    fork
      run_sheet(7);
      begin
        // a tick while line 0 is still arriving does nothing
        wait_cycles(200);
        overruns_before = overruns;
        inject_tick = 1'b1;
        wait_cycles(4);
        check(starts == 0 && overruns == overruns_before, "tick before line 0 ends is ignored quietly");

        // a tick while the engine runs is an overrun
        while (starts < 2) begin
          @(negedge sys_clk);
        end
        wait_cycles(300);
        overruns_before = overruns;
        starts_before = starts;
        inject_tick = 1'b1;
        wait_cycles(4);
        check(overruns == overruns_before + 1, "tick during a line sets overrun");
        check(starts == starts_before, "tick during a line starts nothing");

        // Cut a train mid-pulse. Tick 3 fires frame 1 and sends frame 2,
        // whose next frame then reports the fault.
        while (starts < 4) begin
          @(negedge sys_clk);
        end
        $display("output_tb: fault during a strobe train");
        wait_after_tick(400);
        check(phase_strobe != 8'd0, "a strobe is high before the fault");
        #1.3;
        fault_n = 1'b0;
        strike_cycles = 0;
        while (phase_strobe != 8'd0) begin
          @(posedge sys_clk);
          #0.1;
          strike_cycles++;
        end
        $display("  strobes low %0d cycles after fault_n", strike_cycles);
        check(strike_cycles <= STRIKE_LIMIT, "strobes low within 4 cycles of fault_n");
        strobe_check = 1'b0;
        wait_cycles(300);
        #2.2;
        fault_n = 1'b1;
        trains_before = trains;
        train_on = 1'b0;
        strobes_low_until_tick("strobes held low until the next tick");
        strobe_check = 1'b1;
        wait_cycles(4);
        check(phase_strobe != 8'd0, "the tick after release fires the pending frame");

        // hold the fault across a tick, release before the next one
        $display("output_tb: fault held across a tick");
        while (starts < 7) begin
          @(negedge sys_clk);
        end
        wait_after_tick(tick_period - 200);
        strobe_check = 1'b0;
        fault_n = 1'b0;
        held_tick = taken_count;
        while (taken_count == held_tick) begin
          @(negedge sys_clk);
        end
        wait_cycles(200);
        check(trains == trains_before + 3, "no train while fault_n is low");
        fault_n = 1'b1;
        train_on = 1'b0;
        strobes_low_until_tick("strobes low after release until the next tick");
        strobe_check = 1'b1;
        wait_cycles(4);
        check(phase_strobe != 8'd0, "train resumes at the first tick after release");

        // A tick while only the serializer is busy is an overrun. The first
        // tick after the sheet sends its last frame and starts no line.
        while (sheet_active) begin
          @(negedge sys_clk);
        end
        frames_before = frame_starts;
        while (frame_starts == frames_before) begin
          @(negedge sys_clk);
        end
        wait_cycles(200);
        check(ser_busy && !eng_busy, "only the serializer busy after the sheet");
        overruns_before = overruns;
        starts_before = starts;
        frames_before = frame_starts;
        inject_tick = 1'b1;
        wait_cycles(4);
        check(overruns == overruns_before + 1, "tick while the frame is sent sets overrun");
        check(starts == starts_before, "tick while the frame is sent starts nothing");
        check(frame_starts == frames_before, "tick while the frame is sent sends nothing");
      end
    join
    wait_train();
    check(fault_pulses == 2, $sformatf("fault_seen pulsed %0d times for two faults", fault_pulses));
    check_faults = 1'b0;

    // sheet B: short sheet that fills slot 1 of every row, limits over 512
    $display("output_tb: sheet B, two lines, no phase over its limit");
    for (int i = 0; i < MAX_LINES; i++) begin
      plan_sent[i] = 1'b1;
      plan_good[i] = 1'b1;
    end
    for (int p = 0; p < PHASES; p++) begin
      plan_limit[p] = 1023;
    end
    plan_stagger = 64'hfedc_ba98_7654_3210;
    run_sheet(1);

    // A fault across the tick that would fire the sheet's last frame, the
    // second after the sheet, drops that frame. The train that the first
    // tick started ends just after the frame, so let it finish.
    $display("output_tb: fault across the tick that fires a sheet's last frame");
    held_tick = tick_count;
    while (train_on) begin
      @(negedge sys_clk);
    end
    check(tick_count == held_tick, "fault set before the tick that fires the last frame");
    fault_n = 1'b0;
    trains_before = trains;
    while (tick_count == held_tick) begin
      @(negedge sys_clk);
    end
    wait_cycles(100);
    check(trains == trains_before, "no train at a tick while fault_n is low");
    fault_n = 1'b1;
    held_tick = tick_count;
    while (tick_count < held_tick + 2) begin
      @(negedge sys_clk);
    end
    wait_cycles(100);
    check(trains == trains_before, "the dropped last frame does not fire at the ticks after release");

    // sheet C: line 1 skipped, so stale slots from sheet B must read blank
    $display("output_tb: sheet C, line 1 skipped after sheet B wrote it, every limit 200");
    plan_sent[1] = 1'b0;
    for (int p = 0; p < PHASES; p++) begin
      plan_limit[p] = 200;
    end
    run_sheet(2);
    wait_train();
    align_before = align_edges;
    wait_cycles(2 * tick_period);
    $display("  align clock edges after the last train: %0d", align_edges - align_before);
    check(align_edges == align_before, "align clock stopped after the sheet and its frame");

    // mbist shows the result
    $display("output_tb: mbist result");
    ticks_on = 1'b0;
    wait_cycles(10);
    mbist_status = 9'h1a7;
    mbist_mode = 1'b1;
    wait_cycles(3);
    check(fire_data == {15'd0, 9'h1a7}, "fire_data shows mbist_status in mbist");
    mbist_mode = 1'b0;
    wait_cycles(8);
    check(fire_data == {line_cycles, status}, "fire_data returns to status after mbist");

    $display("output_tb: %0d frames, %0d trains, %0d idle checks, %0d overruns", frames_checked, trains, idle_checks, overruns);
    $display("output_tb: worst frame start +%0d, worst end +%0d cycles, fire buffer peak %0d unread words, fire queue peak %0d",
             worst_start, worst_end, ring_peak, fw_peak);
    $display("output_tb: %0d fire buffer words written, %0d read by the serializer, %0d lane reads of the line before checked",
             ring_writes, ring_reads, ring_checked);
    $display("output_tb: %0d frames capped, %0d drops removed", capped_frames, capped_drops);
    $display("output_tb: train starts %0d cycles after its tick", train_delay);
    check(starts_outside == 0, "no starts outside a sheet");
    check(ring_wrong == 0, $sformatf("%0d fire buffer words beside the lane words differ from the line before", ring_wrong));
    check(ring_checked > 0, "fire buffer words beside the lane words checked");
    check(ring_writes == ring_reads && ring_level == 0, "every fire buffer word written was sent");
    check(capped_frames > 0, "some frame capped");
    check(pauses == 0, $sformatf("%0d frames paused for data", pauses));
    check(train_errors == 0, $sformatf("%0d strobe cycles wrong", train_errors));
    check(frames_checked == 11 + 5 + 6, "every frame checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(5_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
