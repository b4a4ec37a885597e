// Configuration and status registers

module config_regs
  import chinook_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_data,
  input  logic         shadow_load,
  output logic [15:0]  line_div,
  output logic [1:0]   mode,
  output logic [7:0]   gain,
  output logic [15:0]  offsets,
  output logic [63:0]  stagger,
  output logic [159:0] slot_limit,
  input  logic         hdr_error,
  input  logic         line_crc_error,
  input  logic         map_crc_error,
  input  logic         refused,
  input  logic         line_order,
  input  logic         overrun,
  input  logic         enc_error,
  input  logic         fault_seen,
  input  logic         map_error,
  input  logic         sheet_active,
  input  logic         rx_overflow,
  output logic [12:0]  status,
  output logic         fill_busy
);

  localparam logic [7:0]  ADDR_MODE = 8'h00;
  localparam logic [7:0]  ADDR_GAIN = 8'h01;
  localparam logic [7:0]  ADDR_OFFSETS = 8'h02;
  localparam logic [7:0]  ADDR_LINE_DIV = 8'h03;
  localparam logic [7:0]  ADDR_STATUS_CLEAR = 8'h20;
  localparam logic [63:0] STAGGER_IDENTITY = 64'hFEDC_BA98_7654_3210;
  localparam logic [9:0]  LIMIT_MAX = 10'd512;

  logic [1:0]  mode_live;
  logic [7:0]  gain_live;
  logic [15:0] offsets_live;
  logic [63:0] stagger_live;
  logic [9:0]  limit_live [16];
  logic [9:0]  limit_write;

  logic [15:0] value_seen [16];
  logic [15:0] value_missing;
  logic [5:0]  offset_sum;
  logic        stagger_legal;
  logic        offsets_legal;
  logic        slot_busy;
  logic        slot_shift;
  logic [3:0]  slot_position;
  logic [3:0]  slot_phase;

  logic        overflow_sync;
  logic        overflow_prev;
  logic [11:1] status_set;
  logic [12:0] status_clear;

  // live registers
  assign limit_write = (reg_data[9] && reg_data[8:0] != 9'd0) ? LIMIT_MAX : reg_data[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_live <= 2'd2;
      gain_live <= 8'd128;
      offsets_live <= 16'h0000;
      line_div <= 16'h0001;
      stagger_live <= STAGGER_IDENTITY;
      for (int p = 0; p < 16; p++) begin
        limit_live[p] <= LIMIT_MAX;
      end
    end else if (reg_wr) begin
      if (reg_addr == ADDR_MODE) begin
        mode_live <= reg_data[1:0];
      end
      if (reg_addr == ADDR_GAIN) begin
        gain_live <= reg_data[7:0];
      end
      if (reg_addr == ADDR_OFFSETS) begin
        offsets_live <= reg_data;
      end
      if (reg_addr == ADDR_LINE_DIV) begin
        line_div <= reg_data;
      end
      for (int q = 0; q < 4; q++) begin
        if (reg_addr == 8'h04 + 8'(q)) begin
          stagger_live[16*q +: 16] <= reg_data;
        end
      end
      for (int p = 0; p < 16; p++) begin
        if (reg_addr == 8'h10 + 8'(p)) begin
          limit_live[p] <= limit_write;
        end
      end
    end
  end

  // check the stagger table for a permutation
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      for (int j = 0; j < 16; j++) begin
        value_seen[v][j] = stagger_live[4*j +: 4] == 4'(v);
      end
      value_missing[v] = value_seen[v] == 16'h0000;
    end
  end

  // add up the row offsets
  assign offset_sum = 6'(offsets_live[3:0]) + 6'(offsets_live[7:4]) + 6'(offsets_live[11:8]) + 6'(offsets_live[15:12]);

  // Register both checks so that the sheet-start copy sees flops only. A write
  // and the next sheet start are always several cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stagger_legal <= 1'b1;
      offsets_legal <= 1'b1;
    end else begin
      stagger_legal <= value_missing == 16'h0000;
      offsets_legal <= (offset_sum <= 6'(OFFSET_SUM_MAX));
    end
  end

  // shadow copy at sheet start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd2;
      gain <= 8'd128;
      offsets <= 16'h0000;
      stagger <= STAGGER_IDENTITY;
    end else if (shadow_load) begin
      mode <= mode_live;
      gain <= gain_live;
      if (offsets_legal) begin
        offsets <= offsets_live;
      end
      if (stagger_legal) begin
        stagger <= stagger_live;
      end
    end
  end

  // Fill slot_limit one position a cycle after the copy, to avoid sixteen
  // 10-bit 16-way muxes. The line engine first reads it at tick 0, which comes
  // after line 0's 1,025 payload words at the earliest. Writes are refused
  // from the copy on, so the live limits hold still while it fills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_shift <= 1'b0;
      slot_position <= 4'd0;
      slot_phase <= 4'd0;
    end else begin
      slot_shift <= slot_busy & ~shadow_load;
      slot_phase <= stagger[4*slot_position +: 4];
      if (shadow_load) begin
        slot_busy <= 1'b1;
        slot_position <= 4'd0;
      end else if (slot_busy) begin
        slot_position <= slot_position + 4'd1;
        if (slot_position == 4'd15) begin
          slot_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_limit <= {16{LIMIT_MAX}};
    end else if (slot_shift) begin
      slot_limit <= {limit_live[slot_phase], slot_limit[159:10]};
    end
  end

  assign fill_busy = slot_busy | slot_shift;

  // synchronize the receiver overflow
  // The status flags run on the free clock, so that they see every event
  // and keep following map_error and sheet_active between sheets.
  sync_2ff u_overflow_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (rx_overflow),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      overflow_prev <= 1'b0;
    end else begin
      overflow_prev <= overflow_sync;
    end
  end

  // sticky status flags
  assign status_set[1] = hdr_error;
  assign status_set[2] = line_crc_error;
  assign status_set[3] = map_crc_error;
  assign status_set[4] = refused;
  assign status_set[5] = line_order;
  assign status_set[6] = shadow_load & ~stagger_legal;
  assign status_set[7] = shadow_load & ~offsets_legal;
  assign status_set[8] = overrun;
  assign status_set[9] = enc_error;
  assign status_set[10] = overflow_sync & ~overflow_prev;
  assign status_set[11] = fault_seen;

  assign status_clear = (reg_wr && reg_addr == ADDR_STATUS_CLEAR) ? reg_data[12:0] : 13'h0000;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      status <= 13'h0001;
    end else begin
      status[0] <= map_error;
      status[12] <= sheet_active;
      for (int b = 1; b < 12; b++) begin
        status[b] <= status_set[b] | (status[b] & ~status_clear[b]);
      end
    end
  end

endmodule
