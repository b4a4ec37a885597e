// Memory BIST and clock root testbench

`timescale 1ns/1ps

module mbist_tb;

  localparam real SYS_HALF = 4.255;
  localparam real RX_HALF = 5.0;
  localparam int  MBIST_LIMIT = 6000;

  logic sys_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic en_lane_req = 1'b0;
  logic en_map_req = 1'b0;
  logic en_resid_req = 1'b0;
  logic en_fire_req = 1'b0;
  logic en_align_req = 1'b0;
  logic en_config_req = 1'b0;
  logic en_payload_req = 1'b0;
  logic tx_run = 1'b0;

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
  logic tx_clk;
  logic tx_rise;

  logic       mbist_mode;
  logic       cmd_men;
  logic       cmd_wen;
  logic       cmd_ren;
  logic [8:0] cmd_addr;
  logic       cmd_data;
  logic       cmd_check;
  logic       cmd_expect;
  logic [6:0] fail;
  logic [8:0] mbist_status;

  logic [6:0] ram_clk;

  int errors = 0;

  always #(SYS_HALF) sys_clk = ~sys_clk;
  logic rx_running = 1'b1;

  always #(RX_HALF) rx_clk = rx_running ? ~rx_clk : 1'b0;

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
    .tx_clk         (tx_clk),
    .tx_rise        (tx_rise)
  );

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
    .fail         (fail),
    .mbist_status (mbist_status)
  );

  // clock each memory as the core does
  assign ram_clk[0] = clk_align;
  assign ram_clk[1] = clk_align;
  assign ram_clk[2] = clk_map;
  assign ram_clk[3] = clk_map;
  assign ram_clk[4] = clk_map;
  assign ram_clk[5] = clk_map;
  assign ram_clk[6] = clk_resid;

  for (genvar i = 0; i < 7; i++) begin : bank
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] dout;

    sram_512x64 u_ram (
      .clk       (ram_clk[i]),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (9'd0),
      .din       (64'd0),
      .dout      (dout),
      .bist_en   (mbist_mode),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    mbist_collar u_bist (
      .clk        (ram_clk[i]),
      .rst_n      (rst_sys_n),
      .cmd_men    (cmd_men),
      .cmd_wen    (cmd_wen),
      .cmd_ren    (cmd_ren),
      .cmd_addr   (cmd_addr),
      .cmd_data   (cmd_data),
      .cmd_check  (cmd_check),
      .cmd_expect (cmd_expect),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .dout       (dout),
      .fail       (fail[i])
    );
  end

  // count root and gated edges
  int sys_edges = 0;
  int rx_edges = 0;
  int lane_edges = 0;
  int map_edges = 0;
  int resid_edges = 0;
  int fire_edges = 0;
  int align_edges = 0;
  int config_edges = 0;
  int mbist_edges = 0;
  int payload_edges = 0;
  int free_edges = 0;
  int tx_edges = 0;

  always @(posedge sys_clk) sys_edges++;
  always @(posedge clk_rx) rx_edges++;
  always @(posedge clk_lane) lane_edges++;
  always @(posedge clk_map) map_edges++;
  always @(posedge clk_resid) resid_edges++;
  always @(posedge clk_fire) fire_edges++;
  always @(posedge clk_align) align_edges++;
  always @(posedge clk_config) config_edges++;
  always @(posedge clk_mbist) mbist_edges++;
  always @(posedge clk_payload) payload_edges++;
  always @(posedge clk_free) free_edges++;
  always @(posedge tx_clk) tx_edges++;

  // hold one cell at a fixed value
  logic        stuck_on = 1'b0;
  int          stuck_bank = 0;
  int          stuck_addr = 0;
  int          stuck_bit = 0;
  logic        stuck_value = 1'b0;
  int          stuck_from = 0;

  always @(negedge sys_clk) begin
    if (stuck_on && u_mbist_ctrl.element >= stuck_from) begin
      case (stuck_bank)
        0: bank[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        1: bank[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        2: bank[2].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        3: bank[3].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        4: bank[4].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        5: bank[5].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
        default: bank[6].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
      endcase
    end
  end

  // follow each bank 0 read from its collar flop to the compare
  logic [1:0]  read_seen = 2'b00;
  logic [63:0] read_word [2];
  int          latency_errors = 0;
  int          reads_followed = 0;

  always @(posedge clk_align) begin
    #0.1;
    if (read_seen[1]) begin
      reads_followed++;
      if (bank[0].dout !== read_word[1]) begin
        latency_errors++;
      end
      if (bank[0].u_bist.check_pipe[2] !== 1'b1) begin
        latency_errors++;
      end
    end else if (bank[0].u_bist.check_pipe[2] === 1'b1) begin
      latency_errors++;
    end
    read_seen <= {read_seen[0], bank[0].bist_men & bank[0].bist_ren};
    read_word[1] <= read_word[0];
    read_word[0] <= bank[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bank[0].bist_addr];
  end

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sys_clk);
  endtask

  task automatic do_reset();
    @(negedge sys_clk);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(6);
  endtask

  task automatic clear_edges();
    lane_edges = 0;
    map_edges = 0;
    resid_edges = 0;
    fire_edges = 0;
    align_edges = 0;
    config_edges = 0;
    mbist_edges = 0;
    payload_edges = 0;
    free_edges = 0;
    tx_edges = 0;
  endtask

  function automatic int gated_edges(input int gate);
    case (gate)
      0: return lane_edges;
      1: return map_edges;
      2: return resid_edges;
      3: return fire_edges;
      4: return align_edges;
      5: return config_edges;
      default: return payload_edges;
    endcase
  endfunction

  function automatic int all_gated_edges();
    return lane_edges + map_edges + resid_edges + fire_edges + align_edges + config_edges + mbist_edges + payload_edges;
  endfunction

  // request one gate for a number of cycles
  task automatic pulse_request(input int gate, input int cycles);
    @(negedge sys_clk);
    clear_edges();
    case (gate)
      0: en_lane_req = 1'b1;
      1: en_map_req = 1'b1;
      2: en_resid_req = 1'b1;
      3: en_fire_req = 1'b1;
      4: en_align_req = 1'b1;
      5: en_config_req = 1'b1;
      default: en_payload_req = 1'b1;
    endcase
    wait_cycles(1);
    check(gated_edges(gate) == 0, "no gated edge on the request's own edge");
    wait_cycles(1);
    check(gated_edges(gate) == 1, "first gated edge one cycle after the request");
    wait_cycles(cycles - 2);
    en_lane_req = 1'b0;
    en_map_req = 1'b0;
    en_resid_req = 1'b0;
    en_fire_req = 1'b0;
    en_align_req = 1'b0;
    en_config_req = 1'b0;
    en_payload_req = 1'b0;
    wait_cycles(4);
    $display("  request %0d for %0d cycles: lane %0d map %0d resid %0d fire %0d align %0d config %0d payload %0d edges",
             gate, cycles, lane_edges, map_edges, resid_edges, fire_edges, align_edges, config_edges, payload_edges);
  endtask

  // wait for done, counting from now
  task automatic wait_done(output int cycles);
    int start;
    start = sys_edges;
    while (!mbist_status[0] && (sys_edges - start) < 2 * MBIST_LIMIT) begin
      @(negedge sys_clk);
    end
    cycles = sys_edges - start;
  endtask

  // raise the pin just after an edge
  task automatic run_mbist(output int cycles);
    @(posedge sys_clk);
    #1;
    mbist_en = 1'b1;
    wait_done(cycles);
  endtask

  int release_edge;
  int rx_at_sys_release;
  int sys_to_release;
  int rx_to_release;
  int cycles;
  int tx_rise_count;
  int tx_mismatch;
  int tx_expected;

  initial begin
    $display("mbist_tb: start");

    // check both domains held in reset
    wait_cycles(4);
    check(rst_sys_n === 1'b0, "rst_sys_n low while rst_n low");
    check(rst_rx_n === 1'b0, "rst_rx_n low while rst_n low");
    check(tx_clk === 1'b0, "tx_clk low in reset");

    // release rst_n off any clock edge
    $display("mbist_tb: reset release order");
    @(posedge sys_clk);
    #2.1;
    rst_n = 1'b1;
    release_edge = sys_edges;
    @(posedge rst_sys_n);
    sys_to_release = sys_edges - release_edge;
    rx_at_sys_release = rx_edges;
    check(rst_rx_n === 1'b0, "rx domain still in reset when sys domain leaves");
    @(posedge rst_rx_n);
    rx_to_release = rx_edges - rx_at_sys_release;
    $display("  sys released after %0d sys_clk edges, rx after %0d more rx_clk edges", sys_to_release, rx_to_release);
    check(sys_to_release == 2, "sys domain released on the second sys_clk edge");
    check(rx_to_release == 2, "rx domain released two rx_clk edges after sys");

    // assert reset without a clock edge
    #1.3;
    rst_n = 1'b0;
    #0.1;
    check(rst_sys_n === 1'b0 && rst_rx_n === 1'b0, "reset asserts asynchronously");
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(8);
    check(rst_sys_n === 1'b1 && rst_rx_n === 1'b1, "both domains out of reset");

    // hold the receiver in reset while rx_clk is stopped
    $display("mbist_tb: reset with rx_clk stopped");
    @(negedge rx_clk);
    rx_running = 1'b0;
    @(negedge sys_clk);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(20);
    check(rst_sys_n === 1'b1 && rst_rx_n === 1'b0, "sys released, rx held while rx_clk is stopped");
    rx_at_sys_release = rx_edges;
    rx_running = 1'b1;
    @(posedge rst_rx_n);
    rx_to_release = rx_edges - rx_at_sys_release;
    $display("  rx released %0d rx_clk edges after the clock returned", rx_to_release);
    check(rx_to_release == 2, "rx released on the second rx_clk edge after the clock returns");
    wait_cycles(4);

    // check every gate closed when idle
    $display("mbist_tb: gates closed when idle");
    clear_edges();
    wait_cycles(20);
    check(all_gated_edges() == 0, "no gated edges without a request");
    check(free_edges == 20, "the free clock runs on every edge");
    check(tx_edges == 0, "no tx_clk edges without tx_run");

    // open each gate alone for exactly ten cycles
    $display("mbist_tb: gates open only on request");
    pulse_request(0, 10);
    check(lane_edges == 10 && map_edges == 0 && resid_edges == 0 && fire_edges == 0, "lane request gives ten lane edges only");
    pulse_request(1, 10);
    check(lane_edges == 0 && map_edges == 10 && resid_edges == 0 && fire_edges == 0, "map request gives ten map edges only");
    pulse_request(2, 10);
    check(lane_edges == 0 && map_edges == 0 && resid_edges == 10 && fire_edges == 0, "resid request gives ten resid edges only");
    pulse_request(3, 10);
    check(all_gated_edges() == 10 && fire_edges == 10, "fire request gives ten fire edges only");
    pulse_request(4, 10);
    check(all_gated_edges() == 10 && align_edges == 10, "align request gives ten align edges only");
    pulse_request(5, 10);
    check(all_gated_edges() == 10 && config_edges == 10, "config request gives ten config edges only");
    pulse_request(6, 10);
    check(all_gated_edges() == 10 && payload_edges == 10, "payload request gives ten payload edges only");

    // scan_en alone must not open a gate
    $display("mbist_tb: shift enable");
    @(negedge sys_clk);
    scan_en = 1'b1;
    clear_edges();
    wait_cycles(10);
    check(all_gated_edges() == 0, "scan_en without test_mode opens nothing");

    // test_mode and scan_en pass every pulse
    test_mode = 1'b1;
    wait_cycles(1);
    clear_edges();
    wait_cycles(10);
    check(all_gated_edges() == 80 && free_edges == 10, "shift pulses pass every gate");

    // test_mode without scan_en leaves the gates to their enables
    scan_en = 1'b0;
    wait_cycles(1);
    clear_edges();
    wait_cycles(10);
    check(all_gated_edges() == 0, "capture in test mode follows the enables");

    // check the reset bypass and rx clock mux
    $display("mbist_tb: test-mode bypass");
    #1.0;
    rst_n = 1'b0;
    #0.1;
    check(rst_sys_n === 1'b0 && rst_rx_n === 1'b0, "test mode: resets follow rst_n low");
    #0.5;
    rst_n = 1'b1;
    #0.1;
    check(rst_sys_n === 1'b1 && rst_rx_n === 1'b1, "test mode: resets follow rst_n high at once");
    check(u_clock_reset.u_sys_reset_sync.q === 1'b0, "test mode: synchronizer still in reset behind the bypass");
    repeat (8) begin
      #1.7;
      check(clk_rx === sys_clk, "test mode: clk_rx follows sys_clk");
    end
    @(negedge sys_clk);
    test_mode = 1'b0;
    #0.1;
    check(clk_rx === rx_clk, "func mode: clk_rx follows rx_clk");
    wait_cycles(8);
    check(rst_sys_n === 1'b1 && rst_rx_n === 1'b1, "func mode: synchronizers released");

    // divide while tx_run is high
    $display("mbist_tb: tx divider");
    @(negedge sys_clk);
    clear_edges();
    tx_rise_count = 0;
    tx_mismatch = 0;
    tx_run = 1'b1;
    repeat (21) begin
      #0.1;
      tx_expected = tx_edges + (tx_rise ? 1 : 0);
      if (tx_rise) begin
        tx_rise_count++;
      end
      @(posedge sys_clk);
      #0.1;
      if (tx_edges != tx_expected) begin
        tx_mismatch++;
      end
      @(negedge sys_clk);
    end
    tx_run = 1'b0;
    wait_cycles(1);
    check(tx_edges == 11, "21 tx_run cycles give 11 tx_clk rises");
    check(tx_mismatch == 0, "tx_rise precedes every tx_clk rise");
    check(tx_clk === 1'b0, "tx_clk returns low when tx_run drops");
    wait_cycles(2);
    check(tx_clk === 1'b0 && tx_rise === 1'b0, "tx_clk stays low when idle");
    $display("  tx_clk rises %0d, tx_rise pulses %0d", tx_edges, tx_rise_count);

    // reset stops a running divider at once
    @(negedge sys_clk);
    tx_run = 1'b1;
    wait_cycles(1);
    check(tx_clk === 1'b1, "tx_clk high one edge after tx_run");
    #1.0;
    rst_n = 1'b0;
    #0.1;
    check(tx_clk === 1'b0, "reset drives tx_clk low at once");
    tx_run = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(6);

    // run March C- on good memories
    $display("mbist_tb: mbist on good memories");
    clear_edges();
    run_mbist(cycles);
    $display("  done after %0d sys_clk cycles, status %b", cycles, mbist_status);
    check(mbist_status === 9'b0000000_01, "good memories: done, no fail");
    check(cycles < MBIST_LIMIT, "mbist done within the limit");
    $display("  bank 0 reads followed to the compare: %0d, misaligned %0d", reads_followed, latency_errors);
    check(reads_followed == 2560 && latency_errors == 0, "compare sees each read's word with its check flag");
    check(lane_edges > cycles - 10 && map_edges > cycles - 10 && resid_edges > cycles - 10 && fire_edges > cycles - 10
          && align_edges > cycles - 10 && config_edges > cycles - 10 && mbist_edges > cycles - 10 && payload_edges > cycles - 10,
          "mbist opens every gate");
    wait_cycles(20);
    check(mbist_status === 9'b0000000_01, "status held while mbist_en stays high");
    @(negedge sys_clk);
    mbist_en = 1'b0;
    do_reset();

    // stuck-at-1 in a map bank
    $display("mbist_tb: mbist with u_map_ram2 address 300 bit 17 stuck at 1");
    stuck_bank = 4;
    stuck_addr = 300;
    stuck_bit = 17;
    stuck_value = 1'b1;
    stuck_on = 1'b1;
    run_mbist(cycles);
    $display("  done after %0d sys_clk cycles, status %b", cycles, mbist_status);
    check(mbist_status === {7'b0010000, 2'b11}, "u_map_ram2 fails alone");
    stuck_on = 1'b0;
    @(negedge sys_clk);
    mbist_en = 1'b0;
    do_reset();

    // stuck-at-0 in the first align bank
    $display("mbist_tb: mbist with u_align_ram0 address 0 bit 63 stuck at 0");
    stuck_bank = 0;
    stuck_addr = 0;
    stuck_bit = 63;
    stuck_value = 1'b0;
    stuck_on = 1'b1;
    run_mbist(cycles);
    $display("  done after %0d sys_clk cycles, status %b", cycles, mbist_status);
    check(mbist_status === {7'b0000001, 2'b11}, "u_align_ram0 fails alone");
    stuck_on = 1'b0;
    @(negedge sys_clk);
    mbist_en = 1'b0;
    do_reset();

    // a fault that only the final read can see
    $display("mbist_tb: mbist with u_resid_ram address 511 bit 0 set to 1 from the last element");
    stuck_bank = 6;
    stuck_addr = 511;
    stuck_bit = 0;
    stuck_value = 1'b1;
    stuck_from = 5;
    stuck_on = 1'b1;
    run_mbist(cycles);
    $display("  done after %0d sys_clk cycles, status %b", cycles, mbist_status);
    check(mbist_status === {7'b1000000, 2'b11}, "u_resid_ram fails alone, reported with done");
    stuck_on = 1'b0;
    stuck_from = 0;

    // lowering mbist_en mid-test stops the commands
    @(negedge sys_clk);
    mbist_en = 1'b0;
    do_reset();
    $display("mbist_tb: mbist_en lowered during the test");
    @(negedge sys_clk);
    mbist_en = 1'b1;
    wait_cycles(1000);
    mbist_en = 1'b0;
    wait_cycles(4);
    check(cmd_men === 1'b0 && mbist_status[0] === 1'b0, "no commands and no done after mbist_en drops");
    @(negedge sys_clk);
    mbist_en = 1'b1;
    wait_done(cycles);
    $display("  restarted test done after %0d sys_clk cycles, status %b", cycles, mbist_status);
    check(mbist_status === 9'b0000000_01, "restarted test completes on good memories");

    // dropping mbist_en clears done
    @(negedge sys_clk);
    mbist_en = 1'b0;
    wait_cycles(5);
    check(mbist_status[0] === 1'b0, "done clears when mbist_en drops");
    check(mbist_mode === 1'b0, "mbist_mode follows mbist_en");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(2_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
