// Residual control

module resid_ctrl
  import chinook_pkg::*;
#(
  parameter int OUTPUT_SKEW = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               launch,
  input  logic               step,
  input  logic               use_resid,
  output logic [4*LANES-1:0] lane_resid,
  input  logic [LANES-1:0]   back_live,
  input  logic [4*LANES-1:0] back_resid,
  output logic               resid_men,
  output logic               resid_wen,
  output logic               resid_ren,
  output logic [8:0]         resid_addr,
  output logic [63:0]        resid_din,
  input  logic [63:0]        resid_dout,
  // held low where a unit bench leaves it open
  input  logic               scan_shift = 1'b0
);

  localparam int GRAIN = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int WINDOW_UNITS = LANES / GRAIN;
  localparam int WORDS = NOZZLES / 16;
  localparam int FIRST_SLOT = (32 - OUTPUT_SKEW % 32) % 32;

  // The launch cycle is a read slot, and slots alternate from there.
  logic write_phase;
  logic write_slot;
  logic read_slot;

  assign write_slot = write_phase & ~launch;
  assign read_slot = ~write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= launch | ~write_phase;
    end
  end

  // Reads can only go out every other cycle, so a word is read when the
  // next two windows would otherwise run short.
  logic       read_active;
  logic       read_running;
  logic [4:0] ahead;
  logic [9:0] read_words;
  logic       read_issue;

  assign read_running = launch | read_active;
  assign read_issue = read_running & read_slot & (ahead < 5'(2 * LANES)) & (read_words < 10'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      ahead <= '0;
      read_words <= '0;
    end else if (restart) begin
      read_active <= 1'b0;
      ahead <= 5'(LANES);
      read_words <= '0;
    end else if (read_running) begin
      read_active <= read_words < 10'(WORDS);
      ahead <= 5'(ahead + (read_issue ? 6'd16 : 6'd0) - 6'(LANES));
      if (read_issue) begin
        read_words <= read_words + 10'd1;
      end
    end
  end

  // track each read to its data at the wrapper output
  logic [2:0] arrive;
  logic [2:0] arrive_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
      arrive_odd <= '0;
    end else begin
      arrive <= {arrive[1:0], read_issue & use_resid};
      arrive_odd <= {arrive_odd[1:0], read_words[0]};
    end
  end

  // load the two halves of the read buffer in turn, two gates a half
  logic [31:0][3:0] read_buffer;

  for (genvar h = 0; h < 2; h++) begin : g_read_half
    logic load;

    assign load = arrive[2] & (arrive_odd[2] == 1'(h));

    for (genvar c = 0; c < 2; c++) begin : g_quarter
      logic gclk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        read_buffer[16*h + 8*c +: 8] <= resid_dout[32*c +: 32];
      end
    end
  end

  // select each lane's residual
  logic [4:0] read_units;
  logic [4:0] read_position;

  assign read_position = 5'(read_units * GRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_units <= '0;
    end else if (restart) begin
      read_units <= '0;
    end else if (step) begin
      read_units <= read_units + 5'(WINDOW_UNITS);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_resid[4*l +: 4] = use_resid ? read_buffer[5'(read_position + l)] : 4'd0;
    end
  end

  // pack the results into words
  logic [4:0]            back_units;
  logic [4:0]            back_position;
  logic [LANES-1:0][4:0] back_slot;
  logic [31:0][3:0]      write_buffer;
  logic                  complete;
  logic                  complete_odd;

  assign back_position = 5'(back_units * GRAIN + FIRST_SLOT);

  always_comb begin
    complete = 1'b0;
    complete_odd = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      back_slot[l] = 5'(back_position + l);
      if (back_live[l] && back_slot[l][3:0] == 4'd15) begin
        complete = 1'b1;
        complete_odd = back_slot[l][4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_units <= '0;
    end else if (restart) begin
      back_units <= '0;
    end else if (|back_live) begin
      back_units <= back_units + 5'(WINDOW_UNITS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (back_live[l] && back_slot[l] == 5'(s)) begin
          write_buffer[s] <= back_resid[4*l +: 4];
        end
      end
    end
  end

  // A finished word waits at most one cycle for its write slot. The next
  // word needs two windows to fill, so one pending word is enough.
  logic       pending;
  logic       pending_odd;
  logic [8:0] write_word;
  logic       write_issue;

  assign write_issue = write_slot & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_odd <= 1'b0;
      write_word <= '0;
    end else if (restart) begin
      pending <= 1'b0;
      pending_odd <= 1'b0;
      write_word <= '0;
    end else begin
      pending <= complete | (pending & ~write_issue);
      if (complete) begin
        pending_odd <= complete_odd;
      end
      if (write_issue) begin
        write_word <= write_word + 9'd1;
      end
    end
  end

  // register the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_men <= 1'b0;
      resid_wen <= 1'b0;
      resid_ren <= 1'b0;
      resid_addr <= '0;
    end else begin
      resid_men <= (read_issue & use_resid) | write_issue;
      resid_wen <= write_issue;
      resid_ren <= read_issue & use_resid;
      if (read_issue) begin
        resid_addr <= read_words[8:0];
      end else if (write_issue) begin
        resid_addr <= write_word;
      end
    end
  end

  logic [63:0] write_data;

  assign write_data = pending_odd ? write_buffer[31:16] : write_buffer[15:0];

  for (genvar c = 0; c < 2; c++) begin : g_resid_din
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (write_issue),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      resid_din[32*c +: 32] <= write_data[32*c +: 32];
    end
  end

endmodule
