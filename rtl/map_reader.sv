// Map reader

module map_reader
  import chinook_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,
  input  logic                launch,
  input  logic                step,
  input  logic                map_write_mode,
  input  logic                mw_valid,
  input  logic [10:0]         mw_index,
  input  logic [63:0]         mw_data,
  output logic [3:0]          map_men,
  output logic [3:0]          map_wen,
  output logic [3:0]          map_ren,
  output logic [35:0]         map_addr,
  output logic [255:0]        map_din,
  input  logic [255:0]        map_dout,
  output logic [16*LANES-1:0] lane_entry,
  input  logic                scan_shift
);

  localparam int GRAIN = (LANES % 16 == 0) ? 16 : (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int WINDOW_UNITS = LANES / GRAIN;
  localparam int HALF_WORDS = NOZZLES / 8;

  // Each read brings 8 nozzles from one bank pair: banks 0 and 1 for even
  // halves, 2 and 3 for odd ones. A half is read in the cycle that leaves
  // it just in time for the first window that needs it, which at 8 lanes
  // is every cycle.
  logic        fetch_active;
  logic        fetch_running;
  logic [3:0]  ahead;
  logic [10:0] halves;
  logic        fetch;

  assign fetch_running = launch | fetch_active;
  assign fetch = fetch_running & (ahead < 4'(LANES)) & (halves < 11'(HALF_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      ahead <= '0;
      halves <= '0;
    end else if (restart) begin
      fetch_active <= 1'b0;
      ahead <= '0;
      halves <= '0;
    end else if (fetch_running) begin
      fetch_active <= halves < 11'(HALF_WORDS);
      ahead <= 4'(ahead + (fetch ? 5'd8 : 5'd0) - 5'(LANES));
      if (fetch) begin
        halves <= halves + 11'd1;
      end
    end
  end

  // register the read pins
  logic [3:0] read_men;
  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men <= '0;
      read_addr <= '0;
    end else begin
      read_men <= fetch ? (halves[0] ? 4'b1100 : 4'b0011) : 4'b0000;
      if (fetch) begin
        read_addr <= halves[9:1];
      end
    end
  end

  // pass parser writes straight through between sheets
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (map_write_mode) begin
        map_men[b] = mw_valid & (mw_index[1:0] == 2'(b));
        map_wen[b] = mw_valid & (mw_index[1:0] == 2'(b));
        map_ren[b] = 1'b0;
        map_addr[9*b +: 9] = mw_index[10:2];
      end else begin
        map_men[b] = read_men[b];
        map_wen[b] = 1'b0;
        map_ren[b] = read_men[b];
        map_addr[9*b +: 9] = read_addr;
      end
      map_din[64*b +: 64] = mw_data;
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
      arrive <= {arrive[1:0], fetch};
      arrive_odd <= {arrive_odd[1:0], halves[0]};
    end
  end

  // hold 16 nozzles in the map bus register at the lanes, two entries a gate
  logic [15:0][15:0] entries;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic load;

    assign load = arrive[2] & (arrive_odd[2] == 1'(h));

    for (genvar c = 0; c < 4; c++) begin : g_pair
      logic gclk;

      group_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_shift),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        entries[8*h + 2*c +: 2] <= map_dout[128*h + 32*c +: 32];
      end
    end
  end

  // select each lane's entry
  logic [3:0] read_units;
  logic [3:0] read_position;

  assign read_position = 4'(read_units * GRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_units <= '0;
    end else if (restart) begin
      read_units <= '0;
    end else if (step) begin
      read_units <= read_units + 4'(WINDOW_UNITS);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[16*l +: 16] = entries[4'(read_position + l)];
    end
  end

endmodule
