// Release comparison pair

module chinook (
  input  wire        rx_clk,
  input  wire        rx_valid,
  input  wire [15:0] rx_data,
  output wire [23:0] fire_data,
  output wire [7:0]  phase_strobe,
  output wire        tx_clk,
  input  wire        sys_clk,
  input  wire        rst_n,
  input  wire        fault_n,
  input  wire        enc_a,
  input  wire        enc_b,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        mbist_en
);

  // Every event of the benches falls on a whole picosecond, so a check made
  // 0.1 ps after a change sees both copies settled and never meets the next
  // event.
  timeunit 1ns;
  timeprecision 100fs;

  localparam int MAX_SHOWN = 10;
  localparam int MAX_INTERNAL_SHOWN = 20;

  // INTERNAL_SIGNALS and INTERNAL_WIDTH, written by internal_list.py
  `include "internal_sizes.svh"

  wire [23:0] ref_fire_data;
  wire [7:0]  ref_phase_strobe;
  wire        ref_tx_clk;

  ref_chinook u_ref (
    .rx_clk       (rx_clk),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fire_data    (ref_fire_data),
    .phase_strobe (ref_phase_strobe),
    .tx_clk       (ref_tx_clk),
    .sys_clk      (sys_clk),
    .rst_n        (rst_n),
    .fault_n      (fault_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en)
  );

  dut_chinook u_dut (
    .rx_clk       (rx_clk),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fire_data    (fire_data),
    .phase_strobe (phase_strobe),
    .tx_clk       (tx_clk),
    .sys_clk      (sys_clk),
    .rst_n        (rst_n),
    .fault_n      (fault_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en)
  );

  int mismatches = 0;
  int checks = 0;

  // The RTL has no scan muxes, so while scan_en shifts in test mode the
  // group-gated registers load D where the release's enable muxes held them.
  // A bench clears judging from such a shift to the end of the reset that
  // follows it, and the differences in between are only counted. Runs that
  // power up the two copies in different random states pass
  // +judge_from_reset, which holds judging off until rst_n first falls.
  bit judging = 1'b1;
  int unjudged = 0;

  initial begin
    if ($test$plusargs("judge_from_reset")) begin
      judging = 1'b0;
      @(negedge rst_n);
      judging = 1'b1;
    end
  end

  function automatic void report(string signal, logic [23:0] release_value, logic [23:0] current_value);
    if (!judging) begin
      unjudged = unjudged + 1;
      return;
    end
    mismatches = mismatches + 1;
    if (mismatches <= MAX_SHOWN) begin
      $display("COMPARE MISMATCH at %0.3f ns: %s release %h, current %h", $realtime, signal,
               release_value, current_value);
    end
  endfunction

  function automatic void check_fire_data();
    if (fire_data !== ref_fire_data) begin
      report("fire_data", ref_fire_data, fire_data);
    end
  endfunction

  function automatic void check_phase_strobe();
    if (phase_strobe !== ref_phase_strobe) begin
      report("phase_strobe", {16'h0, ref_phase_strobe}, {16'h0, phase_strobe});
    end
  endfunction

  function automatic void check_tx_clk();
    if (tx_clk !== ref_tx_clk) begin
      report("tx_clk", {23'h0, ref_tx_clk}, {23'h0, tx_clk});
    end
  endfunction

  // Check every output at power-up and whenever judging resumes, because an
  // output that differs then need not change again.
  initial begin
    #0.0001;
    checks = checks + 1;
    check_fire_data();
    check_phase_strobe();
    check_tx_clk();
  end

  always @(posedge judging) begin
    #0.0001;
    checks = checks + 1;
    check_fire_data();
    check_phase_strobe();
    check_tx_clk();
  end

  // compare each output once both copies have settled
  always @(fire_data or ref_fire_data) begin
    #0.0001;
    checks = checks + 1;
    check_fire_data();
  end

  always @(phase_strobe or ref_phase_strobe) begin
    #0.0001;
    checks = checks + 1;
    check_phase_strobe();
  end

  always @(tx_clk or ref_tx_clk) begin
    #0.0001;
    checks = checks + 1;
    check_tx_clk();
  end

  // Internal signals are not judged from a scan shift (test_mode and scan_en
  // high) to the end of the reset that follows it, for the reason given
  // above, and not while a bench holds judging off.
  bit shift_window = 1'b0;
  bit shift_reset = 1'b0;
  bit align_due = 1'b0;

  always @(test_mode or scan_en or rst_n) begin
    if (test_mode && scan_en) begin
      shift_window = 1'b1;
      shift_reset = 1'b0;
    end
    else if (shift_window && !rst_n) begin
      shift_reset = 1'b1;
    end
    else if (shift_window && shift_reset && rst_n) begin
      shift_window = 1'b0;
      align_due = 1'b1;
    end
  end

  // The registers without a reset, and the SRAMs, leave a window holding
  // what each copy loaded during the shift. The lanes and the residual reads
  // compute on such state even where no output depends on it, so the current
  // copy takes the release copy's registers and SRAM contents at the end of
  // every window, as two chips given the same scan load would hold the same
  // state. Note that the outputs after a window are then compared from that
  // common state as well. A random start leaves the copies apart by design,
  // so its internal signals are judged only after such an alignment.
  bit common_state = 1'b1;
  bit internal_judging = 1'b1;
  bit internal_compared [INTERNAL_SIGNALS] = '{default: 1'b0};
  bit internal_shown [INTERNAL_SIGNALS] = '{default: 1'b0};
  int internal_mismatches = 0;
  int internal_unjudged = 0;
  int internal_samples = 0;
  int internal_judged_samples = 0;
  int internal_shown_count = 0;
  int alignments = 0;

  initial begin
    if ($test$plusargs("judge_from_reset")) begin
      common_state = 1'b0;
    end
  end

  function automatic void internal_differ(int index, string signal, logic [INTERNAL_WIDTH-1:0] release_value,
                                          logic [INTERNAL_WIDTH-1:0] current_value);
    if (!internal_judging) begin
      internal_unjudged = internal_unjudged + 1;
      return;
    end
    mismatches = mismatches + 1;
    internal_mismatches = internal_mismatches + 1;
    if (!internal_shown[index] && internal_shown_count < MAX_INTERNAL_SHOWN) begin
      internal_shown[index] = 1'b1;
      internal_shown_count = internal_shown_count + 1;
      $display("COMPARE MISMATCH at %0.3f ns: %s release %0h, current %0h", $realtime, signal, release_value,
               current_value);
    end
  endfunction

  function automatic void mark_compared(int first, int count);
    for (int index = first; index < first + count; index++) begin
      internal_compared[index] = 1'b1;
    end
  endfunction

  // compare_internal() and align_state(), written by internal_list.py
  `include "internal_checks.svh"

  // Compare the internal signals 0.1 ps after every clock and reset edge.
  // An alignment moves that sample on by another 0.1 ps, so that the logic
  // has settled on the copied state.
  always @(sys_clk or rx_clk or rst_n) begin
    #0.0001;
    if (align_due) begin
      align_due = 1'b0;
      align_state();
      common_state = 1'b1;
      alignments = alignments + 1;
      #0.0001;
    end
    internal_judging = judging && !shift_window && common_state;
    internal_samples = internal_samples + 1;
    internal_judged_samples = internal_judged_samples + int'(internal_judging);
    compare_internal();
  end

  // dump both copies on request, from trace_from_ns to trace_to_ns
  initial begin
    string trace_file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("trace=%s", trace_file)) begin
      if (!$value$plusargs("trace_from_ns=%f", from_ns)) begin
        from_ns = 0.0;
      end
      if (!$value$plusargs("trace_to_ns=%f", to_ns)) begin
        to_ns = 1.0e9;
      end
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars(0, u_ref);
      $dumpvars(0, u_dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("compare: trace stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

  final begin
    int compared;
    compared = 0;
    for (int index = 0; index < INTERNAL_SIGNALS; index++) begin
      compared = compared + int'(internal_compared[index]);
    end
    $display("compare: %0d output changes checked, %0d differences while not judged", checks, unjudged);
    $display("compare: internal %0d of %0d signals compared on %0d samples, %0d mismatches",
             compared, INTERNAL_SIGNALS, internal_samples, internal_mismatches);
    $display("compare: internal signals judged on %0d samples, %0d differences while not judged, %0d alignments",
             internal_judged_samples, internal_unjudged, alignments);
    if (mismatches == 0) begin
      $display("COMPARE PASS mismatches=0");
    end
    else begin
      $display("COMPARE FAIL mismatches=%0d", mismatches);
    end
  end

endmodule
