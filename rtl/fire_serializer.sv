// Fire frame serializer and phase strobes

module fire_serializer
  import chinook_pkg::*;
(
  input  logic         clk,
  input  logic         clk_out,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [7:0]   frame_tick,
  input  logic         frame_first,
  input  logic         frame_last,
  input  logic         frame_blank,
  input  logic         frame_waiting,
  input  logic         fr_valid,
  input  logic [63:0]  fr_data,
  output logic         fr_ready,
  output logic         ser_busy,
  input  logic         tick,
  input  logic         fault_n,
  input  logic [63:0]  stagger,
  input  logic [159:0] cap_limit,
  input  logic [175:0] cap_difference,
  input  logic [159:0] cap_start,
  input  logic [12:0]  status,
  input  logic [10:0]  line_cycles,
  input  logic         mbist_mode,
  input  logic [8:0]   mbist_status,
  output logic         tx_run,
  input  logic         tx_rise,
  output logic [23:0]  fire_data,
  output logic [7:0]   phase_strobe,
  output logic         fault_seen,
  output logic         en_fire_req,
  // held low where a unit bench leaves it open
  input  logic         scan_shift = 1'b0
);

  localparam logic [9:0] LAST_HEADER_BEAT = 10'(HEADER_BEATS - 1);
  localparam logic [9:0] LAST_BEAT = 10'(FRAME_BEATS - 1);
  localparam logic [8:0] LAST_WORD = 9'(LINE_WORDS - 1);
  localparam logic [6:0] BEAT_BITS = 7'd24;
  localparam int BEAT_NOZZLES = 12;
  localparam logic [6:0] PITCH_LAST = 7'(STROBE_PITCH - 1);
  localparam logic [6:0] WIDTH_LAST = 7'(STROBE_WIDTH - 1);
  localparam logic [3:0] PHASE_LAST = 4'(PHASES - 1);

  // frame state
  logic        frame_pending;
  logic        in_frame;
  logic [7:0]  header_tick;
  logic        header_first;
  logic        header_last;
  logic        header_blank;
  logic [9:0]  beat_next;
  logic [23:0] beat_data;
  logic        beat_ready;
  logic        tx_high;
  logic        frame_accept;

  // line bits waiting to be sent
  logic [87:0] bits;
  logic [6:0]  bit_count;
  logic [8:0]  words_taken;
  logic        words_left;
  logic        data_ok;
  logic [87:0] bits_shifted;
  logic [6:0]  count_shifted;
  logic [87:0] bits_next;
  logic [6:0]  count_next;
  logic        take;

  // beat sequencing
  logic        prepare_slot;
  logic        sending_header;
  logic        sending_data;
  logic        prepare;
  logic        consume;
  logic        stall;
  logic        frame_begin;
  logic        frame_finish;
  logic [23:0] header_beat;

  // phase cap on the data beats
  logic [3:0]                beat_position;
  logic [BEAT_NOZZLES-1:0]   cap_remove;
  logic [23:0]               data_beat;

  // strobe train
  logic        strobe_pending;
  logic        train_active;
  logic [3:0]  train_phase;
  logic [6:0]  train_count;
  logic        train_start;
  logic [7:0]  strobe_next;

  // output stage
  logic        launch_cycle;
  logic        fault_ok;
  logic        fault_ok_d;
  logic        fault_sticky;
  logic        header_fault;
  logic [23:0] fire_next;
  logic [7:0]  phase_next;

  // pick the header beat
  assign header_fault = fault_sticky | ~fault_ok;

  always_comb begin
    case (beat_next[1:0])
      2'd0: header_beat = {header_tick, header_fault, header_blank, header_last, header_first, stagger[3:0], stagger[7:4], stagger[11:8]};
      2'd1: header_beat = {stagger[15:12], stagger[19:16], stagger[23:20], stagger[27:24], stagger[31:28], stagger[35:32]};
      default: header_beat = {stagger[39:36], stagger[43:40], stagger[47:44], stagger[51:48], stagger[55:52], stagger[59:56]};
    endcase
  end

  // decide what this cycle does to the frame
  // Raise tx_run only on a non-launch edge, so that the first rising edge of
  // tx_clk, and every one after it, falls on a launch edge.
  assign data_ok = (bit_count >= BEAT_BITS) | ~words_left;
  assign prepare_slot = in_frame & (tx_high | (~tx_run & ~launch_cycle));
  assign prepare = prepare_slot & (sending_header | (sending_data & data_ok));
  assign consume = prepare & sending_data;
  assign stall = in_frame & tx_run & tx_high & sending_data & ~data_ok;
  assign frame_finish = in_frame & tx_rise & ~beat_ready & ~sending_header & ~sending_data;

  // Take a fire word whenever the store holds at most one beat. A beat can
  // leave in the same cycle only when exactly 24 bits are held, so the word
  // then goes to the bottom and the room test can ignore the beat.
  always_comb begin
    if (consume) begin
      bits_shifted = {24'd0, bits[87:24]};
      count_shifted = (bit_count >= BEAT_BITS) ? bit_count - BEAT_BITS : 7'd0;
    end else begin
      bits_shifted = bits;
      count_shifted = bit_count;
    end
  end

  // Take the frame's first word, which also raises tx_run, on a non-launch edge too.
  assign fr_ready = ((frame_pending & ~launch_cycle) | in_frame) & words_left & (bit_count <= BEAT_BITS);
  assign take = fr_valid & fr_ready;
  assign frame_begin = frame_pending & take;
  assign frame_accept = frame_start & ~frame_pending & ~in_frame;

  always_comb begin
    bits_next = bits_shifted;
    count_next = count_shifted;
    if (take) begin
      case (consume ? 2'd0 : bit_count[4:3])
        2'd0: bits_next = bits_shifted | {24'd0, fr_data};
        2'd1: bits_next = bits_shifted | {16'd0, fr_data, 8'd0};
        2'd2: bits_next = bits_shifted | {8'd0, fr_data, 16'd0};
        default: bits_next = bits_shifted | {fr_data, 24'd0};
      endcase
      count_next = count_shifted + 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept) begin
      bits <= 88'd0;
    end else begin
      bits <= bits_next;
    end
  end

  // latch the frame's header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_tick <= 8'd0;
      header_first <= 1'b0;
      header_last <= 1'b0;
      header_blank <= 1'b0;
    end else if (frame_accept) begin
      header_tick <= frame_tick;
      header_first <= frame_first;
      header_last <= frame_last;
      header_blank <= frame_blank;
    end
  end

  // Cap the data beats as they are formed. The decider starts on the
  // frame's first word, when the line's totals have been taken, and steps
  // once a data beat through the line's nozzles in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_position <= 4'd0;
    end else if (frame_begin) begin
      beat_position <= 4'd0;
    end else if (consume) begin
      beat_position <= beat_position + 4'(BEAT_NOZZLES);
    end
  end

  cap_decide #(
    .WIDTH (BEAT_NOZZLES)
  ) u_cap_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (frame_begin),
    .limit       (cap_limit),
    .difference  (cap_difference),
    .start       (cap_start),
    .in_base     (beat_position),
    .in_valid    ({BEAT_NOZZLES{consume}}),
    .in_drop     (bits[23:0]),
    .remove      (cap_remove),
    .scan_shift  (scan_shift)
  );

  always_comb begin
    for (int m = 0; m < BEAT_NOZZLES; m++) begin
      data_beat[2*m +: 2] = cap_remove[m] ? 2'd0 : bits[2*m +: 2];
    end
  end

  // load the next beat
  logic beat_clk;

  group_gate u_beat_gate (
    .clk         (clk),
    .enable      (frame_begin | prepare),
    .test_enable (scan_shift),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 24'd0;
    end else begin
      beat_data <= (frame_begin | sending_header) ? header_beat : data_beat;
    end
  end

  // sequence the frame's beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      in_frame <= 1'b0;
      beat_next <= 10'd0;
      beat_ready <= 1'b0;
      sending_header <= 1'b0;
      sending_data <= 1'b0;
      bit_count <= 7'd0;
      words_taken <= 9'd0;
      words_left <= 1'b0;
      tx_run <= 1'b0;
      tx_high <= 1'b0;
    end else begin
      tx_high <= tx_rise;
      bit_count <= count_next;
      if (take) begin
        words_taken <= words_taken + 9'd1;
        if (words_taken == LAST_WORD) begin
          words_left <= 1'b0;
        end
      end

      if (frame_accept) begin
        frame_pending <= 1'b1;
        beat_next <= 10'd0;
        sending_header <= 1'b1;
        sending_data <= 1'b0;
        words_taken <= 9'd0;
        words_left <= 1'b1;
        bit_count <= 7'd0;
      end

      if (frame_begin) begin
        frame_pending <= 1'b0;
        in_frame <= 1'b1;
        beat_ready <= 1'b1;
        beat_next <= 10'd1;
        tx_run <= 1'b1;
      end else begin
        if (tx_rise & beat_ready) begin
          beat_ready <= 1'b0;
        end
        if (prepare) begin
          beat_ready <= 1'b1;
          beat_next <= beat_next + 10'd1;
          tx_run <= 1'b1;
          if (beat_next == LAST_HEADER_BEAT) begin
            sending_header <= 1'b0;
            sending_data <= 1'b1;
          end
          if (beat_next == LAST_BEAT) begin
            sending_data <= 1'b0;
          end
        end
        // Pause tx_clk low when the read queue runs dry inside a frame, so no
        // beat is ever sent with missing data.
        if (stall) begin
          tx_run <= 1'b0;
        end
        if (frame_finish) begin
          in_frame <= 1'b0;
          tx_run <= 1'b0;
        end
      end
    end
  end

  assign ser_busy = frame_pending | in_frame;

  // Run the strobe train at the first accepted tick after a frame. That
  // tick takes the frame even while fault_n is low, so the frame is dropped
  // rather than fired at a later tick.
  assign train_start = tick & strobe_pending & fault_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      train_active <= 1'b0;
      train_phase <= 4'd0;
      train_count <= 7'd0;
    end else begin
      if (frame_finish) begin
        strobe_pending <= 1'b1;
      end else if (tick) begin
        strobe_pending <= 1'b0;
      end

      if (~fault_ok) begin
        train_active <= 1'b0;
      end else if (train_start) begin
        train_active <= 1'b1;
        train_phase <= 4'd0;
        train_count <= 7'd0;
      end else if (train_active) begin
        if ((train_phase == PHASE_LAST) & (train_count == WIDTH_LAST)) begin
          train_active <= 1'b0;
        end
        if (train_count == PITCH_LAST) begin
          train_count <= 7'd0;
          train_phase <= train_phase + 4'd1;
        end else begin
          train_count <= train_count + 7'd1;
        end
      end
    end
  end

  always_comb begin
    strobe_next = 8'd0;
    if (train_active & (train_count <= WIDTH_LAST)) begin
      strobe_next[train_phase[2:0]] = 1'b1;
    end
  end

  // A waiting line keeps the clock running for the tick that sends its
  // frame, and frame_start covers the edge after the frame is taken, which
  // frame_pending asks for too late.
  assign en_fire_req = status[12] | frame_waiting | frame_start | frame_pending | in_frame | strobe_pending | train_active;

  // toggle the launch parity on the free clock
  // launch_cycle is high in every second cycle, the one that ends on a launch
  // edge. tx_clk rises only on those edges and the fire outputs change only on
  // them, which lets the fire port be timed over a full tx_clk period.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      launch_cycle <= 1'b0;
    end else begin
      launch_cycle <= ~launch_cycle;
    end
  end

  // synchronize the fault pin on the free clock
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fault_sync (
    .clk   (clk_out),
    .rst_n (rst_n),
    .d     (fault_n),
    .q     (fault_ok)
  );

  // keep the fault for the next header and report its onset
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      fault_ok_d <= 1'b1;
      fault_sticky <= 1'b0;
      fault_seen <= 1'b0;
    end else begin
      fault_ok_d <= fault_ok;
      fault_seen <= fault_ok_d & ~fault_ok;
      if (~fault_ok) begin
        fault_sticky <= 1'b1;
      end else if (frame_begin) begin
        fault_sticky <= 1'b0;
      end
    end
  end

  // change the outputs on launch edges only
  // The fault cut waits for a launch edge too. That adds at most one edge to
  // the synchronizer's two and the output flop's one, so the strobes still go
  // low within 4 cycles of the pin.
  always_comb begin
    fire_next = fire_data;
    phase_next = phase_strobe;
    if (launch_cycle) begin
      if (mbist_mode) begin
        fire_next = {15'd0, mbist_status};
      end else if (tx_rise & beat_ready) begin
        fire_next = beat_data;
      end else if (~in_frame) begin
        fire_next = {line_cycles, status};
      end
      phase_next = fault_ok ? strobe_next : 8'd0;
    end
  end

  // The output flops load only on the launch edges that change them, so
  // fire_data is gated on the same terms that pick fire_next.
  logic fire_load;
  logic fire_clk;

  assign fire_load = launch_cycle & (mbist_mode | (tx_rise & beat_ready) | ~in_frame);

  group_gate u_fire_gate (
    .clk         (clk_out),
    .enable      (fire_load),
    .test_enable (scan_shift),
    .gclk        (fire_clk)
  );

  always_ff @(posedge fire_clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_data <= 24'd0;
    end else begin
      fire_data <= fire_next;
    end
  end

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      phase_strobe <= 8'd0;
    end else begin
      phase_strobe <= phase_next;
    end
  end

  // check the launch parity
  // The two-cycle setup check on fire_data and phase_strobe holds only while
  // tx_clk rises on launch edges alone and the outputs keep their value on
  // every other edge.
  always_ff @(posedge clk_out) begin
    if (rst_n & ~launch_cycle) begin
      launch_aligned: assert (~tx_rise & (fire_next == fire_data) & (phase_next == phase_strobe));
    end
  end

endmodule
