// SRAM wrapper read register bench

`timescale 1ns/1ps

// Stand-in for the kit's macro view, built around the kit's behavioral core.
// Compile it in place of RM_IHPSG13_1P_512x64_c2_bm_bist.v, never beside it.
// A_DOUT turns unknown shortly after every rising edge and shows the read
// word only at the slow-corner clock-to-output (Chinook-NCS specification,
// section Timing budgets). The bench does not count on the macro holding its
// output between reads, so a flop that loads without a read, or off its
// rising edge, picks up X. With +held_output the last read word is held
// between reads instead, as the kit's datasheet draws it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam real OUTPUT_HOLD = 1.0;
  localparam real CLOCK_TO_OUTPUT = 6.4;

  wire [63:0] core_dout;
  reg  [63:0] shown = {64{1'bx}};
  reg         held_output;

  initial held_output = $test$plusargs("held_output");

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);

  assign A_DOUT = shown;

  // delay the read word, unknown until then
  always @(posedge clock) begin
    reg was_read;
    was_read = read;
    #(OUTPUT_HOLD);
    if (was_read || !held_output) begin
      shown = {64{1'bx}};
    end
    if (was_read) begin
      #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
      shown = core_dout;
    end
  end

endmodule

module sram_read_tb;

  localparam real HALF = 4.255;
  localparam real CHANGE_WINDOW = 0.5;
  localparam real LATE_CHECK = 8.0;
  localparam int  RANDOM_CYCLES = 4000;

  logic clk = 1'b0;

  always #(HALF) clk = ~clk;

  // wrapper ports
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] dout;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;

  sram_512x64 u_ram (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // reference memory and the word dout must show
  logic [63:0] memory [512];
  logic [63:0] expected = '0;
  logic        expected_known = 1'b0;
  logic [63:0] pending_word = '0;
  logic        read_pending = 1'b0;
  logic        landing = 1'b0;
  realtime     last_edge = 0.0;

  int errors = 0;
  int wrong_values = 0;
  int off_edge_changes = 0;
  int unread_changes = 0;
  int other_errors = 0;
  int writes = 0;
  int reads = 0;
  int bist_reads = 0;
  int back_to_back = 0;
  int held_cycles = 0;
  int early_checks = 0;
  int late_checks = 0;
  int group_changes [4] = '{0, 0, 0, 0};

  // print the first few errors of each kind
  task automatic fail(input string what, inout int kind_count);
    errors++;
    kind_count++;
    if (kind_count <= 5) begin
      $display("sram_read_tb: ERROR at %0.2f ns: %s", $realtime, what);
    end
  endtask

  // follow the macro and the read register on each edge
  always @(posedge clk) begin
    logic port_read;
    logic port_write;
    logic [8:0] port_addr;
    logic [63:0] port_din;

    last_edge = $realtime;
    landing = read_pending;
    if (read_pending) begin
      for (int g = 0; g < 4; g++) begin
        if (pending_word[16*g +: 16] !== expected[16*g +: 16]) begin
          group_changes[g]++;
        end
      end
      expected = pending_word;
      expected_known = 1'b1;
    end else if (expected_known) begin
      held_cycles++;
    end

    port_read = bist_en ? (bist_men & bist_ren) : (men & ren);
    port_write = bist_en ? (bist_men & bist_wen) : (men & wen);
    port_addr = bist_en ? bist_addr : addr;
    port_din = bist_en ? bist_din : din;
    if (port_read && read_pending) begin
      back_to_back++;
    end
    if (port_read) begin
      pending_word = port_write ? port_din : memory[port_addr];
      reads++;
      if (bist_en) begin
        bist_reads++;
      end
    end
    if (port_write) begin
      memory[port_addr] = port_din;
      writes++;
    end
    read_pending = port_read;
  end

  // check dout early and late in every cycle
  always @(posedge clk) begin
    #(CHANGE_WINDOW);
    if (expected_known) begin
      early_checks++;
      if (dout !== expected) begin
        fail($sformatf("dout %h after the edge, expected %h", dout, expected), wrong_values);
      end
    end
    #(LATE_CHECK - CHANGE_WINDOW);
    if (expected_known) begin
      late_checks++;
      if (dout !== expected) begin
        fail($sformatf("dout %h before the next edge, expected %h", dout, expected), wrong_values);
      end
    end
  end

  // allow dout to change only just after an edge that follows a read
  always @(dout) begin
    if (expected_known) begin
      if ($realtime - last_edge > CHANGE_WINDOW) begin
        fail($sformatf("dout changed to %h, %0.2f ns after the clock edge", dout, $realtime - last_edge),
             off_edge_changes);
      end else if (!landing) begin
        fail($sformatf("dout changed to %h without a read in the cycle before", dout), unread_changes);
      end
    end
  end

  // confirm the macro stand-in is the one compiled
  always @(posedge clk) begin
    if (!bist_en && men && ren && !wen) begin
      #(6.0);
      if (u_ram.macro_dout !== {64{1'bx}}) begin
        fail("macro read data known 6.0 ns after the read edge, so the stand-in model is not in use", other_errors);
      end
    end
  end

  // drive one cycle on the functional port
  task automatic port_cycle(input logic enable, input logic write, input logic read, input int address,
                            input logic [63:0] data);
    @(negedge clk);
    men = enable;
    wen = write;
    ren = read;
    addr = 9'(address);
    din = data;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // drive one cycle on the BIST port
  task automatic bist_cycle(input logic enable, input logic write, input logic read, input int address,
                            input logic [63:0] data);
    @(negedge clk);
    bist_men = enable;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 9'(address);
    bist_din = data;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
  endtask

  task automatic write_word(input int address, input logic [63:0] data);
    port_cycle(1'b1, 1'b1, 1'b0, address, data);
  endtask

  task automatic read_word(input int address);
    port_cycle(1'b1, 1'b0, 1'b1, address, random_word());
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) port_cycle(1'b0, 1'b0, 1'b0, $urandom % 512, random_word());
  endtask

  // switch ports with a quiet cycle on each side, as the datasheet asks
  task automatic set_bist(input logic enable);
    idle(1);
    @(negedge clk);
    bist_en = enable;
    men = 1'b0;
    bist_men = 1'b0;
    idle(1);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  initial begin
    int address;
    int gap;
    int choice;

    $display("sram_read_tb: start, %0.2f ns period", 2 * HALF);
    for (int a = 0; a < 512; a++) begin
      memory[a] = {64{1'bx}};
    end
    idle(4);

    // fill the whole macro, then a few addresses with edge patterns
    $display("sram_read_tb: writes");
    for (int a = 0; a < 512; a++) begin
      write_word(a, random_word());
    end
    write_word(0, 64'h0000_0000_0000_0000);
    write_word(511, 64'hffff_ffff_ffff_ffff);
    write_word(85, 64'h5555_5555_5555_5555);
    write_word(170, 64'haaaa_aaaa_aaaa_aaaa);
    write_word(1, 64'h0123_4567_89ab_cdef);
    write_word(256, 64'hfedc_ba98_7654_3210);

    // read back to back, every bit toggling
    $display("sram_read_tb: back-to-back reads");
    for (int i = 0; i < 8; i++) begin
      read_word(0);
      read_word(511);
      read_word(85);
      read_word(170);
    end
    for (int a = 2; a < 34; a++) begin
      read_word(a);
    end
    idle(3);

    // read with idle, no-op and write cycles between
    $display("sram_read_tb: reads with gaps");
    for (int i = 0; i < 24; i++) begin
      read_word(i % 2 ? 511 : 0);
      gap = 1 + i % 5;
      for (int j = 0; j < gap; j++) begin
        case ((i + j) % 3)
          0: idle(1);
          1: port_cycle(1'b1, 1'b0, 1'b0, 1, random_word());
          default: write_word(40 + j, random_word());
        endcase
      end
    end

    // read a word in the cycle after its write, and through a write
    $display("sram_read_tb: read after write and write-through");
    for (int i = 0; i < 16; i++) begin
      write_word(100 + i, random_word());
      read_word(100 + i);
      port_cycle(1'b1, 1'b1, 1'b1, 120 + i, random_word());
      idle(i % 3);
      read_word(100 + i);
    end

    // ren or men alone must not read
    $display("sram_read_tb: half-enabled cycles");
    read_word(511);
    port_cycle(1'b0, 1'b0, 1'b1, 0, random_word());
    port_cycle(1'b0, 1'b1, 1'b1, 0, random_word());
    port_cycle(1'b1, 1'b0, 1'b0, 0, random_word());
    idle(2);
    read_word(0);
    port_cycle(1'b0, 1'b0, 1'b1, 511, random_word());
    idle(2);

    // read through the BIST port, the functional port ignored
    $display("sram_read_tb: BIST-port reads");
    set_bist(1'b1);
    for (int a = 200; a < 216; a++) begin
      bist_cycle(1'b1, 1'b1, 1'b0, a, random_word());
    end
    for (int i = 0; i < 16; i++) begin
      bist_cycle(1'b1, 1'b0, 1'b1, 200 + i, '0);
      bist_cycle(1'b1, 1'b0, 1'b1, i % 2 ? 0 : 511, '0);
    end
    for (int i = 0; i < 16; i++) begin
      bist_cycle(1'b1, 1'b0, 1'b1, 215 - i, '0);
      repeat (1 + i % 4) begin
        @(negedge clk);
        bist_men = 1'b0;
        bist_ren = 1'b0;
        men = 1'b1;
        ren = 1'b1;
        addr = 9'($urandom % 512);
      end
    end
    set_bist(1'b0);

    // a BIST read request with bist_en low must not read
    read_word(85);
    @(negedge clk);
    men = 1'b0;
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_addr = 9'd170;
    idle(2);
    read_word(170);
    idle(2);

    // mix everything at random
    $display("sram_read_tb: %0d random cycles", RANDOM_CYCLES);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i % 250 == 125) begin
        set_bist(1'b1);
        repeat (8) begin
          bist_cycle(1'b1, $urandom % 3 == 0, $urandom % 2, $urandom % 64, random_word());
        end
        set_bist(1'b0);
      end
      address = $urandom % 64;
      choice = $urandom % 16;
      if (choice < 5) begin
        read_word(address);
      end else if (choice < 8) begin
        write_word(address, random_word());
      end else if (choice < 9) begin
        port_cycle(1'b1, 1'b1, 1'b1, address, random_word());
      end else if (choice < 10) begin
        port_cycle(1'b1, 1'b0, 1'b0, address, random_word());
      end else begin
        idle(1);
      end
    end
    idle(4);

    // require every pattern to have been run
    $display("sram_read_tb: %0d writes, %0d reads (%0d back to back, %0d on the BIST port), %0d held cycles",
             writes, reads, back_to_back, bist_reads, held_cycles);
    $display("sram_read_tb: %0d early and %0d late checks, group changes %0d %0d %0d %0d",
             early_checks, late_checks, group_changes[0], group_changes[1], group_changes[2], group_changes[3]);
    if (back_to_back < 100 || bist_reads < 60 || held_cycles < 1000) begin
      fail("too few back-to-back reads, BIST-port reads or held cycles", other_errors);
    end
    for (int g = 0; g < 4; g++) begin
      if (group_changes[g] < 100) begin
        fail($sformatf("dout group %0d changed on only %0d reads", g, group_changes[g]), other_errors);
      end
    end

    $display("sram_read_tb: %0d wrong values, %0d changes off the clock edge, %0d changes without a read",
             wrong_values, off_edge_changes, unread_changes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
