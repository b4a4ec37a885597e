// Line engine

module line_engine
  import chinook_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         send,
  input  logic         first,
  input  logic [3:0]   row_blank,
  input  logic [1:0]   mode,
  input  logic [7:0]   gain,
  input  logic [159:0] slot_limit,
  input  logic         ar_valid,
  input  logic [63:0]  ar_data,
  input  logic [63:0]  ar_ring,
  output logic         ar_ready,
  output logic         fw_valid,
  output logic [63:0]  fw_data,
  output logic         done,
  output logic         busy,
  output logic [10:0]  line_cycles,
  output logic [159:0] cap_limit,
  output logic [175:0] cap_difference,
  output logic [159:0] cap_start,
  input  logic [2:0]   cap_tick,
  output logic [3:0]   map_men,
  output logic [3:0]   map_wen,
  output logic [3:0]   map_ren,
  output logic [35:0]  map_addr,
  output logic [255:0] map_din,
  input  logic [255:0] map_dout,
  input  logic         map_write_mode,
  input  logic         mw_valid,
  input  logic [10:0]  mw_index,
  input  logic [63:0]  mw_data,
  output logic         resid_men,
  output logic         resid_wen,
  output logic         resid_ren,
  output logic [8:0]   resid_addr,
  output logic [63:0]  resid_din,
  input  logic [63:0]  resid_dout,
  // held low where a unit bench leaves it open
  input  logic         scan_shift = 1'b0
);

  localparam int GRAIN = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int WINDOW_UNITS = LANES / GRAIN;
  localparam int RESOLVE_SKEW = 4;
  localparam int ALIGN_DEPTH = 4;
  localparam int PREFETCH = ALIGN_DEPTH;
  localparam int FIRST_FIRE_SLOT = (64 - RESOLVE_SKEW % 64) % 64;

  // accept a start while idle
  logic accept_start;
  logic restart;

  assign accept_start = start & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= accept_start;
    end
  end

  // register the line settings beside the lanes
  logic               mask_missing;
  logic               full_comp;
  logic               use_resid;
  logic [3:0]         blank_rows;
  logic [4:0]         density1;
  logic [4:0]         density2;
  logic [4:0]         density3;
  logic [15:0][9:0]   line_limit;
  logic [11:0]        scaled_gain;

  assign scaled_gain = 12'(gain) * 12'd12;

  // Gate the 182 settings flops in six clusters. Each of the first five
  // takes three limits, and the last takes the sixteenth limit with the
  // modes and densities, 32 flops.
  logic [5:0] settings_clk;

  for (genvar c = 0; c < 6; c++) begin : g_settings_gate
    group_gate u_gate (
      .clk         (clk),
      .enable      (accept_start),
      .test_enable (scan_shift),
      .gclk        (settings_clk[c])
    );
  end

  for (genvar j = 0; j < 16; j++) begin : g_line_limit
    always_ff @(posedge settings_clk[j / 3] or negedge rst_n) begin
      if (!rst_n) begin
        line_limit[j] <= '0;
      end else begin
        line_limit[j] <= (slot_limit[10*j +: 10] > 10'd512) ? 10'd512 : slot_limit[10*j +: 10];
      end
    end
  end

  always_ff @(posedge settings_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      mask_missing <= 1'b0;
      full_comp <= 1'b0;
      use_resid <= 1'b0;
      blank_rows <= '0;
      density1 <= '0;
      density2 <= '0;
      density3 <= '0;
    end else begin
      mask_missing <= mode >= 2'd1;
      full_comp <= mode >= 2'd2;
      use_resid <= (mode >= 2'd2) & ~first;
      blank_rows <= row_blank;
      density1 <= 5'(gain >> 5);
      density2 <= 5'(gain >> 4);
      density3 <= 5'(scaled_gain >> 7);
    end
  end

  // prefetch align words with the previous line's words beside them
  logic [ALIGN_DEPTH-1:0][63:0] fifo_word;
  logic [ALIGN_DEPTH-1:0][63:0] fifo_ring;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic [8:0]       words_taken;
  logic             push;
  logic             pop;

  assign ar_ready = busy & ~words_taken[8] & (fifo_count < 3'(ALIGN_DEPTH));
  assign push = ar_valid & ar_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      words_taken <= '0;
    end else if (accept_start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      words_taken <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
        words_taken <= words_taken + 9'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < ALIGN_DEPTH; e++) begin : g_fifo_entry
    logic load;

    assign load = push & (fifo_write == 2'(e));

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
        fifo_word[e][32*c +: 32] <= ar_data[32*c +: 32];
      end

      group_gate u_ring_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        fifo_ring[e][32*c +: 32] <= ar_ring[32*c +: 32];
      end
    end
  end

  // wait for the prefetch, then start the read streams in turn
  logic       filling;
  logic       go;
  logic [4:0] lead;
  logic       resid_launch;
  logic       map_launch;
  logic       align_launch;

  assign go = filling & ~restart & (fifo_count >= 3'(PREFETCH));
  assign resid_launch = lead[0];
  assign map_launch = lead[2];
  assign align_launch = lead[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      lead <= '0;
    end else begin
      if (accept_start) begin
        filling <= 1'b1;
      end else if (go) begin
        filling <= 1'b0;
      end
      lead <= {lead[3:0], go};
    end
  end

  // move align words into the two-word gearbox just before a window needs them
  logic        align_active;
  logic        align_running;
  logic [4:0]  align_ahead;
  logic [8:0]  align_words;
  logic [63:0][1:0] drops;
  logic [63:0][1:0] prior;

  assign align_running = align_launch | align_active;
  assign pop = align_running & (align_ahead < 5'(LANES)) & ~align_words[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_active <= 1'b0;
      align_ahead <= '0;
      align_words <= '0;
    end else if (restart) begin
      align_active <= 1'b0;
      align_ahead <= '0;
      align_words <= '0;
    end else if (align_running) begin
      align_active <= ~align_words[8];
      align_ahead <= 5'(align_ahead + (pop ? 6'd32 : 6'd0) - 6'(LANES));
      if (pop) begin
        align_words <= align_words + 9'd1;
      end
    end
  end

  // load the two halves of the gearbox in turn, two gates a half and plane
  logic [63:0] drops_word;
  logic [63:0] prior_word;

  assign drops_word = fifo_word[fifo_read];
  assign prior_word = fifo_ring[fifo_read];

  for (genvar h = 0; h < 2; h++) begin : g_drops
    logic load;

    assign load = pop & (align_words[0] == 1'(h));

    for (genvar c = 0; c < 2; c++) begin : g_quarter
      logic gclk;
      logic prior_clk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        drops[32*h + 16*c +: 16] <= drops_word[32*c +: 32];
      end

      group_gate u_prior_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (prior_clk)
      );

      always_ff @(posedge prior_clk) begin
        prior[32*h + 16*c +: 16] <= prior_word[32*c +: 32];
      end
    end
  end

  // step through the windows, the map side one cycle behind
  // Each lane counts its own nozzle (base + l) alongside base_units, on the
  // same edges, instead of every lane adding its offset to one shared base.
  logic        windows_on;
  logic        map_step;
  logic [13:0] base_units;
  logic [13:0] base;
  logic        last_window;
  logic [LANES-1:0][13:0] lane_nozzle;

  assign base = 14'(base_units * GRAIN);
  assign last_window = (base + 14'(LANES)) >= 14'(NOZZLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_on <= 1'b0;
      map_step <= 1'b0;
      base_units <= '0;
    end else if (restart) begin
      windows_on <= 1'b0;
      map_step <= 1'b0;
      base_units <= '0;
    end else begin
      map_step <= windows_on;
      if (align_launch) begin
        windows_on <= 1'b1;
      end else if (last_window) begin
        windows_on <= 1'b0;
      end
      if (windows_on) begin
        base_units <= base_units + 14'(WINDOW_UNITS);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_nozzle[l] <= 14'(l);
      end
    end else if (restart) begin
      for (int l = 0; l < LANES; l++) begin
        lane_nozzle[l] <= 14'(l);
      end
    end else if (windows_on) begin
      for (int l = 0; l < LANES; l++) begin
        lane_nozzle[l] <= lane_nozzle[l] + 14'(LANES);
      end
    end
  end

  // form the lane inputs, with zero drops and residual in a blank row
  logic [LANES-1:0]      lane_live;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0]      lane_blank;
  logic [2*LANES-1:0]    lane_drop;
  logic [2*LANES-1:0]    lane_prior;
  logic [16*LANES-1:0]   lane_entry;
  logic [4*LANES-1:0]    lane_resid;
  logic [4*LANES-1:0]    stored_resid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [13:0] nozzle;
      nozzle = lane_nozzle[l];
      lane_live[l] = windows_on & (nozzle < 14'(NOZZLES));
      lane_first[l] = nozzle[10:0] == 11'd0;
      lane_last[l] = nozzle[10:0] == 11'(ROW_NOZZLES - 1);
      lane_blank[l] = blank_rows[nozzle[12:11]];
      lane_drop[2*l +: 2] = lane_blank[l] ? 2'd0 : drops[nozzle[5:0]];
      lane_prior[2*l +: 2] = prior[nozzle[5:0]];
      lane_resid[4*l +: 4] = lane_blank[l] ? 4'd0 : stored_resid[4*l +: 4];
    end
  end

  map_reader u_map_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .launch         (map_launch),
    .step           (map_step),
    .map_write_mode (map_write_mode),
    .mw_valid       (mw_valid),
    .mw_index       (mw_index),
    .mw_data        (mw_data),
    .map_men        (map_men),
    .map_wen        (map_wen),
    .map_ren        (map_ren),
    .map_addr       (map_addr),
    .map_din        (map_din),
    .map_dout       (map_dout),
    .lane_entry     (lane_entry),
    .scan_shift     (scan_shift)
  );

  logic [LANES-1:0]   cap_live;
  logic [2*LANES-1:0] cap_fire;
  logic [4*LANES-1:0] cap_resid;

  resid_ctrl #(
    .OUTPUT_SKEW (RESOLVE_SKEW)
  ) u_resid_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .launch     (resid_launch),
    .step       (windows_on),
    .use_resid  (use_resid),
    .lane_resid (stored_resid),
    .back_live  (cap_live),
    .back_resid (cap_resid),
    .resid_men  (resid_men),
    .resid_wen  (resid_wen),
    .resid_ren  (resid_ren),
    .resid_addr (resid_addr),
    .resid_din  (resid_din),
    .resid_dout (resid_dout),
    .scan_shift (scan_shift)
  );

  // Decide the previous line's cap beside each window. The decider walks
  // every nozzle, blank rows included, as the serializer's copy does. The
  // removed drop reaches the lane one cycle after its residual, and only
  // where the lane reads a residual.
  logic [LANES-1:0]   prior_remove;
  logic [2*LANES-1:0] lane_removed;

  cap_decide #(
    .WIDTH (LANES)
  ) u_cap_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .limit       (cap_limit),
    .difference  (cap_difference),
    .start       (cap_start),
    .in_base     (lane_nozzle[0][3:0]),
    .in_valid    (lane_live),
    .in_drop     (lane_prior),
    .remove      (prior_remove),
    .scan_shift  (scan_shift)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_removed <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_removed[2*l +: 2] <= (prior_remove[l] & use_resid & ~lane_blank[l]) ? lane_prior[2*l +: 2] : 2'd0;
      end
    end
  end

  // run step 1 in one lane per nozzle
  logic [LANES-1:0]   step_live;
  logic [LANES-1:0]   step_first;
  logic [LANES-1:0]   step_last;
  logic [LANES-1:0]   step_cap;
  logic [4*LANES-1:0] step_room;
  logic [6*LANES-1:0] step_push_left;
  logic [6*LANES-1:0] step_push_right;
  logic [4*LANES-1:0] step_own;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    comp_lane u_comp_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .mask_missing   (mask_missing),
      .full_comp      (full_comp),
      .density1       (density1),
      .density2       (density2),
      .density3       (density3),
      .in_live        (lane_live[l]),
      .in_first       (lane_first[l]),
      .in_last        (lane_last[l]),
      .in_drop        (lane_drop[2*l +: 2]),
      .in_resid       (lane_resid[4*l +: 4]),
      .in_removed     (lane_removed[2*l +: 2]),
      .in_entry       (lane_entry[16*l +: 16]),
      .out_live       (step_live[l]),
      .out_first      (step_first[l]),
      .out_last       (step_last[l]),
      .out_cap        (step_cap[l]),
      .out_room       (step_room[4*l +: 4]),
      .out_push_left  (step_push_left[6*l +: 6]),
      .out_push_right (step_push_right[6*l +: 6]),
      .out_own        (step_own[4*l +: 4])
    );
  end

  // resolve the pushes and count the drops of each position
  logic [LANES-1:0]   settled_live;
  logic [2*LANES-1:0] settled_fire;
  logic [4*LANES-1:0] settled_resid;

  resolver u_resolver (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_live       (step_live),
    .in_first      (step_first),
    .in_last       (step_last),
    .in_cap        (step_cap),
    .in_room       (step_room),
    .in_push_left  (step_push_left),
    .in_push_right (step_push_right),
    .in_own        (step_own),
    .out_live      (settled_live),
    .out_fire      (settled_fire),
    .out_resid     (settled_resid)
  );

  phase_cap #(
    .OUTPUT_SKEW (RESOLVE_SKEW)
  ) u_phase_cap (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .send           (send),
    .limit          (line_limit),
    .in_live        (settled_live),
    .in_fire        (settled_fire),
    .in_resid       (settled_resid),
    .out_live       (cap_live),
    .out_fire       (cap_fire),
    .out_resid      (cap_resid),
    .send_tick      (cap_tick),
    .previous_limit (cap_limit),
    .previous_difference (cap_difference),
    .previous_start (cap_start),
    .scan_shift     (scan_shift)
  );

  // pack the drops into fire words
  logic [5:0]            fire_units;
  logic [5:0]            fire_position;
  logic [LANES-1:0][5:0] fire_slot;
  logic [63:0][1:0]      fire_buffer;
  logic                  complete;
  logic                  complete_odd;

  assign fire_position = 6'(fire_units * GRAIN + FIRST_FIRE_SLOT);

  always_comb begin
    complete = 1'b0;
    complete_odd = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      fire_slot[l] = 6'(fire_position + l);
      if (cap_live[l] && fire_slot[l][4:0] == 5'd31) begin
        complete = 1'b1;
        complete_odd = fire_slot[l][5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_units <= '0;
    end else if (restart) begin
      fire_units <= '0;
    end else if (|cap_live) begin
      fire_units <= fire_units + 6'(WINDOW_UNITS);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (cap_live[l] && fire_slot[l] == 6'(s)) begin
          fire_buffer[s] <= cap_fire[2*l +: 2];
        end
      end
    end
  end

  // Fire words leave two cycles after they fill, so that the residual
  // write of the last word is never later than done.
  logic [1:0] fire_wait;
  logic [1:0] fire_wait_odd;
  logic [7:0] fire_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_wait <= '0;
      fire_wait_odd <= '0;
      fire_words <= '0;
      fw_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      fire_wait <= {fire_wait[0], complete};
      fire_wait_odd <= {fire_wait_odd[0], complete_odd};
      fw_valid <= fire_wait[1];
      done <= fire_wait[1] & (fire_words == 8'd255);
      if (restart) begin
        fire_words <= '0;
      end else if (fire_wait[1]) begin
        fire_words <= fire_words + 8'd1;
      end
    end
  end

  logic [63:0] fire_word;

  assign fire_word = fire_wait_odd[1] ? fire_buffer[63:32] : fire_buffer[31:0];

  for (genvar c = 0; c < 2; c++) begin : g_fw_data
    logic gclk;

    group_gate u_gate (
      .clk         (clk),
      .enable      (fire_wait[1]),
      .test_enable (scan_shift),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      fw_data[32*c +: 32] <= fire_word[32*c +: 32];
    end
  end

  // hold busy from start to done and time the line
  logic [10:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      elapsed <= '0;
      line_cycles <= '0;
    end else begin
      if (accept_start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (align_launch) begin
        elapsed <= '0;
      end else if (busy && elapsed != 11'h7ff) begin
        elapsed <= elapsed + 11'd1;
      end
      if (done) begin
        line_cycles <= elapsed;
      end
    end
  end

endmodule
