// Root clock gate testbench

`timescale 1ns/1ps

// One SRAM's accesses, checked on every root edge
module ram_watch #(
  parameter NAME = "ram"
) (
  input logic        sys_clk,
  input logic        compare,
  input logic        clk_gated,
  input logic        req_gated,
  input logic [73:0] pins_gated,
  input logic        clk_reference,
  input logic        req_reference,
  input logic [73:0] pins_reference
);

  logic        held_req_gated;
  logic        held_req_reference;
  logic [73:0] held_gated;
  logic [73:0] held_reference;
  int          accesses = 0;

  // sample the pins in the low phase
  // Bit 73 is the write enable, so the data is compared on writes only.
  always @(negedge sys_clk) begin
    held_req_gated = req_gated;
    held_req_reference = req_reference;
    held_gated = pins_gated[73] ? pins_gated : {pins_gated[73:64], 64'd0};
    held_reference = pins_reference[73] ? pins_reference : {pins_reference[73:64], 64'd0};
  end

  // check the edge that follows
  always @(posedge sys_clk) begin
    #1;
    if (held_req_gated && !clk_gated) begin
      clock_gates_tb.stop($sformatf("%s: access at address %0d on an edge its gate blocked", NAME, held_gated[72:64]));
    end
    if (held_req_gated && clk_gated) begin
      accesses++;
    end
    if (compare && held_req_reference && clk_reference) begin
      if (!(held_req_gated && clk_gated) || held_gated !== held_reference) begin
        clock_gates_tb.stop($sformatf("%s: access differs from the ungated copy (gated %0d %h, ungated %h)",
                                      NAME, held_req_gated && clk_gated, held_gated, held_reference));
      end
    end
  end

endmodule

// One pulse and the clock of the region that must take it
module pulse_watch #(
  parameter NAME = "pulse"
) (
  input logic sys_clk,
  input logic pulse,
  input logic clk_region
);

  logic held;
  int   seen = 0;

  always @(negedge sys_clk) begin
    held = pulse;
  end

  always @(posedge sys_clk) begin
    #1;
    if (held === 1'b1) begin
      seen++;
      if (!clk_region) begin
        clock_gates_tb.stop($sformatf("%s: pulse on an edge its region's gate blocked", NAME));
      end
    end
  end

endmodule

module clock_gates_tb;

  import chinook_pkg::*;

  localparam real SYS_HALF = 4.255;
  localparam real RX_HALF = 5.0;
  localparam int  LINE_PAYLOAD = 1024;
  localparam int  MAP_ENTRIES = 2048;
  localparam int  MBIST_LIMIT = 6000;

  localparam logic [7:0] REG_MODE = 8'h00;
  localparam logic [7:0] REG_GAIN = 8'h01;
  localparam logic [7:0] REG_OFFSETS = 8'h02;
  localparam logic [7:0] REG_LINE_DIV = 8'h03;
  localparam logic [7:0] REG_STAGGER0 = 8'h04;
  localparam logic [7:0] REG_LIMIT0 = 8'h10;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h20;

  // pins, shared by both copies
  logic        sys_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rx_running = 1'b1;
  logic        rst_n = 1'b1;
  logic        fault_n = 1'b1;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data = 16'h0000;

  wire [23:0] fire_gated;
  wire [23:0] fire_reference;
  wire [7:0]  strobe_gated;
  wire [7:0]  strobe_reference;
  wire        tx_gated;
  wire        tx_reference;

  always #(SYS_HALF) sys_clk = ~sys_clk;

  // start rx_clk off the sys_clk grid, and let it stop low
  initial begin
    #3.3;
    forever begin
      #(RX_HALF);
      if (rx_running || rx_clk) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  chinook_core gated (
    .sys_clk      (sys_clk),
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .fault_n      (fault_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fire_data    (fire_gated),
    .phase_strobe (strobe_gated),
    .tx_clk       (tx_gated)
  );

  chinook_core reference (
    .sys_clk      (sys_clk),
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .fault_n      (fault_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fire_data    (fire_reference),
    .phase_strobe (strobe_reference),
    .tx_clk       (tx_reference)
  );

  // open the reference's region gates
  // The MBIST controller's gate is left alone, because the controller counts
  // on missing the first edge of mbist_mode, and both copies must issue the
  // same commands.
  initial begin
    force reference.u_clock_reset.en_lane_q = 1'b1;
    force reference.u_clock_reset.en_map_q = 1'b1;
    force reference.u_clock_reset.en_resid_q = 1'b1;
    force reference.u_clock_reset.en_fire_q = 1'b1;
    force reference.u_clock_reset.en_align_q = 1'b1;
    force reference.u_clock_reset.en_config_q = 1'b1;
    force reference.u_clock_reset.en_payload_q = 1'b1;
  end

  // stop on the first error
  string phase_name = "start";
  bit compare = 1'b0;
  int cycle = 0;

  task automatic stop(string message);
    $display("BENCH FAIL: %s, at cycle %0d in %s", message, cycle, phase_name);
    $fatal(1, "clock_gates_tb: %s", message);
  endtask

  function automatic void note(string message);
    $display("%10.1f ns  %s: %s", $realtime, phase_name, message);
  endfunction

  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
  end

  // watch every SRAM
  `define RAM_REQ(core, ram) (core.ram.bist_en ? core.ram.bist_men : core.ram.men)
  `define RAM_PINS(core, ram) (core.ram.bist_en ? {core.ram.bist_wen, core.ram.bist_addr, core.ram.bist_din} : {core.ram.wen, core.ram.addr, core.ram.din})

  ram_watch #(.NAME("align RAM 0")) watch_align0 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_align_ram0.clk), .req_gated (`RAM_REQ(gated, u_align_ram0)), .pins_gated (`RAM_PINS(gated, u_align_ram0)),
    .clk_reference (reference.u_align_ram0.clk), .req_reference (`RAM_REQ(reference, u_align_ram0)), .pins_reference (`RAM_PINS(reference, u_align_ram0))
  );
  ram_watch #(.NAME("align RAM 1")) watch_align1 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_align_ram1.clk), .req_gated (`RAM_REQ(gated, u_align_ram1)), .pins_gated (`RAM_PINS(gated, u_align_ram1)),
    .clk_reference (reference.u_align_ram1.clk), .req_reference (`RAM_REQ(reference, u_align_ram1)), .pins_reference (`RAM_PINS(reference, u_align_ram1))
  );
  ram_watch #(.NAME("map RAM 0")) watch_map0 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_map_ram0.clk), .req_gated (`RAM_REQ(gated, u_map_ram0)), .pins_gated (`RAM_PINS(gated, u_map_ram0)),
    .clk_reference (reference.u_map_ram0.clk), .req_reference (`RAM_REQ(reference, u_map_ram0)), .pins_reference (`RAM_PINS(reference, u_map_ram0))
  );
  ram_watch #(.NAME("map RAM 1")) watch_map1 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_map_ram1.clk), .req_gated (`RAM_REQ(gated, u_map_ram1)), .pins_gated (`RAM_PINS(gated, u_map_ram1)),
    .clk_reference (reference.u_map_ram1.clk), .req_reference (`RAM_REQ(reference, u_map_ram1)), .pins_reference (`RAM_PINS(reference, u_map_ram1))
  );
  ram_watch #(.NAME("map RAM 2")) watch_map2 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_map_ram2.clk), .req_gated (`RAM_REQ(gated, u_map_ram2)), .pins_gated (`RAM_PINS(gated, u_map_ram2)),
    .clk_reference (reference.u_map_ram2.clk), .req_reference (`RAM_REQ(reference, u_map_ram2)), .pins_reference (`RAM_PINS(reference, u_map_ram2))
  );
  ram_watch #(.NAME("map RAM 3")) watch_map3 (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_map_ram3.clk), .req_gated (`RAM_REQ(gated, u_map_ram3)), .pins_gated (`RAM_PINS(gated, u_map_ram3)),
    .clk_reference (reference.u_map_ram3.clk), .req_reference (`RAM_REQ(reference, u_map_ram3)), .pins_reference (`RAM_PINS(reference, u_map_ram3))
  );
  ram_watch #(.NAME("residual RAM")) watch_resid (
    .sys_clk (sys_clk), .compare (compare),
    .clk_gated (gated.u_resid_ram.clk), .req_gated (`RAM_REQ(gated, u_resid_ram)), .pins_gated (`RAM_PINS(gated, u_resid_ram)),
    .clk_reference (reference.u_resid_ram.clk), .req_reference (`RAM_REQ(reference, u_resid_ram)), .pins_reference (`RAM_PINS(reference, u_resid_ram))
  );

  // watch the pulses that cross into a gated region
  pulse_watch #(.NAME("reg_wr into clk_config")) watch_reg_wr (
    .sys_clk (sys_clk), .pulse (gated.reg_wr), .clk_region (gated.clk_config));
  pulse_watch #(.NAME("shadow_load into clk_config")) watch_shadow (
    .sys_clk (sys_clk), .pulse (gated.shadow_load), .clk_region (gated.clk_config));
  pulse_watch #(.NAME("sheet_start into clk_align")) watch_sheet_start (
    .sys_clk (sys_clk), .pulse (gated.sheet_start), .clk_region (gated.clk_align));
  pulse_watch #(.NAME("line_begin into clk_align")) watch_line_begin (
    .sys_clk (sys_clk), .pulse (gated.line_begin), .clk_region (gated.clk_align));
  pulse_watch #(.NAME("line_end into clk_align")) watch_line_end (
    .sys_clk (sys_clk), .pulse (gated.line_end), .clk_region (gated.clk_align));
  pulse_watch #(.NAME("line word into clk_align")) watch_line_word (
    .sys_clk (sys_clk), .pulse (gated.lw_valid & gated.lw_ready), .clk_region (gated.clk_align));
  pulse_watch #(.NAME("line word out of clk_payload")) watch_line_pop (
    .sys_clk (sys_clk), .pulse (gated.lw_valid & gated.lw_ready), .clk_region (gated.clk_payload));
  pulse_watch #(.NAME("parser word into clk_payload")) watch_consume (
    .sys_clk (sys_clk), .pulse (gated.u_packet_parser.consume), .clk_region (gated.clk_payload));
  pulse_watch #(.NAME("eng_start into clk_lane")) watch_eng_start (
    .sys_clk (sys_clk), .pulse (gated.eng_start), .clk_region (gated.clk_lane));
  pulse_watch #(.NAME("frame_start into clk_fire")) watch_frame_start (
    .sys_clk (sys_clk), .pulse (gated.frame_start), .clk_region (gated.clk_fire));
  pulse_watch #(.NAME("frame_start into clk_lane")) watch_frame_totals (
    .sys_clk (sys_clk), .pulse (gated.frame_start), .clk_region (gated.clk_lane));
  pulse_watch #(.NAME("tick into clk_align")) watch_tick (
    .sys_clk (sys_clk), .pulse (gated.tick & (gated.sheet_active | gated.line_waiting)), .clk_region (gated.clk_align));
  pulse_watch #(.NAME("tick into clk_fire")) watch_fire_tick (
    .sys_clk (sys_clk), .pulse (gated.tick_taken & gated.u_fire_serializer.strobe_pending), .clk_region (gated.clk_fire));

  // count each branch's edges
  int edges_free = 0;
  int edges_lane = 0;
  int edges_map = 0;
  int edges_resid = 0;
  int edges_fire = 0;
  int edges_align = 0;
  int edges_config = 0;
  int edges_mbist = 0;
  int edges_payload = 0;

  always @(posedge gated.clk_free) edges_free++;
  always @(posedge gated.clk_lane) edges_lane++;
  always @(posedge gated.clk_map) edges_map++;
  always @(posedge gated.clk_resid) edges_resid++;
  always @(posedge gated.clk_fire) edges_fire++;
  always @(posedge gated.clk_align) edges_align++;
  always @(posedge gated.clk_config) edges_config++;
  always @(posedge gated.clk_mbist) edges_mbist++;
  always @(posedge gated.clk_payload) edges_payload++;

  // count strobe pulses, sixteen a fired frame
  int          strobe_pulses = 0;
  logic [7:0]  strobe_before = 8'd0;

  always @(posedge sys_clk) begin
    strobe_pulses <= strobe_pulses + $countones(strobe_gated & ~strobe_before);
    strobe_before <= strobe_gated;
  end

  function automatic int gated_edges();
    return edges_lane + edges_map + edges_resid + edges_fire + edges_align + edges_config + edges_mbist + edges_payload;
  endfunction

  function automatic logic [7:0] enables();
    return {gated.u_clock_reset.en_lane_q, gated.u_clock_reset.en_map_q, gated.u_clock_reset.en_resid_q,
            gated.u_clock_reset.en_fire_q, gated.u_clock_reset.en_align_q, gated.u_clock_reset.en_config_q,
            gated.u_clock_reset.en_mbist_q, gated.u_clock_reset.en_payload_q};
  endfunction

  // compare the ports and the registers that other units read
  always @(negedge sys_clk) begin
    #0.5;
    if (compare) begin
      if (fire_gated !== fire_reference || strobe_gated !== strobe_reference || tx_gated !== tx_reference) begin
        stop($sformatf("outputs differ: fire_data %h against %h, phase_strobe %h against %h, tx_clk %b against %b",
                       fire_gated, fire_reference, strobe_gated, strobe_reference, tx_gated, tx_reference));
      end
      if (gated.status !== reference.status) begin
        stop($sformatf("STATUS %h against %h", gated.status, reference.status));
      end
      if ({gated.u_config_regs.mode_live, gated.u_config_regs.gain_live, gated.u_config_regs.offsets_live,
           gated.line_div, gated.u_config_regs.stagger_live}
          !== {reference.u_config_regs.mode_live, reference.u_config_regs.gain_live, reference.u_config_regs.offsets_live,
               reference.line_div, reference.u_config_regs.stagger_live}) begin
        stop($sformatf("live registers differ: mode %h %h, gain %h %h, offsets %h %h, line_div %h %h, stagger %h %h",
                       gated.u_config_regs.mode_live, reference.u_config_regs.mode_live,
                       gated.u_config_regs.gain_live, reference.u_config_regs.gain_live,
                       gated.u_config_regs.offsets_live, reference.u_config_regs.offsets_live,
                       gated.line_div, reference.line_div, gated.u_config_regs.stagger_live, reference.u_config_regs.stagger_live));
      end
      if ({gated.mode, gated.gain, gated.offsets, gated.stagger, gated.slot_limit}
          !== {reference.mode, reference.gain, reference.offsets, reference.stagger, reference.slot_limit}) begin
        stop("shadow registers or slot limits differ");
      end
      if ({gated.reg_wr, gated.shadow_load, gated.mw_valid, gated.map_open, gated.sheet_start, gated.line_begin,
           gated.line_end, gated.line_crc_ok, gated.lw_valid, gated.map_error}
          !== {reference.reg_wr, reference.shadow_load, reference.mw_valid, reference.map_open, reference.sheet_start,
               reference.line_begin, reference.line_end, reference.line_crc_ok, reference.lw_valid, reference.map_error}) begin
        stop("parser pulses differ");
      end
      if (gated.reg_wr && {gated.reg_addr, gated.reg_data} !== {reference.reg_addr, reference.reg_data}) begin
        stop("register write fields differ");
      end
      if (gated.mw_valid && {gated.mw_index, gated.mw_data} !== {reference.mw_index, reference.mw_data}) begin
        stop("map word fields differ");
      end
      if ({gated.sheet_active, gated.lines_done, gated.eng_start, gated.eng_busy, gated.line_cycles, gated.line_waiting,
           gated.frame_start}
          !== {reference.sheet_active, reference.lines_done, reference.eng_start, reference.eng_busy, reference.line_cycles,
               reference.line_waiting, reference.frame_start}) begin
        stop("sheet sequence differs");
      end
      if ({gated.cap_limit, gated.cap_difference, gated.cap_start} !== {reference.cap_limit, reference.cap_difference, reference.cap_start}) begin
        stop("previous line's cap settings differ");
      end
    end
  end

  // link

  logic [15:0] packet [$];

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [15:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  function automatic void add_header(logic [15:0] first, logic [15:0] second);
    packet.push_back(first);
    packet.push_back(second);
    packet.push_back(crc_step(crc_step(16'hFFFF, first), second));
  endfunction

  function automatic void add_register(logic [7:0] address, logic [15:0] data);
    add_header({8'h20, address}, data);
  endfunction

  function automatic logic [15:0] map_word(int entry, int part);
    return 16'((entry * 40503 + part * 9973) ^ 16'h0f0f);
  endfunction

  function automatic void add_map(int start, int count);
    logic [15:0] crc;
    logic [15:0] word;
    crc = 16'hFFFF;
    add_header(16'h3000 | 16'(start), 16'(count));
    for (int entry = start; entry < start + count; entry++) begin
      for (int part = 0; part < 4; part++) begin
        word = map_word(entry, part);
        packet.push_back(word);
        crc = crc_step(crc, word);
      end
    end
    packet.push_back(crc);
  endfunction

  function automatic void add_line(int line, bit last);
    logic [15:0] crc;
    logic [15:0] word;
    crc = 16'hFFFF;
    add_header(16'h1000 | (last ? 16'h0800 : 16'h0000), 16'(line));
    for (int j = 0; j < LINE_PAYLOAD; j++) begin
      word = 16'((j * 7919 + line * 31) ^ (j << 5));
      packet.push_back(word);
      crc = crc_step(crc, word);
    end
    packet.push_back(crc);
  endfunction

  // send one packet, from the falling edge of rx_clk
  // The next packet may start after a single rx_clk cycle with rx_valid low.
  task automatic send();
    while (packet.size() != 0) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_data = packet.pop_front();
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_data = 16'h0000;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge sys_clk);
  endtask

  // wait until every gated region has gone quiet
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (enables() != 8'h00) begin
      @(posedge sys_clk);
      waited++;
      if (waited > limit) begin
        stop($sformatf("gates still open after %0d cycles (enables %b)", limit, enables()));
      end
    end
  endtask

  // check that no gated branch has an edge for a while
  task automatic check_idle(int count);
    int edges_then;
    int free_before;
    wait_quiet(3000);
    wait_cycles(2);
    edges_then = gated_edges();
    free_before = edges_free;
    wait_cycles(count);
    if (gated_edges() != edges_then) begin
      stop($sformatf("%0d gated edges in %0d idle cycles", gated_edges() - edges_then, count));
    end
    if (edges_free - free_before != count) begin
      stop($sformatf("clk_free gave %0d edges in %0d cycles", edges_free - free_before, count));
    end
    note($sformatf("%0d idle cycles with every region gate closed", count));
  endtask

  // step the encoder forward once
  int encoder_position = 0;

  task automatic encoder_step();
    encoder_position = (encoder_position + 1) % 4;
    enc_a = encoder_position == 1 || encoder_position == 2;
    enc_b = encoder_position == 2 || encoder_position == 3;
    wait_cycles(12);
  endtask

  task automatic pulse_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // check the reset values and that no gated branch runs in reset
  task automatic check_in_reset();
    int edges_then;
    #0.1;
    if (enables() !== 8'h00) begin
      stop($sformatf("gate enables %b in reset", enables()));
    end
    edges_then = gated_edges();
    wait_cycles(3);
    if (gated_edges() != edges_then) begin
      stop("gated edges while in reset");
    end
  endtask

  // phases

  initial begin
    int start;
    int pulses_before;
    int edges_before;
    int map_before;

    // reset and idle
    // Let the reset synchronizer see edges with rst_n high first, so that
    // rst_sys_n falls and clears the regions whose gates stay closed in reset.
    phase_name = "reset";
    wait_cycles(3);
    rst_n = 1'b0;
    #60;
    if (enables() !== 8'h00) begin
      stop($sformatf("gate enables %b in reset", enables()));
    end
    rst_n = 1'b1;
    wait_cycles(20);
    compare = 1'b1;
    phase_name = "idle after reset";
    check_idle(200);

    // a register write into a closed configuration gate
    phase_name = "first write";
    if (gated.u_clock_reset.en_config_q !== 1'b0) begin
      stop("configuration gate open before the write");
    end
    edges_before = edges_config;
    add_register(REG_GAIN, 16'h0055);
    send();
    wait_cycles(10);
    if (gated.u_config_regs.gain_live !== 8'h55) begin
      stop($sformatf("gain reads %h after the write", gated.u_config_regs.gain_live));
    end
    note($sformatf("write landed after %0d configuration edges", edges_config - edges_before));
    check_idle(50);

    // back-to-back register writes
    phase_name = "back-to-back writes";
    add_register(REG_MODE, 16'h0001);
    send();
    add_register(REG_GAIN, 16'h0040);
    send();
    add_register(REG_LINE_DIV, 16'h0001);
    send();
    add_register(REG_LIMIT0 + 8'd3, 16'd300);
    send();
    add_register(REG_STAGGER0, 16'h3210);
    send();
    add_register(REG_STATUS_CLEAR, 16'h1FFE);
    send();
    wait_cycles(10);
    if ({gated.u_config_regs.mode_live, gated.u_config_regs.gain_live, gated.line_div, gated.u_config_regs.limit_live[3]}
        !== {2'd1, 8'h40, 16'd1, 10'd300}) begin
      stop($sformatf("back-to-back writes did not all land: mode %0d, gain %h, line_div %0d, limit 3 %0d",
                     gated.u_config_regs.mode_live, gated.u_config_regs.gain_live, gated.line_div,
                     gated.u_config_regs.limit_live[3]));
    end
    note("six writes landed");
    check_idle(50);

    // a short map packet between sheets
    phase_name = "map packet";
    map_before = watch_map0.accesses + watch_map1.accesses + watch_map2.accesses + watch_map3.accesses;
    add_map(0, 8);
    send();
    wait_cycles(10);
    if (watch_map0.accesses + watch_map1.accesses + watch_map2.accesses + watch_map3.accesses - map_before != 8) begin
      stop($sformatf("%0d map writes for 8 entries",
                     watch_map0.accesses + watch_map1.accesses + watch_map2.accesses + watch_map3.accesses - map_before));
    end
    note("8 map entries written");
    check_idle(50);

    // the whole map, which clears MAP_ERROR
    phase_name = "map reload";
    add_map(0, MAP_ENTRIES);
    send();
    wait_cycles(10);
    if (gated.map_error !== 1'b0) begin
      stop("MAP_ERROR still set after the reload");
    end
    note("map loaded");
    check_idle(50);

    // an offset write followed at once by a sheet's first line
    phase_name = "write then sheet";
    add_register(REG_OFFSETS, 16'h0100);
    send();
    add_line(0, 1'b1);
    send();
    wait (gated.line_end === 1'b1);
    if (gated.offsets !== 16'h0100) begin
      stop($sformatf("sheet took offsets %h", gated.offsets));
    end
    note("the sheet took the offsets written just before it");

    // Print it through the row offset and the strobe trains. A frame is
    // sent at the tick after its own and fired at the one after that, so the
    // sheet's two ticks need two more.
    phase_name = "sheet";
    wait_cycles(40);
    pulses_before = strobe_pulses;
    repeat (4) begin
      encoder_step();
      wait_cycles(1800);
    end
    if (gated.sheet_active !== 1'b0) begin
      stop("sheet still active after its ticks");
    end
    if (strobe_pulses - pulses_before != 2 * PHASES) begin
      stop($sformatf("%0d strobe pulses for the sheet's two frames", strobe_pulses - pulses_before));
    end
    note($sformatf("sheet printed, %0d lane edges, %0d strobe pulses", edges_lane, strobe_pulses - pulses_before));
    phase_name = "idle after sheet";
    check_idle(200);

    // a reset in mid-frame, with the lane, align and fire gates open
    phase_name = "reset in a frame";
    add_line(0, 1'b1);
    send();
    wait (gated.line_end === 1'b1);
    wait_cycles(40);
    encoder_step();
    wait_cycles(1800);
    encoder_step();
    wait (gated.u_fire_serializer.in_frame === 1'b1);
    wait_cycles(200);
    if (enables() === 8'h00) begin
      stop("no gate open in the frame");
    end
    compare = 1'b0;
    rst_n = 1'b0;
    check_in_reset();
    #50;
    rst_n = 1'b1;
    wait (gated.rst_rx_n === 1'b1);
    compare = 1'b1;
    check_idle(100);
    note("reset closed every gate at once");

    // a register write whose first word comes on the receiver's first edge
    phase_name = "write after reset";
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    wait (gated.rst_rx_n === 1'b1);
    add_register(REG_GAIN, 16'h0033);
    send();
    wait_cycles(10);
    if (gated.u_config_regs.gain_live !== 8'h33) begin
      stop("the write right after reset was lost");
    end
    note("first write after reset landed");
    check_idle(50);

    // a reset in a map packet, with the map and payload gates open
    phase_name = "reset in a map packet";
    add_map(0, 64);
    fork
      send();
      begin
        wait (gated.mw_valid === 1'b1);
        wait_cycles(30);
        rst_n = 1'b0;
        check_in_reset();
        #50;
        rst_n = 1'b1;
      end
    join
    if (gated.map_open !== 1'b0 || gated.map_error !== 1'b1) begin
      stop("map packet still open after reset");
    end
    check_idle(100);

    // the receiver held in reset alone while rx_clk is stopped
    phase_name = "receiver reset alone";
    rx_running = 1'b0;
    wait_cycles(4);
    pulse_reset(50);
    wait_cycles(100);
    if (gated.rst_sys_n !== 1'b1 || gated.rst_rx_n !== 1'b0) begin
      stop("the system domain did not leave reset alone");
    end
    check_idle(100);
    rx_running = 1'b1;
    wait (gated.rst_rx_n === 1'b1);
    add_register(REG_GAIN, 16'h0077);
    send();
    wait_cycles(10);
    if (gated.u_config_regs.gain_live !== 8'h77) begin
      stop("write after the receiver's reset was lost");
    end
    note("receiver left reset and took a write");
    check_idle(50);

    // MBIST entered with every gate closed
    phase_name = "mbist";
    if (enables() !== 8'h00) begin
      stop("gates open before MBIST");
    end
    mbist_en = 1'b1;
    start = cycle;
    wait (gated.mbist_status[0] === 1'b1 || cycle - start > MBIST_LIMIT);
    if (gated.mbist_status !== 9'h001) begin
      stop($sformatf("MBIST result %h after %0d cycles", gated.mbist_status, cycle - start));
    end
    note($sformatf("MBIST passed in %0d cycles, %0d align RAM accesses", cycle - start, watch_align0.accesses));
    mbist_en = 1'b0;
    wait_cycles(6);
    if (gated.u_mbist_ctrl.state !== 2'd0 || gated.u_mbist_ctrl.count !== 9'd0) begin
      stop("MBIST controller not idle after mbist_en fell");
    end
    check_idle(50);

    // MBIST left in mid-march
    phase_name = "mbist cut short";
    mbist_en = 1'b1;
    wait_cycles(300);
    mbist_en = 1'b0;
    wait_cycles(6);
    if (gated.u_mbist_ctrl.state !== 2'd0 || gated.u_mbist_ctrl.count !== 9'd0 || gated.u_mbist_ctrl.cmd_men !== 1'b0) begin
      stop("MBIST controller not idle after a cut");
    end
    compare = 1'b0;
    check_idle(50);
    note($sformatf("collars left with bist_men %b and check flags %b %b, until reset",
                   {gated.u_align_bist0.bist_men, gated.u_map_bist0.bist_men, gated.u_resid_bist.bist_men},
                   gated.u_map_bist0.check_pipe, gated.u_resid_bist.check_pipe));
    pulse_reset(50);
    wait (gated.rst_rx_n === 1'b1);
    compare = 1'b1;

    // shift with every gate closed, and test mode's reset bypass
    phase_name = "shift";
    compare = 1'b0;
    test_mode = 1'b1;
    wait_cycles(4);
    rst_n = 1'b0;
    #0.1;
    if (gated.rst_sys_n !== 1'b0 || gated.rst_rx_n !== 1'b0) begin
      stop("test mode did not pass rst_n straight through");
    end
    check_in_reset();
    rst_n = 1'b1;
    #0.1;
    if (gated.rst_sys_n !== 1'b1) begin
      stop("test mode did not release rst_sys_n at once");
    end
    wait_cycles(4);
    if (enables() !== 8'h00) begin
      stop("gates open before shift");
    end
    @(negedge sys_clk);
    scan_en = 1'b1;
    edges_before = gated_edges();
    wait_cycles(20);
    #1;
    if (gated_edges() - edges_before != 8 * 20) begin
      stop($sformatf("%0d gated edges in 20 shift pulses, not 160", gated_edges() - edges_before));
    end
    note("every gate passed 20 shift pulses with its enable low");
    @(negedge sys_clk);
    scan_en = 1'b0;
    wait_cycles(2);
    edges_before = gated_edges();
    wait_cycles(20);
    if (gated_edges() != edges_before) begin
      stop("gates stayed open after shift");
    end
    test_mode = 1'b0;
    pulse_reset(50);
    wait (gated.rst_rx_n === 1'b1);
    compare = 1'b1;
    check_idle(50);

    $display("clock_gates_tb: %0d cycles, %0d lane, %0d map, %0d align, %0d payload, %0d config, %0d mbist edges",
             cycle, edges_lane, edges_map, edges_align, edges_payload, edges_config, edges_mbist);
    $display("BENCH PASS");
    $finish;
  end

  // give up on a hang
  initial begin
    #5ms;
    stop("time limit");
  end

endmodule
