// Push resolver

module resolver
  import chinook_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [LANES-1:0]   in_live,
  input  logic [LANES-1:0]   in_first,
  input  logic [LANES-1:0]   in_last,
  input  logic [LANES-1:0]   in_cap,
  input  logic [4*LANES-1:0] in_room,
  input  logic [6*LANES-1:0] in_push_left,
  input  logic [6*LANES-1:0] in_push_right,
  input  logic [4*LANES-1:0] in_own,
  output logic [LANES-1:0]   out_live,
  output logic [2*LANES-1:0] out_fire,
  output logic [4*LANES-1:0] out_resid
);

  // Each stage that looks at neighbours keeps only the tail of the previous
  // window and shifts its output window left by its right-hand reach. The
  // output window therefore starts 4 nozzles before the input window.

  typedef struct packed {
    logic       fits;
    logic       left_fits;
    logic       right_fits;
    logic [5:0] excess;
    logic [5:0] left_over;
    logic [5:0] right_over;
    logic [3:0] room_left;
  } split_t;

  typedef struct packed {
    logic       live;
    logic       first;
    logic       last;
    logic       cap;
    logic [3:0] room;
    logic [5:0] push_left;
    logic [5:0] push_right;
    logic [3:0] own;
  } step_t;

  typedef struct packed {
    logic       live;
    logic       first;
    logic       last;
    logic       cap;
    logic [3:0] own;
    logic [3:0] room;
    logic [5:0] to_right;
    logic [5:0] to_left;
  } first_hop_t;

  typedef struct packed {
    logic       live;
    logic       cap;
    logic [3:0] own;
    logic [3:0] room;
    logic [5:0] back_left1;
    logic [5:0] back_right1;
    logic [5:0] back_left2;
    logic [5:0] back_right2;
  } second_hop_t;

  typedef struct packed {
    logic       live;
    logic [1:0] fire;
    logic [4:0] own;
    logic [4:0] from_right;
    logic [4:0] from_left;
  } gathered_t;

  // compare the pushes with the room as share() does
  function automatic split_t split_room(input logic [3:0] room, input logic [5:0] left, input logic [5:0] right);
    logic [6:0] total;
    logic [2:0] half;
    logic [2:0] upper;
    split_t     result;
    total = left + right;
    half = room[3:1];
    upper = room[3:1] + {2'b00, room[0]};
    result.fits = total <= {3'b000, room};
    result.left_fits = left <= {3'b000, half};
    result.right_fits = right <= {3'b000, upper};
    result.excess = 6'(total - {3'b000, room});
    result.left_over = left - {3'b000, half};
    result.right_over = right - {3'b000, upper};
    result.room_left = result.fits ? 4'({3'b000, room} - total) : 4'd0;
    return result;
  endfunction

  // pass on what the nozzle leaves of the push from the left
  function automatic logic [5:0] pass_right(input split_t split);
    if (split.fits || split.left_fits) begin
      return 6'd0;
    end
    if (split.right_fits) begin
      return split.excess;
    end
    return split.left_over;
  endfunction

  // pass on what the nozzle leaves of the push from the right
  function automatic logic [5:0] pass_left(input split_t split);
    if (split.fits) begin
      return 6'd0;
    end
    if (split.left_fits) begin
      return split.excess;
    end
    if (split.right_fits) begin
      return 6'd0;
    end
    return split.right_over;
  endfunction

  function automatic logic [3:0] saturate(input logic [5:0] value);
    return (value > 6'd15) ? 4'd15 : value[3:0];
  endfunction

  // gather the lane inputs
  step_t [LANES-1:0] step_in;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      step_in[l].live = in_live[l];
      step_in[l].first = in_first[l];
      step_in[l].last = in_last[l];
      step_in[l].cap = in_cap[l];
      step_in[l].room = in_room[4*l +: 4];
      step_in[l].push_left = in_push_left[6*l +: 6];
      step_in[l].push_right = in_push_right[6*l +: 6];
      step_in[l].own = in_own[4*l +: 4];
    end
  end

  // resolve the first hop
  step_t [1:0]            tail_a;
  step_t [LANES+1:0]      span_a;
  first_hop_t [LANES-1:0] hop_a;
  first_hop_t [LANES-1:0] stage_a;

  assign span_a = {step_in, tail_a};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] from_left;
      logic [5:0] from_right;
      split_t     split;
      from_left = (span_a[l+1].first || !span_a[l+1].live) ? 6'd0 : span_a[l].push_right;
      from_right = (span_a[l+1].last || !span_a[l+1].live) ? 6'd0 : span_a[l+2].push_left;
      split = split_room(span_a[l+1].room, from_left, from_right);
      hop_a[l].live = span_a[l+1].live;
      hop_a[l].first = span_a[l+1].first;
      hop_a[l].last = span_a[l+1].last;
      hop_a[l].cap = span_a[l+1].cap;
      hop_a[l].own = span_a[l+1].own;
      hop_a[l].room = split.room_left;
      hop_a[l].to_right = pass_right(split);
      hop_a[l].to_left = pass_left(split);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_a <= '0;
      stage_a <= '0;
    end else begin
      tail_a <= step_in[LANES-1:LANES-2];
      stage_a <= hop_a;
    end
  end

  // resolve the second hop
  first_hop_t [1:0]        tail_c;
  first_hop_t [LANES+1:0]  span_c;
  second_hop_t [LANES-1:0] hop_c;
  second_hop_t [LANES-1:0] stage_c;

  assign span_c = {stage_a, tail_c};

  // At a row end what cannot travel on goes back to its pusher. Nozzles
  // outside the line take nothing, since the line's end nozzles already
  // return what reaches them.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] from_left;
      logic [5:0] from_right;
      split_t     split;
      from_left = (span_c[l+1].first || !span_c[l+1].live) ? 6'd0 : span_c[l].to_right;
      from_right = (span_c[l+1].last || !span_c[l+1].live) ? 6'd0 : span_c[l+2].to_left;
      split = split_room(span_c[l+1].room, from_left, from_right);
      hop_c[l].live = span_c[l+1].live;
      hop_c[l].cap = span_c[l+1].cap;
      hop_c[l].own = span_c[l+1].own;
      hop_c[l].room = split.room_left;
      hop_c[l].back_left1 = span_c[l+1].last ? span_c[l+1].to_right : 6'd0;
      hop_c[l].back_right1 = span_c[l+1].first ? span_c[l+1].to_left : 6'd0;
      hop_c[l].back_left2 = pass_right(split);
      hop_c[l].back_right2 = pass_left(split);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_c <= '0;
      stage_c <= '0;
    end else begin
      tail_c <= stage_a[LANES-1:LANES-2];
      stage_c <= hop_c;
    end
  end

  // quantize and collect the returns from both sides
  second_hop_t [3:0]       tail_e;
  second_hop_t [LANES+3:0] span_e;
  gathered_t [LANES-1:0]   gather_e;
  gathered_t [LANES-1:0]   stage_e;

  assign span_e = {stage_c, tail_e};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] level;
      level = span_e[l+2].cap ? 4'd12 - span_e[l+2].room : 4'd0;
      gather_e[l].live = span_e[l+2].live;
      gather_e[l].fire = level[3:2];
      gather_e[l].own = span_e[l+2].own + level[1:0];
      gather_e[l].from_right = saturate(span_e[l+4].back_left2) + saturate(span_e[l+3].back_left1);
      gather_e[l].from_left = saturate(span_e[l].back_right2) + saturate(span_e[l+1].back_right1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_e <= '0;
      stage_e <= '0;
    end else begin
      tail_e <= stage_c[LANES-1:LANES-4];
      stage_e <= gather_e;
    end
  end

  // sum the residual before the cap
  logic [LANES-1:0]   settled_live;
  logic [2*LANES-1:0] settled_fire;
  logic [4*LANES-1:0] settled_resid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] sum;
      sum = stage_e[l].own + stage_e[l].from_right + stage_e[l].from_left;
      settled_live[l] = stage_e[l].live;
      settled_fire[2*l +: 2] = stage_e[l].live ? stage_e[l].fire : 2'd0;
      settled_resid[4*l +: 4] = (!stage_e[l].live) ? 4'd0 : (sum > 7'd15) ? 4'd15 : sum[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_live <= '0;
      out_fire <= '0;
      out_resid <= '0;
    end else begin
      out_live <= settled_live;
      out_fire <= settled_fire;
      out_resid <= settled_resid;
    end
  end

endmodule
