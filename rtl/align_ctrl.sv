// Alignment buffer and fire buffer control

module align_ctrl
  import chinook_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        sheet_start,
  input  logic        line_begin,
  input  logic [15:0] line_num,
  input  logic        line_last,
  input  logic        lw_valid,
  input  logic [1:0]  lw_row,
  input  logic [5:0]  lw_word,
  input  logic [63:0] lw_data,
  output logic        lw_ready,
  input  logic        line_end,
  input  logic        line_crc_ok,
  output logic        sheet_active,
  output logic [15:0] lines_done,
  input  logic [15:0] offsets,
  input  logic [63:0] stagger,
  input  logic        tick,
  output logic        tick_taken,
  output logic        eng_start,
  output logic        eng_first,
  output logic [3:0]  eng_row_blank,
  output logic        ar_valid,
  output logic [63:0] ar_data,
  output logic [63:0] ar_ring,
  input  logic        ar_ready,
  input  logic        fw_valid,
  input  logic [63:0] fw_data,
  input  logic        eng_done,
  input  logic        eng_busy,
  output logic        frame_start,
  output logic [7:0]  frame_tick,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_blank,
  output logic [63:0] frame_stagger,
  output logic        line_waiting,
  output logic        fr_valid,
  output logic [63:0] fr_data,
  input  logic        fr_ready,
  input  logic        ser_busy,
  output logic        overrun,
  output logic        ram0_men,
  output logic        ram0_wen,
  output logic        ram0_ren,
  output logic [8:0]  ram0_addr,
  output logic [63:0] ram0_din,
  input  logic [63:0] ram0_dout,
  output logic        ram1_men,
  output logic        ram1_wen,
  output logic        ram1_ren,
  output logic [8:0]  ram1_addr,
  output logic [63:0] ram1_din,
  input  logic [63:0] ram1_dout,
  output logic        align_busy,
  // held low where a unit bench leaves it open
  input  logic        scan_shift = 1'b0
);

  localparam int SLOTS = OFFSET_SUM_MAX + 2 * ROWS;
  localparam int QUEUE_DEPTH = 4;
  localparam int LW_DEPTH = 2;
  localparam logic [3:0] DIV_STEPS = 4'd8;
  localparam logic [1:0] FIRE_PAGE = 2'(FIRE_BASE / 256);
  localparam logic [2:0] QUEUE_FULL = 3'(QUEUE_DEPTH);
  localparam logic [8:0] START_WAIT = 9'(START_DELAY);

  // time slots
  logic [2:0] phase;
  logic       pair_slot;

  // configuration derived from the shadow offsets
  logic [ROWS-1:0][3:0] cfg_offset;
  logic [ROWS-1:0][3:0] cfg_modulus;
  logic [ROWS-1:0][3:0] cfg_base;
  logic [3:0]           cfg_max_offset;
  logic [3:0]           max_offset;

  // sheet sequence
  logic [1:0]  settle;
  logic        line0_done;
  logic        line_running;
  logic        final_tick;
  logic        last_known;
  logic [15:0] last_line;
  logic [15:0] end_tick;
  logic [15:0] tick_count;
  logic        tick_armed;
  logic        busy_q;
  logic        pipeline_busy;
  logic        start_line;
  logic        send_frame;
  logic [8:0]  start_wait;
  logic        fire_pending;

  // slot table
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][3:0] slot_tag;

  // read side, one entry per row
  logic [ROWS-1:0][16:0] read_line;
  logic [ROWS-1:0][2:0]  read_slot;
  logic [ROWS-1:0][3:0]  row_slot;
  logic [ROWS-1:0]       row_avail;
  logic [ROWS-1:0]       row_in_range;
  logic [ROWS-1:0][3:0]  row_slot_q;
  logic [ROWS-1:0]       row_avail_q;
  logic [ROWS-1:0]       row_in_range_q;
  logic [ROWS-1:0][3:0]  line_slot;
  logic [ROWS-1:0]       line_blank;

  // write side slot division
  logic [15:0]           div_value;
  logic [3:0]            div_count;
  logic                  div_busy;
  logic [ROWS-1:0][2:0]  div_rem;
  logic [ROWS-1:0][2:0]  div_rem_next;
  logic [ROWS-1:0][3:0]  write_slot;
  logic [3:0]            write_tag;
  logic                  write_known;
  logic                  div_finish;

  // parser write queue
  logic [LW_DEPTH-1:0][9:0]  lw_addr_q;
  logic [LW_DEPTH-1:0][63:0] lw_data_q;
  logic                      lw_wr_ptr;
  logic                      lw_rd_ptr;
  logic [1:0]                lw_fill;
  logic                      lw_push;
  logic                      lw_pop;
  logic [9:0]                lw_head_addr;

  // lane read stream
  logic                          ar_active;
  logic [7:0]                    ar_index;
  logic [2:0]                    ar_used;
  logic                          ar_issue;
  logic                          ar_zero;
  logic [2:0]                    ar_pipe_valid;
  logic [2:0]                    ar_pipe_ram;
  logic [2:0]                    ar_pipe_zero;
  logic [QUEUE_DEPTH-1:0][63:0]  ar_queue;
  logic [QUEUE_DEPTH-1:0][63:0]  ar_ring_queue;
  logic [1:0]                    ar_wr_ptr;
  logic [1:0]                    ar_rd_ptr;
  logic [2:0]                    ar_fill;
  logic                          ar_pop;
  logic [8:0]                    ar_addr;
  logic [8:0]                    ar_ring_addr;

  // fire buffer write stream, even and odd words apart
  logic [QUEUE_DEPTH-1:0][63:0]  fw_queue;
  logic [1:0]                    fw_wr_ptr;
  logic                          fw_even_rd;
  logic                          fw_odd_rd;
  logic [1:0]                    fw_even_fill;
  logic [1:0]                    fw_odd_fill;
  logic [6:0]                    fw_even_word;
  logic [6:0]                    fw_odd_word;
  logic                          fw_even_pop;
  logic                          fw_odd_pop;

  // fire buffer read stream
  logic                          fr_active;
  logic [7:0]                    fr_index;
  logic [2:0]                    fr_used;
  logic                          fr_issue;
  logic [2:0]                    fr_pipe_valid;
  logic [2:0]                    fr_pipe_ram;
  logic [QUEUE_DEPTH-1:0][63:0]  fr_queue;
  logic [1:0]                    fr_wr_ptr;
  logic [1:0]                    fr_rd_ptr;
  logic [2:0]                    fr_fill;
  logic                          fr_pop;

  // SRAM pin requests for the next cycle
  logic        ram0_men_next;
  logic        ram0_wen_next;
  logic        ram0_ren_next;
  logic [8:0]  ram0_addr_next;
  logic [63:0] ram0_din_next;
  logic        ram1_men_next;
  logic        ram1_wen_next;
  logic        ram1_ren_next;
  logic [8:0]  ram1_addr_next;
  logic [63:0] ram1_din_next;

  // Advance the slot phase on the free clock. The phase then keeps its
  // place against every other counter while the align clock is stopped.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign pair_slot = ~phase[0];

  // derive slot bases from the offsets
  always_comb begin
    max_offset = 4'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (offsets[4*r +: 4] > max_offset) begin
        max_offset = offsets[4*r +: 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_offset <= '0;
      cfg_modulus <= '0;
      cfg_base <= '0;
      cfg_max_offset <= 4'd0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        cfg_offset[r] <= offsets[4*r +: 4];
        cfg_modulus[r] <= offsets[4*r +: 4] + 4'd2;
      end
      cfg_base[0] <= 4'd0;
      cfg_base[1] <= offsets[3:0] + 4'd2;
      cfg_base[2] <= offsets[3:0] + offsets[7:4] + 4'd4;
      cfg_base[3] <= offsets[3:0] + offsets[7:4] + offsets[11:8] + 4'd6;
      cfg_max_offset <= max_offset;
    end
  end

  // Accept a tick only when the whole line pipeline is empty. The busy
  // terms are registered to keep the stream state off the counter paths,
  // and line_running and frame_start cover the cycle in which the register
  // still lags.
  assign fire_pending = (fw_even_fill != 2'd0) | (fw_odd_fill != 2'd0) | fr_active | (fr_used != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= line_running | eng_busy | ser_busy | fire_pending;
    end
  end

  assign pipeline_busy = busy_q | line_running | frame_start;

  // Keep the align clock running through a sheet, a line that waits for its
  // frame, the frame itself and any parser words still queued. busy_q adds
  // the cycle in which it follows the serializer's last busy cycle.
  assign align_busy = sheet_active | busy_q | line_running | fire_pending | line_waiting | (lw_fill != 2'd0);
  assign tick_armed = sheet_active & line0_done;
  assign tick_taken = tick & ~pipeline_busy;
  assign start_line = tick_taken & tick_armed;
  assign send_frame = tick_taken & line_waiting;
  assign end_tick = last_line + {12'd0, cfg_max_offset};

  // The shadow offsets load on the edge after shadow_load and the bases are
  // registered once more, so everything derived from them waits three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (sheet_start) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // A LAST line that is too early loads line_num and line_last without
  // line_begin, so the flag is also taken whenever the sheet has no end yet.
  logic last_take;
  logic last_line_clk;

  assign last_take = line_last & (line_begin | ~last_known);

  group_gate u_last_line_gate (
    .clk         (clk),
    .enable      (last_take),
    .test_enable (scan_shift),
    .gclk        (last_line_clk)
  );

  always_ff @(posedge last_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= 16'd0;
    end else begin
      last_line <= line_num;
    end
  end

  // count the lines of the sheet
  logic lines_done_load;
  logic lines_done_clk;

  assign lines_done_load = sheet_start | (eng_done & line_running);

  group_gate u_lines_done_gate (
    .clk         (clk),
    .enable      (lines_done_load),
    .test_enable (scan_shift),
    .gclk        (lines_done_clk)
  );

  always_ff @(posedge lines_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= 16'd0;
    end else begin
      lines_done <= sheet_start ? 16'd0 : lines_done + 16'd1;
    end
  end

  // run the sheet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sheet_active <= 1'b0;
      line0_done <= 1'b0;
      line_running <= 1'b0;
      final_tick <= 1'b0;
      last_known <= 1'b0;
      tick_count <= 16'd0;
      overrun <= 1'b0;
      line_waiting <= 1'b0;
    end else begin
      overrun <= tick & pipeline_busy;
      if (sheet_start) begin
        sheet_active <= 1'b1;
        line0_done <= 1'b0;
        last_known <= 1'b0;
        tick_count <= 16'd0;
      end else begin
        if (line_end & sheet_active) begin
          line0_done <= 1'b1;
        end
        if (start_line) begin
          tick_count <= tick_count + 16'd1;
        end
        if (eng_done & line_running & final_tick) begin
          sheet_active <= 1'b0;
        end
      end
      if (last_take) begin
        last_known <= 1'b1;
      end
      if (start_line) begin
        line_running <= 1'b1;
        final_tick <= last_known & (tick_count >= end_tick);
      end else if (eng_done) begin
        line_running <= 1'b0;
      end
      // A finished line waits for the next accepted tick, also across the
      // end of its sheet and the start of the next one.
      if (eng_done & line_running) begin
        line_waiting <= 1'b1;
      end else if (send_frame) begin
        line_waiting <= 1'b0;
      end
    end
  end

  // hold the lanes back by the start delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 9'd0;
    end else if (start_line) begin
      start_wait <= START_WAIT;
    end else if (start_wait != 9'd0) begin
      start_wait <= start_wait - 9'd1;
    end
  end

  // announce the line to the engine and its frame to the serializer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_start <= 1'b0;
      eng_first <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      eng_start <= (START_WAIT == 9'd0) ? start_line : (start_wait == 9'd1);
      frame_start <= send_frame;
      if (start_line) begin
        eng_first <= tick_count == 16'd0;
      end
    end
  end

  // The header fields and the stagger table belong to the line. They are
  // taken at its tick and handed to the serializer at the tick that sends
  // its frame, by then maybe in the next sheet. Three gates a copy.
  logic [74:0] head_next;
  logic [74:0] head;
  logic [74:0] frame_head;

  assign head_next[63:0] = stagger;
  assign head_next[71:64] = tick_count[7:0];
  assign head_next[72] = tick_count == 16'd0;
  assign head_next[73] = last_known & (tick_count >= end_tick);
  assign head_next[74] = |(row_in_range_q & ~row_avail_q);

  for (genvar c = 0; c < 3; c++) begin : g_head
    localparam int LOW = 32 * c;
    localparam int SIZE = (c == 2) ? 11 : 32;

    logic head_clk;
    logic frame_clk;

    group_gate u_head_gate (
      .clk         (clk),
      .enable      (start_line),
      .test_enable (scan_shift),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head[LOW +: SIZE] <= '0;
      end else begin
        head[LOW +: SIZE] <= head_next[LOW +: SIZE];
      end
    end

    group_gate u_frame_gate (
      .clk         (clk),
      .enable      (send_frame),
      .test_enable (scan_shift),
      .gclk        (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_head[LOW +: SIZE] <= '0;
      end else begin
        frame_head[LOW +: SIZE] <= head[LOW +: SIZE];
      end
    end
  end

  assign frame_stagger = frame_head[63:0];
  assign frame_tick = frame_head[71:64];
  assign frame_first = frame_head[72];
  assign frame_last = frame_head[73];
  assign frame_blank = frame_head[74];

  assign eng_row_blank = line_blank;

  // look up each row's slot for the coming tick
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [16:0] wanted;
      wanted = read_line[r];
      row_slot[r] = cfg_base[r] + {1'b0, read_slot[r]};
      row_avail[r] = slot_valid[row_slot[r]] & (slot_tag[row_slot[r]] == wanted[3:0]);
      row_in_range[r] = ~wanted[16] & ~(last_known & (wanted[15:0] > last_line));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slot_q <= '0;
      row_avail_q <= '0;
      row_in_range_q <= '0;
    end else begin
      row_slot_q <= row_slot;
      row_avail_q <= row_avail;
      row_in_range_q <= row_in_range;
    end
  end

  // step each row's line and slot once per started tick, one gate a row
  logic row_step;
  logic line_take;
  logic line_slot_clk;

  assign row_step = (settle == 2'd1) | start_line;
  assign line_take = start_line & (settle != 2'd1);

  for (genvar r = 0; r < ROWS; r++) begin : g_row_step
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (row_step),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        read_line[r] <= '0;
        read_slot[r] <= '0;
      end else if (settle == 2'd1) begin
        read_line[r] <= 17'd0 - {13'd0, cfg_offset[r]};
        read_slot[r] <= (cfg_offset[r] == 4'd0) ? 3'd0 : 3'd2;
      end else begin
        read_line[r] <= read_line[r] + 17'd1;
        if ({1'b0, read_slot[r]} + 4'd1 == cfg_modulus[r]) begin
          read_slot[r] <= 3'd0;
        end else begin
          read_slot[r] <= read_slot[r] + 3'd1;
        end
      end
    end
  end

  // take each row's slot and blank flag for the line
  group_gate u_line_slot_gate (
    .clk         (clk),
    .enable      (line_take),
    .test_enable (scan_shift),
    .gclk        (line_slot_clk)
  );

  always_ff @(posedge line_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= '0;
      line_blank <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        line_slot[r] <= row_slot_q[r];
        line_blank[r] <= ~(row_in_range_q[r] & row_avail_q[r]);
      end
    end
  end

  // reduce the line number modulo each row's slot count, two bits a step
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [4:0] partial;
      logic [4:0] once;
      logic [4:0] twice;
      logic [4:0] thrice;
      partial = {div_rem[r], div_value[15:14]};
      once = {1'b0, cfg_modulus[r]};
      twice = {cfg_modulus[r], 1'b0};
      thrice = once + twice;
      if (partial >= thrice) begin
        partial = partial - thrice;
      end else if (partial >= twice) begin
        partial = partial - twice;
      end else if (partial >= once) begin
        partial = partial - once;
      end
      div_rem_next[r] = partial[2:0];
    end
  end

  // step the division
  logic div_step;
  logic div_clk;

  assign div_step = line_begin | (div_busy & (settle == 2'd0));
  assign div_finish = div_busy & (settle == 2'd0) & (div_count == 4'd1);

  group_gate u_div_gate (
    .clk         (clk),
    .enable      (div_step),
    .test_enable (scan_shift),
    .gclk        (div_clk)
  );

  always_ff @(posedge div_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_value <= 16'd0;
      div_count <= 4'd0;
      div_rem <= '0;
    end else if (line_begin) begin
      div_value <= line_num;
      div_count <= DIV_STEPS;
      div_rem <= '0;
    end else begin
      div_value <= {div_value[13:0], 2'b00};
      div_count <= div_count - 4'd1;
      div_rem <= div_rem_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      write_slot <= '0;
      write_tag <= 4'd0;
      write_known <= 1'b0;
    end else if (line_begin) begin
      div_busy <= 1'b1;
      write_tag <= line_num[3:0];
      write_known <= 1'b0;
    end else if (div_busy & (settle == 2'd0)) begin
      if (div_finish) begin
        div_busy <= 1'b0;
        write_known <= 1'b1;
        for (int r = 0; r < ROWS; r++) begin
          write_slot[r] <= cfg_base[r] + {1'b0, div_rem_next[r]};
        end
      end
    end
  end

  // Invalidate each row's slot at the tick that reads it and the line's
  // slots once the division has named them, and validate them with the
  // line's tag when its payload CRC passes. A slot is read once per line, so
  // a line that never arrives leaves its slot empty rather than holding the
  // line 16 numbers below, whose tag is the same.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_tag <= '0;
    end else if (sheet_start) begin
      slot_valid <= '0;
    end else begin
      if (line_take) begin
        for (int r = 0; r < ROWS; r++) begin
          slot_valid[row_slot_q[r]] <= 1'b0;
        end
      end
      if (div_finish) begin
        for (int r = 0; r < ROWS; r++) begin
          slot_valid[cfg_base[r] + {1'b0, div_rem_next[r]}] <= 1'b0;
        end
      end
      if (line_end & line_crc_ok & write_known & sheet_active) begin
        for (int r = 0; r < ROWS; r++) begin
          slot_valid[write_slot[r]] <= 1'b1;
          slot_tag[write_slot[r]] <= write_tag;
        end
      end
    end
  end

  // queue parser words with their buffer address
  assign lw_ready = (lw_fill != 2'(LW_DEPTH)) & write_known;
  assign lw_push = lw_valid & lw_ready;
  assign lw_head_addr = lw_addr_q[lw_rd_ptr];
  assign lw_pop = (lw_fill != 2'd0) & (((phase == 3'd5) & ~lw_head_addr[0]) | ((phase == 3'd1) & lw_head_addr[0]));

  // gate each entry as two data halves and the address
  for (genvar e = 0; e < LW_DEPTH; e++) begin : g_lw_entry
    logic load;
    logic addr_clk;

    assign load = lw_push & (lw_wr_ptr == 1'(e));

    for (genvar c = 0; c < 2; c++) begin : g_half
      logic gclk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        lw_data_q[e][32*c +: 32] <= lw_data[32*c +: 32];
      end
    end

    group_gate u_addr_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_shift),
      .gclk        (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      lw_addr_q[e] <= {write_slot[lw_row], lw_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lw_wr_ptr <= 1'b0;
      lw_rd_ptr <= 1'b0;
      lw_fill <= 2'd0;
    end else begin
      if (lw_push) begin
        lw_wr_ptr <= ~lw_wr_ptr;
      end
      if (lw_pop) begin
        lw_rd_ptr <= ~lw_rd_ptr;
      end
      lw_fill <= lw_fill + {1'b0, lw_push} - {1'b0, lw_pop};
    end
  end

  // Walk the line's 256 lane words, rows in order. Each read also takes the
  // fire buffer word of the same nozzles from the other SRAM, which holds
  // the previous line. A blank row's own word is not read.
  assign ar_zero = line_blank[ar_index[7:6]];
  assign ar_addr = {line_slot[ar_index[7:6]], ar_index[5:1]};
  assign ar_ring_addr = {FIRE_PAGE, ar_index[7:1]};
  assign ar_issue = ar_active & (ar_used != QUEUE_FULL) & pair_slot;
  assign ar_pop = ar_valid & ar_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_active <= 1'b0;
      ar_index <= 8'd0;
      ar_used <= 3'd0;
    end else begin
      if (eng_start) begin
        ar_active <= 1'b1;
        ar_index <= 8'd0;
      end else if (ar_issue) begin
        ar_index <= ar_index + 8'd1;
        if (ar_index == 8'(LINE_WORDS - 1)) begin
          ar_active <= 1'b0;
        end
      end
      ar_used <= ar_used + {2'd0, ar_issue} - {2'd0, ar_pop};
    end
  end

  // track reads until the wrapper's registered data appears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_pipe_valid <= 3'd0;
      ar_pipe_ram <= 3'd0;
      ar_pipe_zero <= 3'd0;
      fr_pipe_valid <= 3'd0;
      fr_pipe_ram <= 3'd0;
    end else begin
      ar_pipe_valid <= {ar_pipe_valid[1:0], ar_issue};
      ar_pipe_ram <= {ar_pipe_ram[1:0], ar_index[0]};
      ar_pipe_zero <= {ar_pipe_zero[1:0], ar_zero};
      fr_pipe_valid <= {fr_pipe_valid[1:0], fr_issue};
      fr_pipe_ram <= {fr_pipe_ram[1:0], ~fr_index[0]};
    end
  end

  // collect lane words and their fire buffer words, blank rows as zeros
  logic [63:0] ar_word;
  logic [63:0] ar_ring_word;

  assign ar_word = ar_pipe_zero[2] ? 64'd0 : ar_pipe_ram[2] ? ram1_dout : ram0_dout;
  assign ar_ring_word = ar_pipe_ram[2] ? ram0_dout : ram1_dout;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_ar_entry
    logic load;

    assign load = ar_pipe_valid[2] & (ar_wr_ptr == 2'(e));

    for (genvar c = 0; c < 2; c++) begin : g_half
      logic gclk;
      logic ring_clk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        ar_queue[e][32*c +: 32] <= ar_word[32*c +: 32];
      end

      group_gate u_ring_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        ar_ring_queue[e][32*c +: 32] <= ar_ring_word[32*c +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_wr_ptr <= 2'd0;
      ar_rd_ptr <= 2'd0;
      ar_fill <= 3'd0;
    end else begin
      if (ar_pipe_valid[2]) begin
        ar_wr_ptr <= ar_wr_ptr + 2'd1;
      end
      if (ar_pop) begin
        ar_rd_ptr <= ar_rd_ptr + 2'd1;
      end
      ar_fill <= ar_fill + {2'd0, ar_pipe_valid[2]} - {2'd0, ar_pop};
    end
  end

  assign ar_valid = ar_fill != 3'd0;
  assign ar_data = ar_queue[ar_rd_ptr];
  assign ar_ring = ar_ring_queue[ar_rd_ptr];

  // The engine cannot be held off, so every fire word is taken at once and
  // waits here for its time slot. A line has 256 words, so entry e always
  // holds words of the parity of e, and the even and odd words leave on
  // slots of their own SRAM.
  assign fw_even_pop = (fw_even_fill != 2'd0) & ((phase == 3'd3) | (phase == 3'd7));
  assign fw_odd_pop = (fw_odd_fill != 2'd0) & ((phase == 3'd1) | (phase == 3'd7));

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_fw_entry
    logic load;

    assign load = fw_valid & (fw_wr_ptr == 2'(e));

    for (genvar c = 0; c < 2; c++) begin : g_half
      logic gclk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        fw_queue[e][32*c +: 32] <= fw_data[32*c +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_wr_ptr <= 2'd0;
      fw_even_rd <= 1'b0;
      fw_odd_rd <= 1'b0;
      fw_even_fill <= 2'd0;
      fw_odd_fill <= 2'd0;
      fw_even_word <= 7'd0;
      fw_odd_word <= 7'd0;
    end else begin
      if (fw_valid) begin
        fw_wr_ptr <= fw_wr_ptr + 2'd1;
      end
      if (fw_even_pop) begin
        fw_even_rd <= ~fw_even_rd;
        fw_even_word <= fw_even_word + 7'd1;
      end
      if (fw_odd_pop) begin
        fw_odd_rd <= ~fw_odd_rd;
        fw_odd_word <= fw_odd_word + 7'd1;
      end
      fw_even_fill <= fw_even_fill + {1'b0, fw_valid & ~fw_wr_ptr[0]} - {1'b0, fw_even_pop};
      fw_odd_fill <= fw_odd_fill + {1'b0, fw_valid & fw_wr_ptr[0]} - {1'b0, fw_odd_pop};
    end
  end

  // read the waiting line for the serializer from the tick that sends it
  assign fr_issue = fr_active & (fr_used != QUEUE_FULL) & (((phase == 3'd3) & fr_index[0]) | ((phase == 3'd5) & ~fr_index[0]));
  assign fr_pop = fr_valid & fr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_active <= 1'b0;
      fr_index <= 8'd0;
      fr_used <= 3'd0;
    end else begin
      if (send_frame) begin
        fr_active <= 1'b1;
        fr_index <= 8'd0;
      end else if (fr_issue) begin
        fr_index <= fr_index + 8'd1;
        if (fr_index == 8'(FIRE_WORDS - 1)) begin
          fr_active <= 1'b0;
        end
      end
      fr_used <= fr_used + {2'd0, fr_issue} - {2'd0, fr_pop};
    end
  end

  // collect fire buffer words, two gates an entry
  logic [63:0] fr_word;

  assign fr_word = fr_pipe_ram[2] ? ram1_dout : ram0_dout;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_fr_entry
    logic load;

    assign load = fr_pipe_valid[2] & (fr_wr_ptr == 2'(e));

    for (genvar c = 0; c < 2; c++) begin : g_half
      logic gclk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        fr_queue[e][32*c +: 32] <= fr_word[32*c +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_wr_ptr <= 2'd0;
      fr_rd_ptr <= 2'd0;
      fr_fill <= 3'd0;
    end else begin
      if (fr_pipe_valid[2]) begin
        fr_wr_ptr <= fr_wr_ptr + 2'd1;
      end
      if (fr_pop) begin
        fr_rd_ptr <= fr_rd_ptr + 2'd1;
      end
      fr_fill <= fr_fill + {2'd0, fr_pipe_valid[2]} - {2'd0, fr_pop};
    end
  end

  assign fr_valid = fr_fill != 3'd0;
  assign fr_data = fr_queue[fr_rd_ptr];

  // Pick next cycle's access for each SRAM by the slot phase:
  //   phase   ram0                 ram1
  //   even    lane read            lane read
  //   1       fire buffer write    parser write
  //   3       serializer read      fire buffer write
  //   5       parser write         serializer read
  //   7       fire buffer write    fire buffer write
  // Fire buffer word k lies in u_align_ram[(k + 1) mod 2], so its odd words
  // are in ram0 and its even words in ram1. The issue terms already carry
  // the phase, so at most one stream claims a macro in any cycle.
  always_comb begin
    ram0_men_next = 1'b0;
    ram0_wen_next = 1'b0;
    ram0_ren_next = 1'b0;
    ram0_addr_next = ram0_addr;
    ram0_din_next = ram0_din;
    ram1_men_next = 1'b0;
    ram1_wen_next = 1'b0;
    ram1_ren_next = 1'b0;
    ram1_addr_next = ram1_addr;
    ram1_din_next = ram1_din;

    if (ar_issue & ~ar_index[0]) begin
      ram0_men_next = ~ar_zero;
      ram0_ren_next = ~ar_zero;
      ram0_addr_next = ar_addr;
      ram1_men_next = 1'b1;
      ram1_ren_next = 1'b1;
      ram1_addr_next = ar_ring_addr;
    end
    if (ar_issue & ar_index[0]) begin
      ram1_men_next = ~ar_zero;
      ram1_ren_next = ~ar_zero;
      ram1_addr_next = ar_addr;
      ram0_men_next = 1'b1;
      ram0_ren_next = 1'b1;
      ram0_addr_next = ar_ring_addr;
    end

    if (fw_odd_pop) begin
      ram0_men_next = 1'b1;
      ram0_wen_next = 1'b1;
      ram0_addr_next = {FIRE_PAGE, fw_odd_word};
      ram0_din_next = fw_queue[{fw_odd_rd, 1'b1}];
    end
    if (fw_even_pop) begin
      ram1_men_next = 1'b1;
      ram1_wen_next = 1'b1;
      ram1_addr_next = {FIRE_PAGE, fw_even_word};
      ram1_din_next = fw_queue[{fw_even_rd, 1'b0}];
    end

    if (fr_issue & fr_index[0]) begin
      ram0_men_next = 1'b1;
      ram0_ren_next = 1'b1;
      ram0_addr_next = {FIRE_PAGE, fr_index[7:1]};
    end
    if (fr_issue & ~fr_index[0]) begin
      ram1_men_next = 1'b1;
      ram1_ren_next = 1'b1;
      ram1_addr_next = {FIRE_PAGE, fr_index[7:1]};
    end

    if (lw_pop & ~lw_head_addr[0]) begin
      ram0_men_next = 1'b1;
      ram0_wen_next = 1'b1;
      ram0_addr_next = lw_head_addr[9:1];
      ram0_din_next = lw_data_q[lw_rd_ptr];
    end
    if (lw_pop & lw_head_addr[0]) begin
      ram1_men_next = 1'b1;
      ram1_wen_next = 1'b1;
      ram1_addr_next = lw_head_addr[9:1];
      ram1_din_next = lw_data_q[lw_rd_ptr];
    end
  end

  // drive the SRAM pins from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_men <= 1'b0;
      ram0_wen <= 1'b0;
      ram0_ren <= 1'b0;
      ram0_addr <= 9'd0;
      ram1_men <= 1'b0;
      ram1_wen <= 1'b0;
      ram1_ren <= 1'b0;
      ram1_addr <= 9'd0;
    end else begin
      ram0_men <= ram0_men_next;
      ram0_wen <= ram0_wen_next;
      ram0_ren <= ram0_ren_next;
      ram0_addr <= ram0_addr_next;
      ram1_men <= ram1_men_next;
      ram1_wen <= ram1_wen_next;
      ram1_ren <= ram1_ren_next;
      ram1_addr <= ram1_addr_next;
    end
  end

  always_ff @(posedge clk) begin
    ram0_din <= ram0_din_next;
    ram1_din <= ram1_din_next;
  end

`ifndef SYNTHESIS
  // Stop the run if a fire buffer word is written before the serializer has
  // read the previous line's word there. The reads go out in word order, so
  // a word is read once fr_index has passed it.
  always_ff @(posedge clk) begin
    if (rst_n & fw_odd_pop) begin
      ring_read_first_odd: assert (~fr_active | ({fw_odd_word, 1'b1} < fr_index));
    end
    if (rst_n & fw_even_pop) begin
      ring_read_first_even: assert (~fr_active | ({fw_even_word, 1'b0} < fr_index));
    end
  end
`endif

endmodule
