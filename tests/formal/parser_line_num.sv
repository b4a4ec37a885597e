// Line number held between line headers

module parser_line_num (
  input logic        clk,
  input logic        rst_n,
  input logic        payload_enable,
  input logic        fifo_empty,
  input logic [16:0] fifo_data,
  input logic        lw_ready,
  input logic        sheet_active,
  input logic [15:0] lines_done
);

  // gate the payload clock with any enable, as the root gate does
  logic payload_open;
  logic clk_payload;

  always_latch begin
    if (!clk) begin
      payload_open = payload_enable;
    end
  end

  assign clk_payload = clk & payload_open;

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
  logic        line_end;
  logic        line_crc_ok;
  logic        fifo_rd_en;
  logic        hdr_error;
  logic        line_crc_error;
  logic        map_crc_error;
  logic        refused;
  logic        line_order;
  logic        map_error;
  logic        header_open;
  logic        line_open;
  logic        payload_req;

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

  // keep the line number from the low phase, and note any reset since
  logic [15:0] num_before;
  logic        reset_since;

  initial reset_since = 1'b1;

  always_ff @(negedge clk) begin
    num_before <= line_num;
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_since <= 1'b1;
    end else begin
      reset_since <= 1'b0;
    end
  end

  // Check that line_num changes only on the edge that raises line_begin, or
  // on the edge that raises line_order for a LAST line that is too early.
  always_comb begin
    if (!clk && rst_n && !reset_since) begin
      assert (line_num == num_before);
    end
    if (clk && rst_n && !reset_since && line_num != num_before) begin
      assert (line_begin || (line_order && line_last));
    end
  end

endmodule
