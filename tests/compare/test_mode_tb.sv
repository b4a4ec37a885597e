// Test mode comparison bench

module test_mode_tb;

  localparam real PERIOD_NS = 8.51;
  localparam int MAP_WORDS = 2048;
  localparam int MAP_CHUNK = 256;
  localparam int LINE_PAYLOAD = 1024;
  localparam int SHEET_LINES = 4;
  localparam int TICK_GAP = 1600;
  localparam int MIN_CHANGES = 200;

  logic sys_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic rx_valid = 1'b0;
  logic [15:0] rx_data = 16'h0000;
  logic fault_n = 1'b1;
  logic enc_a = 1'b0;
  logic enc_b = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  wire [23:0] fire_data;
  wire [7:0] phase_strobe;
  wire tx_clk;

  chinook dut (
    .rx_clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .fire_data(fire_data),
    .phase_strobe(phase_strobe),
    .tx_clk(tx_clk),
    .sys_clk(sys_clk),
    .rst_n(rst_n),
    .fault_n(fault_n),
    .enc_a(enc_a),
    .enc_b(enc_b),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en)
  );

  string phase_name = "capture";
  int errors = 0;
  int sys_cycle = 0;
  int tx_rises = 0;
  int strobe_rises = 0;
  int scan_toggles = 0;
  bit shifting = 1'b0;
  bit shifting_seen = 1'b0;

  task automatic note(string message);
    $display("%10.1f ns  test_mode_tb %s: %s", $realtime, phase_name, message);
  endtask

  // draw from a xorshift generator, so a seed gives one run in any simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // clocks
  initial begin : sys_clock
    forever begin
      #(PERIOD_NS / 2.0);
      sys_clk = ~sys_clk;
    end
  end

  initial begin : rx_clock
    #3.3;
    forever begin
      #5.0;
      rx_clk = ~rx_clk;
    end
  end

  always @(posedge sys_clk) begin
    sys_cycle <= sys_cycle + 1;
  end

  always @(posedge tx_clk) begin
    tx_rises <= tx_rises + 1;
  end

  always @(posedge phase_strobe[0]) begin
    strobe_rises <= strobe_rises + 1;
  end

  // toggle scan_en at random in a shift burst
  initial begin : scan_driver
    forever begin
      @(negedge sys_clk);
      if (shifting && below(100) < 8) begin
        #1.0;
        scan_en = ~scan_en;
        scan_toggles = scan_toggles + 1;
      end
      else if (!shifting && scan_en) begin
        #1.0;
        scan_en = 1'b0;
      end
    end
  end

  // drop fault_n now and then
  initial begin : fault_driver
    forever begin
      repeat (2000 + below(6000)) @(negedge sys_clk);
      #2.0;
      fault_n = 1'b0;
      repeat (1 + below(12)) @(negedge sys_clk);
      #2.0;
      fault_n = 1'b1;
    end
  end

  // packets
  // In test mode sys_clk clocks the receiver, so words change on its falling edge.
  logic [15:0] packet [$];

  function automatic logic [15:0] crc16(logic [15:0] crc, logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      c = (c[15] ^ word[bit_index]) ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    end
    return c;
  endfunction

  function automatic void put_header(logic [15:0] h0, logic [15:0] h1, bit damage);
    packet.delete();
    packet.push_back(h0);
    packet.push_back(h1);
    packet.push_back(crc16(crc16(16'hFFFF, h0), h1) ^ (damage ? 16'h0100 : 16'h0000));
  endfunction

  function automatic void put_payload(int count, bit map_entries);
    logic [15:0] crc;
    logic [15:0] word;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      word = 16'(random_word());
      if (map_entries) begin
        // keep most nozzles good
        word[15:14] = (below(8) == 0) ? 2'(below(4)) : 2'd0;
      end
      packet.push_back(word);
      crc = crc16(crc, word);
    end
    // damage a line's CRC now and then, but never a map's, since a damaged
    // map stops every later sheet
    packet.push_back(!map_entries && below(20) == 0 ? ~crc : crc);
  endfunction

  task automatic send_packet();
    for (int i = 0; i < packet.size(); i++) begin
      @(negedge sys_clk);
      rx_valid = 1'b1;
      rx_data = packet[i];
    end
    @(negedge sys_clk);
    rx_valid = 1'b0;
    rx_data = 16'(random_word());
    repeat (1 + below(4)) @(negedge sys_clk);
  endtask

  task automatic write_reg(logic [7:0] address, logic [15:0] data);
    put_header({8'h20, address}, data, below(10) == 0);
    send_packet();
  endtask

  // send words with no packet structure
  task automatic send_junk(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge sys_clk);
      rx_valid = below(4) != 0;
      rx_data = 16'(random_word());
    end
    @(negedge sys_clk);
    rx_valid = 1'b0;
    repeat (2) @(negedge sys_clk);
  endtask

  task automatic write_config();
    write_reg(8'h00, 16'(below(4)));
    write_reg(8'h01, 16'(64 + below(160)));

    // keep the sum of the row offsets within 6
    write_reg(8'h02, {4'(below(2)), 4'(below(3)), 4'(below(3)), 4'd0});
    write_reg(8'h03, 16'd1);
    for (int q = 0; q < 4; q++) begin
      write_reg(8'(4 + q), {4'(4 * q + 3), 4'(4 * q + 2), 4'(4 * q + 1), 4'(4 * q)});
    end
    for (int p = 0; p < 16; p++) begin
      write_reg(8'(16 + p), 16'(below(4) == 0 ? 20 + below(100) : 512));
    end
    write_reg(8'h20, 16'(random_word()));
  endtask

  task automatic load_map();
    for (int start = 0; start < MAP_WORDS; start += MAP_CHUNK) begin
      put_header(16'h3000 | 16'(start), 16'(MAP_CHUNK), 1'b0);
      put_payload(4 * MAP_CHUNK, 1'b1);
      send_packet();
    end
  endtask

  task automatic send_line(int line, bit last);
    put_header(16'h1000 | (last ? 16'h0800 : 16'h0000), 16'(line), 1'b0);
    put_payload(LINE_PAYLOAD, 1'b0);
    send_packet();
  endtask

  // encoder, one forward step per line tick
  int enc_phase = 0;
  int ticks = 0;
  int last_tick = 0;

  task automatic encoder_step();
    while (sys_cycle < last_tick + TICK_GAP) begin
      @(negedge sys_clk);
    end
    @(negedge sys_clk);
    #1.0;
    enc_phase = (enc_phase + 1) % 4;
    enc_a = enc_phase == 1 || enc_phase == 2;
    enc_b = enc_phase == 2 || enc_phase == 3;
    last_tick = sys_cycle;
    ticks = ticks + 1;
  endtask

  task automatic pulse_reset();
    @(negedge sys_clk);
    #2.0;
    rst_n = 1'b0;
    #(100.0 + real'(below(60)));
    rst_n = 1'b1;
    repeat (8) @(negedge sys_clk);
  endtask

  // a sheet of SHEET_LINES lines, each line sent after the tick before it
  task automatic print_sheet();
    int first_tick;
    send_line(0, 1'b0);
    send_line(1, 1'b0);
    first_tick = ticks;
    for (int line = 2; line < SHEET_LINES; line++) begin
      encoder_step();
      send_line(line, line == SHEET_LINES - 1);
    end
    while (ticks < first_tick + SHEET_LINES + 4) begin
      encoder_step();
    end
    repeat (1500) @(negedge sys_clk);
  endtask

  // run the memory BIST for a random time
  task automatic run_mbist();
    @(negedge sys_clk);
    mbist_en = 1'b1;
    repeat (500 + below(6000)) @(negedge sys_clk);
    mbist_en = 1'b0;
    repeat (200) @(negedge sys_clk);
    pulse_reset();
  endtask

  // shift for a while with junk on the link, then reset as a tester would
  task automatic scan_burst();
    @(negedge sys_clk);
    dut.judging = 1'b0;
    #1.0;
    scan_en = 1'b1;
    scan_toggles = scan_toggles + 1;
    shifting = 1'b1;
    shifting_seen = 1'b1;
    send_junk(20 + below(300));
    shifting = 1'b0;
    repeat (2) @(negedge sys_clk);
    pulse_reset();
    dut.judging = 1'b1;
  endtask

  int changes_before = 0;
  int mismatches_before = 0;
  int unjudged_before = 0;
  int tx_before = 0;
  int strobes_before = 0;

  // check that the phase drove the outputs, and report its mismatches
  task automatic end_phase();
    int changes;
    int mismatches;
    changes = dut.checks - changes_before;
    mismatches = dut.mismatches - mismatches_before;
    note($sformatf("%0d output changes, %0d tx_clk rises, %0d strobe trains, %0d scan_en toggles, %0d mismatches",
                   changes, tx_rises - tx_before, strobe_rises - strobes_before, scan_toggles, mismatches));
    if (shifting_seen) begin
      note($sformatf("%0d differences in shift bursts, not judged", dut.unjudged - unjudged_before));
    end
    if (changes < MIN_CHANGES || tx_rises == tx_before || strobe_rises == strobes_before) begin
      $display("ERROR: the %s phase left the outputs too quiet to compare", phase_name);
      errors = errors + 1;
    end
    changes_before = dut.checks;
    mismatches_before = dut.mismatches;
    unjudged_before = dut.unjudged;
    tx_before = tx_rises;
    strobes_before = strobe_rises;
  endtask

  // test_mode high and scan_en low, as in a capture
  task automatic capture_phase();
    pulse_reset();
    send_junk(40 + below(40));
    write_config();
    load_map();
    send_junk(20);
    write_reg(8'h20, 16'hFFFF);
    print_sheet();
    send_junk(30);
    write_config();
    print_sheet();
    run_mbist();
    end_phase();
  endtask

  // shift bursts, each followed by a reset and a sheet
  task automatic shift_phase();
    for (int round = 0; round < 3; round++) begin
      scan_burst();
      send_junk(10 + below(40));
      write_config();
      load_map();
      print_sheet();
    end
    scan_burst();
    run_mbist();
    end_phase();
  endtask

  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9)) | 32'h1;
    end
    repeat (3) @(posedge sys_clk);
    note("test_mode high, scan_en low");
    capture_phase();
    phase_name = "shift";
    note("scan_en toggling at random in bursts");
    shift_phase();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin : watchdog
    #3000000.0;
    $display("BENCH FAIL: watchdog, the run did not finish in 3 ms");
    $finish;
  end

endmodule
