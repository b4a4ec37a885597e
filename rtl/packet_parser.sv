// Packet parser

module packet_parser (
  input  logic        clk,
  input  logic        clk_payload,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [16:0] fifo_data,
  output logic        fifo_rd_en,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_data,
  output logic        shadow_load,
  output logic        mw_valid,
  output logic [10:0] mw_index,
  output logic [63:0] mw_data,
  output logic        map_open,
  output logic        sheet_start,
  output logic        line_begin,
  output logic [15:0] line_num,
  output logic        line_last,
  output logic        lw_valid,
  output logic [1:0]  lw_row,
  output logic [5:0]  lw_word,
  output logic [63:0] lw_data,
  input  logic        lw_ready,
  output logic        line_end,
  output logic        line_crc_ok,
  input  logic        sheet_active,
  input  logic [15:0] lines_done,
  output logic        hdr_error,
  output logic        line_crc_error,
  output logic        map_crc_error,
  output logic        refused,
  output logic        line_order,
  output logic        map_error,
  output logic        header_open,
  output logic        line_open,
  output logic        payload_req,
  // held low where a unit bench leaves it open
  input  logic        scan_shift = 1'b0
);

  typedef enum logic [3:0] {
    IDLE,
    HEAD1,
    HEAD2,
    MAP_DATA,
    MAP_CRC,
    LINE_DATA,
    LINE_CRC,
    SKIP_DATA,
    SKIP_CRC,
    DISCARD
  } state_t;

  localparam logic [3:0]  TYPE_LINE = 4'd1;
  localparam logic [3:0]  TYPE_REG = 4'd2;
  localparam logic [3:0]  TYPE_MAP = 4'd3;
  localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h20;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [10:0] LINE_LAST_GROUP = 11'd255;

  // CRC-16, one word MSB first
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = value[15] ^ word[i];
      value = {value[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
    return value;
  endfunction

  state_t      state;

  logic        in_valid;
  logic        in_sop;
  logic [15:0] in_word;
  logic        stall;
  logic        consume;
  logic        take_word;

  logic [15:0] head0;
  logic [15:0] field_b;
  logic [11:0] map_end;
  logic        map_format_ok;
  logic        map_in_order;
  logic        map_in_sequence;
  logic        line_zero;
  logic        line_behind;
  logic        line_early;

  logic        sheet_pending;
  logic        printing;
  logic [16:0] next_line;
  logic        last_seen;
  logic [16:0] lines_done_next;
  logic [11:0] reload_next;
  logic        reload_valid;

  logic [15:0] crc_run;
  logic [15:0] crc_base;
  logic [15:0] crc_next;
  logic        crc_match;
  logic [10:0] group;
  logic [10:0] group_last;
  logic        group_done;
  logic [1:0]  sub;
  logic [47:0] assembly;
  logic [63:0] assembled;

  logic        in_header;
  logic        in_map;
  logic        in_line;
  logic        in_skip;
  logic        map_range_ok;
  logic        decide_error;
  logic        decide_refused;
  logic        decide_order;
  logic        decide_early;
  logic        early_last;
  logic        accept_reg;
  logic        accept_map;
  logic        accept_line;
  logic        reg_done;

  logic        push;
  logic        pop;
  logic        spare_valid;
  logic [1:0]  spare_row;
  logic [5:0]  spare_word;
  logic [63:0] spare_data;
  logic [63:0] head_data;

  assign in_header = state == HEAD1 || state == HEAD2;
  assign in_map = state == MAP_DATA || state == MAP_CRC;
  assign in_line = state == LINE_DATA || state == LINE_CRC;
  assign in_skip = state == SKIP_DATA || state == SKIP_CRC;

  // Hold a word while line words wait for align_ctrl. The line's end, and an
  // abort by a new packet, wait until both queue entries have gone out, so
  // that line_end never overtakes a line word.
  assign stall = (in_line && lw_valid && (in_sop || state == LINE_CRC))
               || (state == LINE_DATA && sub == 2'd3 && spare_valid);
  assign consume = in_valid & ~stall;
  assign take_word = consume & ~in_sop;

  // input word register
  assign fifo_rd_en = ~fifo_empty & (~in_valid | consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else if (fifo_rd_en) begin
      in_valid <= 1'b1;
      in_sop <= fifo_data[16];
    end else if (consume) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      in_word <= fifo_data[15:0];
    end
  end

  // running CRC
  assign crc_base = in_sop ? CRC_INIT : crc_run;
  assign crc_next = crc_step(crc_base, in_word);
  assign crc_match = crc_run == in_word;

  // header words and the checks that need no CRC
  assign printing = sheet_active | sheet_pending;

  logic head0_clk;

  group_gate u_head0_gate (
    .clk         (clk_payload),
    .enable      (consume & in_sop),
    .test_enable (scan_shift),
    .gclk        (head0_clk)
  );

  always_ff @(posedge head0_clk) begin
    head0 <= in_word;
  end

  // The second header word loads 33 flops, the field and map end on one
  // gate and the checks on the other.
  logic       head1_take;
  logic [1:0] head1_clk;

  assign head1_take = take_word & (state == HEAD1);

  for (genvar c = 0; c < 2; c++) begin : g_head1_gate
    group_gate u_gate (
      .clk         (clk_payload),
      .enable      (head1_take),
      .test_enable (scan_shift),
      .gclk        (head1_clk[c])
    );
  end

  always_ff @(posedge head1_clk[0]) begin
    field_b <= in_word;
    map_end <= {1'b0, head0[10:0]} + in_word[11:0];
  end

  always_ff @(posedge head1_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      map_format_ok <= 1'b0;
      map_in_order <= 1'b0;
      line_zero <= 1'b0;
      line_behind <= 1'b0;
      line_early <= 1'b0;
    end else begin
      map_format_ok <= !head0[11] && in_word[11:0] != 12'd0 && (!in_word[11] || in_word[10:0] == 11'd0);
      map_in_order <= head0[10:0] == 11'd0 || (reload_valid && {1'b0, head0[10:0]} == reload_next);
      line_zero <= in_word == 16'h0000;
      line_behind <= {1'b0, in_word} < next_line;
      line_early <= {1'b0, in_word} > lines_done_next;
    end
  end

  // The payload clock runs through every header, so this copy is current
  // whenever the header check below reads it.
  always_ff @(posedge clk_payload or negedge rst_n) begin
    if (!rst_n) begin
      lines_done_next <= 17'd1;
    end else begin
      lines_done_next <= {1'b0, lines_done} + 17'd1;
    end
  end

  // header decision
  assign map_range_ok = map_format_ok && (!map_end[11] || map_end[10:0] == 11'd0);

  always_comb begin
    decide_error = 1'b0;
    decide_refused = 1'b0;
    decide_order = 1'b0;
    decide_early = 1'b0;
    accept_reg = 1'b0;
    accept_map = 1'b0;
    accept_line = 1'b0;
    if (!crc_match) begin
      decide_error = 1'b1;
    end else begin
      case (head0[15:12])
        TYPE_REG: begin
          if (head0[11:8] != 4'h0) begin
            decide_error = 1'b1;
          end else if (printing && head0[7:0] != ADDR_STATUS_CLEAR) begin
            decide_refused = 1'b1;
          end else begin
            accept_reg = 1'b1;
          end
        end
        TYPE_MAP: begin
          if (!map_range_ok) begin
            decide_error = 1'b1;
          end else if (printing) begin
            decide_refused = 1'b1;
          end else begin
            accept_map = 1'b1;
          end
        end
        TYPE_LINE: begin
          if (head0[10:0] != 11'd0) begin
            decide_error = 1'b1;
          end else if (map_error) begin
            decide_refused = 1'b1;
          end else if (!printing) begin
            if (line_zero) begin
              accept_line = 1'b1;
            end else begin
              decide_order = 1'b1;
            end
          end else if (last_seen || line_behind) begin
            decide_order = 1'b1;
          end else if (line_early) begin
            decide_order = 1'b1;
            decide_early = 1'b1;
          end else begin
            accept_line = 1'b1;
          end
        end
        default: begin
          decide_error = 1'b1;
        end
      endcase
    end
  end

  // A LAST line that is too early still ends the sheet, so its number and
  // flag go to align_ctrl although the line itself is dropped.
  assign early_last = decide_early & head0[11];

  // A register packet is complete after its header, refused or not.
  assign reg_done = accept_reg | (decide_refused & (head0[15:12] == TYPE_REG));

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_wr <= 1'b0;
      shadow_load <= 1'b0;
      mw_valid <= 1'b0;
      map_open <= 1'b0;
      sheet_start <= 1'b0;
      line_begin <= 1'b0;
      line_end <= 1'b0;
      line_crc_ok <= 1'b0;
      hdr_error <= 1'b0;
      line_crc_error <= 1'b0;
      map_crc_error <= 1'b0;
      refused <= 1'b0;
      line_order <= 1'b0;
      map_error <= 1'b1;
      map_in_sequence <= 1'b0;
      reload_valid <= 1'b0;
      sheet_pending <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      reg_wr <= 1'b0;
      shadow_load <= 1'b0;
      mw_valid <= 1'b0;
      sheet_start <= 1'b0;
      line_begin <= 1'b0;
      line_end <= 1'b0;
      hdr_error <= 1'b0;
      line_crc_error <= 1'b0;
      map_crc_error <= 1'b0;
      refused <= 1'b0;
      line_order <= 1'b0;

      if (sheet_active) begin
        sheet_pending <= 1'b0;
      end

      if (consume && in_sop) begin
        // abort the packet in progress
        if (in_header || in_map || in_line || in_skip) begin
          hdr_error <= 1'b1;
        end
        if (in_map) begin
          map_open <= 1'b0;
          map_error <= 1'b1;
          reload_valid <= 1'b0;
        end
        if (in_line) begin
          line_end <= 1'b1;
          line_crc_ok <= 1'b0;
        end
        state <= HEAD1;
      end else if (take_word) begin
        case (state)
          IDLE: begin
            hdr_error <= 1'b1;
            state <= DISCARD;
          end
          HEAD1: begin
            state <= HEAD2;
          end
          HEAD2: begin
            hdr_error <= decide_error;
            refused <= decide_refused;
            line_order <= decide_order;
            // A refused or too-early map or line packet has a known length,
            // so it is counted out like an accepted one and a cut or long
            // one is a framing error too.
            if (reg_done) begin
              state <= IDLE;
            end else if (decide_error) begin
              state <= DISCARD;
            end else begin
              state <= SKIP_DATA;
            end
            if (accept_reg) begin
              reg_wr <= 1'b1;
            end
            if (accept_map) begin
              map_open <= 1'b1;
              map_in_sequence <= map_in_order;
              if (!map_in_order) begin
                reload_valid <= 1'b0;
              end
              state <= MAP_DATA;
            end
            if (early_last) begin
              last_seen <= 1'b1;
            end
            if (accept_line) begin
              line_begin <= 1'b1;
              last_seen <= head0[11];
              state <= LINE_DATA;
              if (!printing) begin
                sheet_start <= 1'b1;
                shadow_load <= 1'b1;
                sheet_pending <= 1'b1;
              end
            end
          end
          MAP_DATA: begin
            if (sub == 2'd3) begin
              mw_valid <= 1'b1;
              if (group_done) begin
                state <= MAP_CRC;
              end
            end
          end
          MAP_CRC: begin
            map_open <= 1'b0;
            state <= IDLE;
            if (!crc_match) begin
              map_crc_error <= 1'b1;
              map_error <= 1'b1;
              reload_valid <= 1'b0;
            end else if (map_in_sequence) begin
              reload_valid <= 1'b1;
              if (map_end[11]) begin
                map_error <= 1'b0;
              end
            end
          end
          LINE_DATA: begin
            if (sub == 2'd3 && group_done) begin
              state <= LINE_CRC;
            end
          end
          LINE_CRC: begin
            line_end <= 1'b1;
            line_crc_ok <= crc_match;
            line_crc_error <= !crc_match;
            state <= IDLE;
          end
          SKIP_DATA: begin
            if (sub == 2'd3 && group_done) begin
              state <= SKIP_CRC;
            end
          end
          SKIP_CRC: begin
            state <= IDLE;
          end
          default: begin
            state <= DISCARD;
          end
        endcase
      end
    end
  end

  // hold the fields that go with the pulses
  logic reg_clk;

  group_gate u_reg_gate (
    .clk         (clk_payload),
    .enable      (take_word & (state == HEAD2) & accept_reg),
    .test_enable (scan_shift),
    .gclk        (reg_clk)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= 8'h00;
      reg_data <= 16'h0000;
    end else begin
      reg_addr <= head0[7:0];
      reg_data <= field_b;
    end
  end

  always_ff @(posedge clk_payload or negedge rst_n) begin
    if (!rst_n) begin
      mw_index <= 11'd0;
      line_num <= 16'h0000;
      line_last <= 1'b0;
      reload_next <= 12'd0;
      next_line <= 17'd0;
    end else if (take_word) begin
      if (state == HEAD2 && (accept_line || early_last)) begin
        line_num <= field_b;
        line_last <= head0[11];
      end
      if (state == HEAD2 && (accept_line || decide_early)) begin
        next_line <= {1'b0, field_b} + 17'd1;
      end
      if (state == MAP_DATA && sub == 2'd3) begin
        mw_index <= group;
      end
      if (state == MAP_CRC && crc_match && map_in_sequence) begin
        reload_next <= map_end;
      end
    end
  end

  // Request the payload clock while words wait or a packet is open, and
  // while the line word queue still holds words for align_ctrl. Every
  // change below follows a consumed word or a taken queue entry.
  assign header_open = in_header;
  assign line_open = in_line;
  assign payload_req = ~fifo_empty | in_valid | in_header | in_map | in_line | lw_valid;

  // payload position and CRC
  assign group_done = group == group_last;

  logic crc_load;
  logic crc_clk;

  assign crc_load = consume & (in_sop | state == HEAD1 | state == HEAD2 | state == MAP_DATA | state == LINE_DATA);

  group_gate u_crc_gate (
    .clk         (clk_payload),
    .enable      (crc_load),
    .test_enable (scan_shift),
    .gclk        (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_run <= CRC_INIT;
    end else if (!in_sop && state == HEAD2) begin
      crc_run <= CRC_INIT;
    end else begin
      crc_run <= crc_next;
    end
  end

  always_ff @(posedge clk_payload or negedge rst_n) begin
    if (!rst_n) begin
      group <= 11'd0;
      group_last <= 11'd0;
      sub <= 2'd0;
    end else if (consume && !in_sop) begin
      if (state == HEAD2) begin
        sub <= 2'd0;
        if (head0[15:12] == TYPE_MAP) begin
          group <= head0[10:0];
          group_last <= 11'(map_end - 12'd1);
        end else begin
          group <= 11'd0;
          group_last <= LINE_LAST_GROUP;
        end
      end else if (state == MAP_DATA || state == LINE_DATA || state == SKIP_DATA) begin
        sub <= sub + 2'd1;
        if (sub == 2'd3 && !group_done) begin
          group <= group + 11'd1;
        end
      end
    end
  end

  // assemble 64-bit words, first payload word lowest
  assign assembled = {in_word, assembly};

  logic [47:0] assembly_next;

  assign assembly_next = {in_word, assembly[47:16]};

  for (genvar c = 0; c < 2; c++) begin : g_assembly
    logic gclk;

    group_gate u_gate (
      .clk         (clk_payload),
      .enable      (take_word & (state == MAP_DATA | state == LINE_DATA)),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      assembly[24*c +: 24] <= assembly_next[24*c +: 24];
    end
  end

  // line word queue, two entries
  assign push = take_word && state == LINE_DATA && sub == 2'd3;
  assign pop = lw_valid & lw_ready;

  always_ff @(posedge clk_payload or negedge rst_n) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      if (spare_valid) begin
        spare_valid <= 1'b0;
      end else begin
        lw_valid <= push;
      end
    end else if (push) begin
      if (lw_valid) begin
        spare_valid <= 1'b1;
      end else begin
        lw_valid <= 1'b1;
      end
    end
  end

  // The map word shares the head register, since map and line packets never
  // overlap and the queue is empty once a line packet has ended.
  logic        map_word;
  logic        head_load;
  logic [63:0] head_next;

  assign map_word = take_word & (state == MAP_DATA) & (sub == 2'd3);
  assign head_load = map_word | (pop & spare_valid) | (push & (pop | ~lw_valid));
  assign head_next = (!map_word && pop && spare_valid) ? spare_data : assembled;

  for (genvar c = 0; c < 2; c++) begin : g_head_data
    logic gclk;

    group_gate u_gate (
      .clk         (clk_payload),
      .enable      (head_load),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      head_data[32*c +: 32] <= head_next[32*c +: 32];
    end
  end

  always_ff @(posedge clk_payload) begin
    if (!map_word) begin
      if (pop && spare_valid) begin
        lw_row <= spare_row;
        lw_word <= spare_word;
      end else if (push && (pop || !lw_valid)) begin
        lw_row <= group[7:6];
        lw_word <= group[5:0];
      end
    end
  end

  // keep a second line word while the head waits, data in two clusters and
  // its position in a third
  logic       spare_load;
  logic [2:0] spare_clk;

  assign spare_load = push & lw_valid & ~pop;

  for (genvar c = 0; c < 3; c++) begin : g_spare_gate
    group_gate u_gate (
      .clk         (clk_payload),
      .enable      (spare_load),
      .test_enable (scan_shift),
      .gclk        (spare_clk[c])
    );
  end

  always_ff @(posedge spare_clk[0]) begin
    spare_data[31:0] <= assembled[31:0];
  end

  always_ff @(posedge spare_clk[1]) begin
    spare_data[63:32] <= assembled[63:32];
  end

  always_ff @(posedge spare_clk[2]) begin
    spare_row <= group[7:6];
    spare_word <= group[5:0];
  end

  assign lw_data = head_data;
  assign mw_data = head_data;

endmodule
