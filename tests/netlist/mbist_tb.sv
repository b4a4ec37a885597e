// Memory BIST bench

`timescale 1ns/1ps

// log the BIST port of one macro
module mbist_port_log (
  input wire        clk,
  input wire        bist_en,
  input wire        men,
  input wire        wen,
  input wire        ren,
  input wire [8:0]  addr,
  input wire [63:0] din,
  input wire [63:0] dout,
  input wire        logging,
  input integer     cycle,
  input integer     trace
);
  parameter integer INDEX = 0;

  reg read_pending = 1'b0;
  reg [8:0] read_addr;
  integer read_cycle;

  function automatic [7:0] level(input [63:0] word);
    if (word === {64{1'b0}}) level = "0";
    else if (word === {64{1'b1}}) level = "1";
    else level = "?";
  endfunction

  // The pins are sampled on the falling edge, half a period before the macro
  // takes them, because the RTL flops change on the rising edge itself. The
  // read word is on A_DOUT at the falling edge after the read.
  always @(negedge clk) begin
    if (read_pending) begin
      $fwrite(trace, "%0d %0d r %0d %0s\n", INDEX, read_cycle, read_addr, level(dout));
      read_pending = 1'b0;
    end
    if (logging && bist_en === 1'b1 && men === 1'b1) begin
      if (wen === 1'b1) begin
        $fwrite(trace, "%0d %0d w %0d %0s\n", INDEX, cycle, addr, level(din));
      end
      if (ren === 1'b1) begin
        read_pending = 1'b1;
        read_addr = addr;
        read_cycle = cycle;
      end
      if (wen !== 1'b1 && ren !== 1'b1) begin
        $fwrite(trace, "%0d %0d - %0d -\n", INDEX, cycle, addr);
      end
    end
  end
endmodule

module mbist_tb;
  localparam real SYS_PERIOD_NS = 8.51;
  localparam real RX_PERIOD_NS = 10.0;
  localparam integer WORDS = 512;

  reg sys_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg mbist_en = 1'b0;
  reg rx_valid = 1'b0;
  reg [15:0] rx_data = 16'h0000;
  reg fault_n = 1'b1;
  reg enc_a = 1'b0;
  reg enc_b = 1'b0;
  wire tx_clk;
  wire [23:0] fire_data;
  wire [7:0] phase_strobe;

  chinook dut (
    .sys_clk      (sys_clk),
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fault_n      (fault_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .tx_clk       (tx_clk),
    .fire_data    (fire_data),
    .phase_strobe (phase_strobe)
  );

  always #(SYS_PERIOD_NS / 2) sys_clk = ~sys_clk;
  always #(RX_PERIOD_NS / 2) rx_clk = ~rx_clk;

  integer cycle = 0;
  integer trace;
  reg logging = 1'b0;
  reg [1023:0] trace_file;

  always @(posedge sys_clk) begin
    if (logging) cycle = cycle + 1;
  end

  // macro paths
`ifdef RTL
  `define RAM0 dut.u_core.u_align_ram0.u_macro
  `define RAM1 dut.u_core.u_align_ram1.u_macro
  `define RAM2 dut.u_core.u_map_ram0.u_macro
  `define RAM3 dut.u_core.u_map_ram1.u_macro
  `define RAM4 dut.u_core.u_map_ram2.u_macro
  `define RAM5 dut.u_core.u_map_ram3.u_macro
  `define RAM6 dut.u_core.u_resid_ram.u_macro
`else
  `define RAM0 dut.\u_core.u_align_ram0.u_macro
  `define RAM1 dut.\u_core.u_align_ram1.u_macro
  `define RAM2 dut.\u_core.u_map_ram0.u_macro
  `define RAM3 dut.\u_core.u_map_ram1.u_macro
  `define RAM4 dut.\u_core.u_map_ram2.u_macro
  `define RAM5 dut.\u_core.u_map_ram3.u_macro
  `define RAM6 dut.\u_core.u_resid_ram.u_macro
`endif

  `define PORT_LOG(index, ram) \
    mbist_port_log #(.INDEX(index)) u_log``index ( \
      .clk (ram .A_BIST_CLK), .bist_en (ram .A_BIST_EN), .men (ram .A_BIST_MEN), \
      .wen (ram .A_BIST_WEN), .ren (ram .A_BIST_REN), .addr (ram .A_BIST_ADDR), \
      .din (ram .A_BIST_DIN), .dout (ram .A_DOUT), .logging (logging), .cycle (cycle), \
      .trace (trace));

  `PORT_LOG(0, `RAM0)
  `PORT_LOG(1, `RAM1)
  `PORT_LOG(2, `RAM2)
  `PORT_LOG(3, `RAM3)
  `PORT_LOG(4, `RAM4)
  `PORT_LOG(5, `RAM5)
  `PORT_LOG(6, `RAM6)

  // Fill every macro with a mixed word before the test. The kit model starts
  // unknown, so a write that never arrives would otherwise read back X and
  // leave the fail flags unknown rather than set.
  integer word;
  initial begin
    #1;
    for (word = 0; word < WORDS; word = word + 1) begin
      `RAM0 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM1 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM2 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM3 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM4 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM5 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
      `RAM6 .i_SRAM_1P_behavioral_bm_bist.memory[word] = 64'hA5A5_0F0F_5A5A_F0F0 ^ word;
    end
  end

  integer reset_cycles;
  integer idle_cycles;
  integer limit;
  integer hold_cycles;
  integer done_at;
  integer held;
  integer step;
  integer stray;
  integer running_at;
  reg [8:0] result;
  reg [23:0] sample;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("BENCH FAIL: +trace is needed");
      $finish;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 40;
    if (!$value$plusargs("limit=%d", limit)) limit = 6000;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 64;
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("BENCH FAIL: cannot write %0s", trace_file);
      $finish;
    end

    // reset, then idle in func mode
    repeat (reset_cycles) @(negedge sys_clk);
    rst_n = 1'b1;
    $display("mbist_tb: rst_n released after %0d cycles", reset_cycles);
    repeat (idle_cycles) @(negedge sys_clk);
    $display("mbist_tb: fire_data before the test %06h", fire_data);

    // raise mbist_en and wait for done
    mbist_en = 1'b1;
    logging = 1'b1;
    $display("mbist_tb: mbist_en raised at %0.3f ns", $realtime);
    done_at = -1;
    running_at = -1;
    stray = 0;
    step = 0;
    while (done_at < 0 && cycle < limit + 200) begin
      @(negedge sys_clk);
      sample = fire_data;
      if (running_at < 0 && sample[0] === 1'b0) begin
        running_at = cycle;
        $display("mbist_tb: fire_data[0] low at cycle %0d, the test is running", cycle);
      end
      if (running_at >= 0 && sample[23:9] !== 15'h0) begin
        if (stray < 5) $display("mbist_tb: cycle %0d fire_data %06h has bits above 8 set", cycle, sample);
        stray = stray + 1;
      end
      if (tx_clk !== 1'b0 || phase_strobe !== 8'h00) begin
        if (stray < 5) $display("mbist_tb: cycle %0d tx_clk %b phase_strobe %b during the test",
                                cycle, tx_clk, phase_strobe);
        stray = stray + 1;
      end
      if (running_at >= 0 && sample[0] === 1'b1) begin
        done_at = cycle;
        result = sample[8:0];
      end
      if (cycle / 1000 > step) begin
        step = cycle / 1000;
        $display("mbist_tb: cycle %0d, fire_data %06h", cycle, sample);
      end
    end
    if (done_at < 0) begin
      result = fire_data[8:0];
      $display("mbist_tb: no done within %0d cycles", cycle);
    end else begin
      $display("mbist_tb: done at cycle %0d, result %03h", done_at, result);
    end

    // check that the result holds
    held = 0;
    if (done_at >= 0) begin
      repeat (hold_cycles) begin
        @(negedge sys_clk);
        if (fire_data[8:0] === result && fire_data[23:9] === 15'h0) held = held + 1;
      end
    end
    logging = 1'b0;
    repeat (4) @(negedge sys_clk);
    $fclose(trace);
    $display("BENCH RESULT running %0d done %0d status %b held %0d of %0d stray %0d",
             running_at, done_at, result, held, hold_cycles, stray);
    $finish;
  end
endmodule
