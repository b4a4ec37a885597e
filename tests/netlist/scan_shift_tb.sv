// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;
  localparam real PERIOD_NS = 50.0;

  reg sys_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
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

  reg [7:0] stimulus [0:65535];
  integer cycles;
  integer cycle;
  integer trace;
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("BENCH FAIL: +stimulus, +trace and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > 65536) begin
      $display("BENCH FAIL: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("BENCH FAIL: cannot write %0s", trace_file);
      $finish;
    end

    // drive mid-low, sample just before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD_NS * 0.1);
      rx_data[7:0] = stimulus[cycle];
      #(PERIOD_NS * 0.3);
      $fwrite(trace, "%0d %b %b\n", cycle, rx_data[7:0], fire_data[7:0]);
      #(PERIOD_NS * 0.1);
      sys_clk = 1'b1;
      #(PERIOD_NS * 0.5);
      sys_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end
    $fclose(trace);
    $display("BENCH DONE %0d cycles", cycles);
    $finish;
  end
endmodule
