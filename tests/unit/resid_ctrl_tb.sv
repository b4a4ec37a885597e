// Residual control unit bench

`timescale 1ns/1ps

module resid_ctrl_tb;

  import chinook_pkg::*;

  localparam int WINDOWS = (NOZZLES + LANES - 1) / LANES;
  localparam int WORDS = NOZZLES / 16;
  localparam int LINES = 8;

  // The line engine raises step five cycles after launch, and its results
  // come back 13 cycles after their window, four nozzles behind (measured
  // on line_engine at LANES = 6). resid_ctrl counts on the first.
  localparam int STEP_DELAY = 5;
  localparam int BACK_DELAY = 13;
  localparam int SKEW = 4;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // unit ports
  logic               restart = 1'b0;
  logic               launch = 1'b0;
  logic               step = 1'b0;
  logic               use_resid = 1'b0;
  logic [4*LANES-1:0] lane_resid;
  logic [LANES-1:0]   back_live = '0;
  logic [4*LANES-1:0] back_resid = '0;
  logic               resid_men;
  logic               resid_wen;
  logic               resid_ren;
  logic [8:0]         resid_addr;
  logic [63:0]        resid_din;
  logic [63:0]        resid_dout;

  // preload through the BIST port
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;

  resid_ctrl #(
    .OUTPUT_SKEW (SKEW)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .launch     (launch),
    .step       (step),
    .use_resid  (use_resid),
    .lane_resid (lane_resid),
    .back_live  (back_live),
    .back_resid (back_resid),
    .resid_men  (resid_men),
    .resid_wen  (resid_wen),
    .resid_ren  (resid_ren),
    .resid_addr (resid_addr),
    .resid_din  (resid_din),
    .resid_dout (resid_dout)
  );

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

  // residuals held by the SRAM, and those of the line in progress
  logic [3:0] stored [NOZZLES];
  logic [3:0] fresh [NOZZLES];

  int errors = 0;
  int cycle = 0;
  int launch_cycle = 0;
  bit launched = 1'b0;
  int line_cycle;
  int reads = 0;
  int writes = 0;
  int lane_checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("resid_ctrl_tb: ERROR in line cycle %0d: %s", launched ? cycle - launch_cycle - 1 : -1, what);
    end
  endtask

  function automatic logic [63:0] word_of(input int a);
    logic [63:0] word;
    for (int j = 0; j < 16; j++) begin
      word[4*j +: 4] = fresh[16*a + j];
    end
    return word;
  endfunction

  // count cycles from the launch
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (launch) begin
      launch_cycle <= cycle;
      launched <= 1'b1;
    end
  end

  // Check the SRAM pins. Line cycle 0 is the one after the launch, when the
  // first read reaches the pins, and from there the SRAM reads on even cycles
  // and writes on odd ones (Chinook-NCS specification, section Memories). A
  // write with ren high is a write-through, which reads the macro as well.
  always @(negedge clk) begin
    line_cycle = launched ? cycle - launch_cycle - 1 : -1;
    if (rst_n && !bist_en) begin
      if (resid_men && resid_wen) begin
        if (resid_ren) begin
          fail($sformatf("write to word %0d also reads the macro", resid_addr));
        end
        if (line_cycle < 1 || line_cycle % 2 != 1) begin
          fail("write outside a write slot");
        end
        if (writes >= WORDS) begin
          fail("write beyond the line's last word");
        end else if (resid_addr !== 9'(writes)) begin
          fail($sformatf("write to word %0d, expected word %0d", resid_addr, writes));
        end else if (resid_din !== word_of(writes)) begin
          fail($sformatf("word %0d written as %h, expected %h", writes, resid_din, word_of(writes)));
        end
        writes++;
      end else if (resid_men && resid_ren) begin
        if (!use_resid) begin
          fail("read in a line that uses no residual");
        end
        if (line_cycle < 0 || line_cycle % 2 != 0) begin
          fail("read outside a read slot");
        end
        if (reads >= WORDS) begin
          fail("read beyond the line's last word");
        end else if (resid_addr !== 9'(reads)) begin
          fail($sformatf("read of word %0d, expected word %0d", resid_addr, reads));
        end
        reads++;
      end
      if (line_cycle < 0 && resid_men) begin
        fail("SRAM enabled between lines");
      end
    end
  end

  // run one line as line_engine does, from restart to the last write
  task automatic run_line(input int line, input bit with_resid);
    int gap;
    int cycles;
    gap = 6 + ($urandom % 11);
    cycles = gap + STEP_DELAY + WINDOWS + BACK_DELAY + 4;
    reads = 0;
    writes = 0;
    lane_checks = 0;
    for (int n = 0; n < NOZZLES; n++) begin
      fresh[n] = 4'($urandom);
    end

    @(negedge clk);
    use_resid = with_resid;
    for (int i = 0; i <= cycles; i++) begin
      int window;
      int back;

      // check each live lane's residual, zero when none is used
      window = i - gap - STEP_DELAY;
      if (window >= 0 && window < WINDOWS) begin
        for (int l = 0; l < LANES; l++) begin
          int n;
          logic [3:0] want;
          n = LANES * window + l;
          if (n < NOZZLES) begin
            want = with_resid ? stored[n] : 4'd0;
            if (lane_resid[4*l +: 4] !== want) begin
              fail($sformatf("nozzle %0d residual %h, expected %h", n, lane_resid[4*l +: 4], want));
            end
            lane_checks++;
          end
        end
      end

      // drive the controls and the results that come back
      restart = (i == 0);
      launch = (i == gap);
      step = window >= 0 && window < WINDOWS;
      back = i - gap - STEP_DELAY - BACK_DELAY;
      back_live = '0;
      back_resid = '0;
      if (back >= 0 && back < WINDOWS) begin
        for (int l = 0; l < LANES; l++) begin
          int n;
          n = LANES * back + l - SKEW;
          if (n >= 0 && n < NOZZLES) begin
            back_live[l] = 1'b1;
            back_resid[4*l +: 4] = fresh[n];
          end
        end
      end
      @(negedge clk);
    end
    restart = 1'b0;
    launch = 1'b0;
    step = 1'b0;
    back_live = '0;
    repeat (2) @(negedge clk);
    launched = 1'b0;

    if (reads != (with_resid ? WORDS : 0)) begin
      fail($sformatf("%0d reads in the line", reads));
    end
    if (writes != WORDS) begin
      fail($sformatf("%0d writes in the line", writes));
    end
    for (int n = 0; n < NOZZLES; n++) begin
      stored[n] = fresh[n];
    end
    $display("resid_ctrl_tb: line %0d, residual used %0b: %0d reads, %0d writes, %0d lanes checked, errors %0d",
             line, with_resid, reads, writes, lane_checks, errors);
    repeat ($urandom % 12) @(negedge clk);
  endtask

  initial begin
    bit with_resid;
    $display("resid_ctrl_tb: %0d lanes, %0d lines", LANES, LINES);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // preload random residuals
    for (int n = 0; n < NOZZLES; n++) begin
      stored[n] = 4'($urandom);
    end
    for (int a = 0; a < WORDS; a++) begin
      @(negedge clk);
      bist_en = 1'b1;
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(a);
      for (int j = 0; j < 16; j++) begin
        bist_din[4*j +: 4] = stored[16*a + j];
      end
    end
    @(negedge clk);
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    repeat (2) @(negedge clk);

    // alternate lines with and without the residual read
    for (int line = 0; line < LINES; line++) begin
      with_resid = (line % 3) != 2;
      run_line(line, with_resid);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
