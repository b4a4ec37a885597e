// gcd workload bench

module gcd_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [31:0] req_msg = 32'd0;
  logic req_val = 1'b0;
  logic resp_rdy = 1'b1;
  wire req_rdy;
  wire [15:0] resp_msg;
  wire resp_val;
  real period_ns = 5.0;
  bit run_clock = 1'b1;
  string idle_kind = "quiet";
  int errors = 0;
  int answers = 0;

  gcd dut (
    .clk(clk),
    .req_msg(req_msg),
    .req_rdy(req_rdy),
    .req_val(req_val),
    .reset(reset),
    .resp_msg(resp_msg),
    .resp_rdy(resp_rdy),
    .resp_val(resp_val)
  );

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 5.0;
    end
    forever begin
      #(period_ns / 2.0);
      if (run_clock) begin
        clk = ~clk;
      end
    end
  end

  function automatic int reference(int a, int b);
    while (b != 0) begin
      int remainder;
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  task automatic ask(int a, int b);
    @(negedge clk);
    req_msg = {a[15:0], b[15:0]};
    req_val = 1'b1;
    while (!req_rdy) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_val = 1'b0;
    while (!resp_val) begin
      @(negedge clk);
    end
    answers = answers + 1;
    if (resp_msg != reference(a, b)) begin
      errors = errors + 1;
      $display("ERROR gcd(%0d, %0d) gave %0d", a, b, resp_msg);
    end
  endtask

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Print 200 results, then idle quietly, busily (+idle=busy) or with the
  // clock stopped (+idle=stopped), so the idle check sees each case.
  initial begin : main
    real print_start;
    real print_end;
    real idle_start;
    real idle_end;
    void'($value$plusargs("idle=%s", idle_kind));
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    print_start = $realtime;
    for (int i = 1; i <= 200; i++) begin
      ask((i * 7919) % 65521 + 1, (i * 104729) % 4093 + 1);
    end
    print_end = $realtime;
    idle_start = $realtime + 100.0;
    #100.0;
    if (idle_kind == "busy") begin
      for (int i = 1; i <= 200; i++) begin
        ask((i * 7919) % 65521 + 1, (i * 104729) % 4093 + 1);
      end
    end
    else if (idle_kind == "stopped") begin
      run_clock = 1'b0;
      #20000.0;
      run_clock = 1'b1;
    end
    else begin
      #20000.0;
    end
    idle_end = $realtime;
    $display("FIGURE print_start_ns %0.1f", print_start);
    $display("FIGURE print_end_ns %0.1f", print_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE answers %0d", answers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
