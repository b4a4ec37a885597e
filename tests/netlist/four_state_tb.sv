// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;
  localparam real SYS_PERIOD_NS = 8.51;
  localparam real RX_PERIOD_NS = 10.0;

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

  integer reset_cycles;
  integer run_cycles;
  integer again_cycles;
  integer fault_cycle;
  integer encoder_cycle;
  integer cycle;
  integer trace;
  reg [1023:0] trace_file;
  reg watching = 1'b0;
  integer unknown_events = 0;
  real first_unknown_ns = -1.0;

  // catch an unknown output between the samples too
  // Icarus 13 misjudges $isunknown on some concatenations of nets, so the
  // outputs are copied to a register and tested with a reduction.
  reg [32:0] outputs;

  always @(tx_clk or phase_strobe or fire_data) begin
    outputs = {tx_clk, phase_strobe, fire_data};
    if (watching && (^outputs) === 1'bx) begin
      if (unknown_events == 0) begin
        first_unknown_ns = $realtime;
      end
      unknown_events = unknown_events + 1;
      if (unknown_events <= 5) begin
        $display("four_state_tb: unknown output at %0.3f ns: tx_clk %b phase_strobe %b fire_data %b",
                 $realtime, outputs[32], outputs[31:24], outputs[23:0]);
      end
    end
  end

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("BENCH FAIL: +trace is needed");
      $finish;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;
    if (!$value$plusargs("again_cycles=%d", again_cycles)) again_cycles = 8;
    fault_cycle = reset_cycles + run_cycles / 2;
    encoder_cycle = fault_cycle + 20;
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("BENCH FAIL: cannot write %0s", trace_file);
      $finish;
    end

    // sample mid-cycle, drive the inputs just after
    for (cycle = 0; cycle < reset_cycles + run_cycles + again_cycles; cycle = cycle + 1) begin
      @(posedge sys_clk);
      #(SYS_PERIOD_NS * 0.4);
      $fwrite(trace, "%0d %b %b %b %b %b\n", cycle, rst_n, fault_n, tx_clk, phase_strobe, fire_data);
      #0.5;
      if (cycle == reset_cycles - 1) begin
        rst_n = 1'b1;
        watching = 1'b1;
        $display("four_state_tb: rst_n released after %0d cycles", reset_cycles);
      end
      if (cycle == reset_cycles + run_cycles - 1) begin
        rst_n = 1'b0;
        $display("four_state_tb: rst_n low again at cycle %0d", cycle);
      end
      if (cycle == fault_cycle) begin
        fault_n = 1'b0;
        $display("four_state_tb: fault_n low at cycle %0d", cycle);
      end
      if (cycle == fault_cycle + 10) fault_n = 1'b1;
      if (cycle == encoder_cycle) begin
        enc_a = 1'b1;
        enc_b = 1'b1;
        $display("four_state_tb: both encoder inputs changed at cycle %0d", cycle);
      end
    end
    $fclose(trace);
    $display("BENCH DONE %0d cycles, %0d unknown output events after the first release, first at %0.3f ns",
             reset_cycles + run_cycles + again_cycles, unknown_events, first_unknown_ns);
    $finish;
  end
endmodule
