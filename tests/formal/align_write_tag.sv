// Write tag against the line number

module align_write_tag
  import chinook_pkg::*;
(
  input logic        clk,
  input logic        formal_clock,
  input logic        rst_n,
  input logic        payload_enable,
  input logic        align_extra,
  input logic        fifo_empty,
  input logic [16:0] fifo_data,
  input logic [15:0] offsets,
  input logic [63:0] stagger,
  input logic        tick,
  input logic        ar_ready,
  input logic        fw_valid,
  input logic [63:0] fw_data,
  input logic        eng_done,
  input logic        eng_busy,
  input logic        fr_ready,
  input logic        ser_busy,
  input logic [63:0] ram0_dout,
  input logic [63:0] ram1_dout
);

  // Make the root clock change on every step of the proof, so that the
  // induction's steps always hold clock edges. The script turns this flop
  // into one on the solver's own step.
  logic clk_before;

  always_ff @(posedge formal_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // gate the payload clock with any enable
  logic payload_open;
  logic clk_payload;

  always_latch begin
    if (!clk) begin
      payload_open = payload_enable;
    end
  end

  assign clk_payload = clk & payload_open;

  // Gate the align clock with the chip's request, registered on the free
  // clock as clock_reset does. align_extra opens it for any other reason,
  // such as mbist_mode.
  logic align_busy;
  logic header_open;
  logic line_open;
  logic align_enable;
  logic align_open;
  logic clk_align;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_enable <= 1'b0;
    end else begin
      align_enable <= align_busy | header_open | line_open | align_extra;
    end
  end

  always_latch begin
    if (!clk) begin
      align_open = align_enable;
    end
  end

  assign clk_align = clk & align_open;

  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [15:0] reg_data;
  logic        shadow_load;
  logic        mw_valid;
  logic [10:0] mw_index;
  logic [63:0] mw_data;
  logic        map_open;
  logic        sheet_start;
  logic        line_begin;
  logic [15:0] line_num;
  logic        line_last;
  logic        lw_valid;
  logic [1:0]  lw_row;
  logic [5:0]  lw_word;
  logic [63:0] lw_data;
  logic        lw_ready;
  logic        line_end;
  logic        line_crc_ok;
  logic        sheet_active;
  logic [15:0] lines_done;
  logic        fifo_rd_en;
  logic        hdr_error;
  logic        line_crc_error;
  logic        map_crc_error;
  logic        refused;
  logic        line_order;
  logic        map_error;
  logic        payload_req;
  logic        tick_taken;
  logic        eng_start;
  logic        eng_first;
  logic [3:0]  eng_row_blank;
  logic        ar_valid;
  logic [63:0] ar_data;
  logic [63:0] ar_ring;
  logic        frame_start;
  logic [7:0]  frame_tick;
  logic        frame_first;
  logic        frame_last;
  logic        frame_blank;
  logic [63:0] frame_stagger;
  logic        line_waiting;
  logic        fr_valid;
  logic [63:0] fr_data;
  logic        overrun;
  logic        ram0_men;
  logic        ram0_wen;
  logic        ram0_ren;
  logic [8:0]  ram0_addr;
  logic [63:0] ram0_din;
  logic        ram1_men;
  logic        ram1_wen;
  logic        ram1_ren;
  logic [8:0]  ram1_addr;
  logic [63:0] ram1_din;

  packet_parser u_packet_parser (
    .clk            (clk),
    .clk_payload    (clk_payload),
    .rst_n          (rst_n),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_data),
    .fifo_rd_en     (fifo_rd_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .shadow_load    (shadow_load),
    .mw_valid       (mw_valid),
    .mw_index       (mw_index),
    .mw_data        (mw_data),
    .map_open       (map_open),
    .sheet_start    (sheet_start),
    .line_begin     (line_begin),
    .line_num       (line_num),
    .line_last      (line_last),
    .lw_valid       (lw_valid),
    .lw_row         (lw_row),
    .lw_word        (lw_word),
    .lw_data        (lw_data),
    .lw_ready       (lw_ready),
    .line_end       (line_end),
    .line_crc_ok    (line_crc_ok),
    .sheet_active   (sheet_active),
    .lines_done     (lines_done),
    .hdr_error      (hdr_error),
    .line_crc_error (line_crc_error),
    .map_crc_error  (map_crc_error),
    .refused        (refused),
    .line_order     (line_order),
    .map_error      (map_error),
    .header_open    (header_open),
    .line_open      (line_open),
    .payload_req    (payload_req)
  );

  align_ctrl u_align_ctrl (
    .clk           (clk_align),
    .clk_free      (clk),
    .rst_n         (rst_n),
    .sheet_start   (sheet_start),
    .line_begin    (line_begin),
    .line_num      (line_num),
    .line_last     (line_last),
    .lw_valid      (lw_valid),
    .lw_row        (lw_row),
    .lw_word       (lw_word),
    .lw_data       (lw_data),
    .lw_ready      (lw_ready),
    .line_end      (line_end),
    .line_crc_ok   (line_crc_ok),
    .sheet_active  (sheet_active),
    .lines_done    (lines_done),
    .offsets       (offsets),
    .stagger       (stagger),
    .tick          (tick),
    .tick_taken    (tick_taken),
    .eng_start     (eng_start),
    .eng_first     (eng_first),
    .eng_row_blank (eng_row_blank),
    .ar_valid      (ar_valid),
    .ar_data       (ar_data),
    .ar_ring       (ar_ring),
    .ar_ready      (ar_ready),
    .fw_valid      (fw_valid),
    .fw_data       (fw_data),
    .eng_done      (eng_done),
    .eng_busy      (eng_busy),
    .frame_start   (frame_start),
    .frame_tick    (frame_tick),
    .frame_first   (frame_first),
    .frame_last    (frame_last),
    .frame_blank   (frame_blank),
    .frame_stagger (frame_stagger),
    .line_waiting  (line_waiting),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_ready      (fr_ready),
    .ser_busy      (ser_busy),
    .overrun       (overrun),
    .ram0_men      (ram0_men),
    .ram0_wen      (ram0_wen),
    .ram0_ren      (ram0_ren),
    .ram0_addr     (ram0_addr),
    .ram0_din      (ram0_din),
    .ram0_dout     (ram0_dout),
    .ram1_men      (ram1_men),
    .ram1_wen      (ram1_wen),
    .ram1_ren      (ram1_ren),
    .ram1_addr     (ram1_addr),
    .ram1_din      (ram1_din),
    .ram1_dout     (ram1_dout),
    .align_busy    (align_busy)
  );

  // Load a tag from line_num on every align edge, as write_tag would with
  // its load enable stuck at 1.
  logic [3:0] tag_follow;

  always_ff @(posedge clk_align or negedge rst_n) begin
    if (!rst_n) begin
      tag_follow <= 4'd0;
    end else begin
      tag_follow <= line_num[3:0];
    end
  end

  // note a reset, which clears every register that the checks read
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Check that the tag written into the slot table at a good line_end is the
  // same with either load. The second check holds through a whole line and
  // makes the proof inductive.
  logic tag_write;

  assign tag_write = ~sheet_start & line_end & line_crc_ok & u_align_ctrl.write_known & sheet_active;

  always_comb begin
    if (reset_seen && rst_n) begin
      if (tag_write) begin
        assert (tag_follow == u_align_ctrl.write_tag);
      end
      if ((line_open && !line_begin) || line_end) begin
        assert (u_align_ctrl.write_tag == line_num[3:0]);
        assert (tag_follow == u_align_ctrl.write_tag);
      end
    end
  end

endmodule
