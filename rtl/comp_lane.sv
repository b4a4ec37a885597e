// Compensation lane

module comp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mask_missing,
  input  logic        full_comp,
  input  logic [4:0]  density1,
  input  logic [4:0]  density2,
  input  logic [4:0]  density3,
  input  logic        in_live,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_drop,
  input  logic [3:0]  in_resid,
  input  logic [1:0]  in_removed,
  input  logic [15:0] in_entry,
  output logic        out_live,
  output logic        out_first,
  output logic        out_last,
  output logic        out_cap,
  output logic [3:0]  out_room,
  output logic [5:0]  out_push_left,
  output logic [5:0]  out_push_right,
  output logic [3:0]  out_own
);

  // Register the lane input. The map entry and the drop that the phase cap
  // removed from this nozzle in the previous line come one cycle later, from
  // registers that already sit beside the lanes.
  logic        s0_live;
  logic        s0_first;
  logic        s0_last;
  logic [1:0]  s0_drop;
  logic [3:0]  s0_resid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_live <= 1'b0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
    end else begin
      s0_live <= in_live;
      s0_first <= in_first;
      s0_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    s0_drop <= in_drop;
    s0_resid <= in_resid;
  end

  // scale the drop and add the residual with the removed density
  logic [4:0] density;
  logic [4:0] raised;
  logic [3:0] carried;
  logic [5:0] total;
  logic [1:0] kind;
  logic [4:0] weight_sum;
  logic [3:0] right_eff;

  always_comb begin
    case (s0_drop)
      2'd1: density = density1;
      2'd2: density = density2;
      2'd3: density = density3;
      default: density = 5'd0;
    endcase
  end

  assign raised = {1'b0, s0_resid} + {1'b0, in_removed, 2'b00};
  assign carried = raised[4] ? 4'd15 : raised[3:0];
  assign total = 6'(density) + 6'(carried);
  assign kind = in_entry[15:14];

  // limit the right weight to what the left one leaves
  assign weight_sum = in_entry[7:4] + in_entry[3:0];
  assign right_eff = (weight_sum > 5'd16) ? 4'(5'd16 - in_entry[7:4]) : in_entry[3:0];

  logic       s1_live;
  logic       s1_first;
  logic       s1_last;
  logic [5:0] s1_total;
  logic       s1_missing;
  logic       s1_weak;
  logic [5:0] s1_weak_gain;
  logic [3:0] s1_left_weight;
  logic [3:0] s1_right_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_live <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_missing <= 1'b0;
      s1_weak <= 1'b0;
    end else begin
      s1_live <= s0_live;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_missing <= kind[1] & mask_missing;
      s1_weak <= (kind == 2'b01) & full_comp;
    end
  end

  always_ff @(posedge clk) begin
    s1_total <= total;
    s1_weak_gain <= in_entry[13:8];
    s1_left_weight <= in_entry[7:4];
    s1_right_weight <= right_eff;
  end

  // form the weak-gain partial products
  logic       s2_live;
  logic       s2_first;
  logic       s2_last;
  logic [5:0] s2_total;
  logic       s2_missing;
  logic       s2_weak;
  logic [7:0] s2_part0;
  logic [7:0] s2_part1;
  logic [7:0] s2_part2;
  logic [3:0] s2_left_weight;
  logic [3:0] s2_right_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_live <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_missing <= 1'b0;
      s2_weak <= 1'b0;
    end else begin
      s2_live <= s1_live;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_missing <= s1_missing;
      s2_weak <= s1_weak;
    end
  end

  always_ff @(posedge clk) begin
    s2_total <= s1_total;
    s2_part0 <= s1_total * s1_weak_gain[1:0];
    s2_part1 <= s1_total * s1_weak_gain[3:2];
    s2_part2 <= s1_total * s1_weak_gain[5:4];
    s2_left_weight <= s1_left_weight;
    s2_right_weight <= s1_right_weight;
  end

  // pick the kept density
  logic [11:0] weak_product;
  logic [5:0]  keep;

  assign weak_product = s2_part0 + {s2_part1, 2'b00} + {s2_part2, 4'b0000};

  always_comb begin
    if (s2_missing) begin
      keep = 6'd0;
    end else if (s2_weak) begin
      keep = weak_product[11:6];
    end else begin
      keep = s2_total;
    end
  end

  logic       s3_live;
  logic       s3_first;
  logic       s3_last;
  logic       s3_missing;
  logic [5:0] s3_total;
  logic [5:0] s3_keep;
  logic [3:0] s3_left_weight;
  logic [3:0] s3_right_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_live <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_missing <= 1'b0;
    end else begin
      s3_live <= s2_live;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_missing <= s2_missing;
    end
  end

  always_ff @(posedge clk) begin
    s3_total <= s2_total;
    s3_keep <= keep;
    s3_left_weight <= s2_left_weight;
    s3_right_weight <= s2_right_weight;
  end

  // split the kept density at the cap
  logic [5:0] removed;
  logic [3:0] own_fire;
  logic [4:0] over;
  logic [3:0] room;

  assign removed = s3_total - s3_keep;
  assign own_fire = (s3_keep > 6'd12) ? 4'd12 : s3_keep[3:0];
  assign over = 5'(s3_keep - own_fire);
  assign room = s3_missing ? 4'd0 : 4'd12 - own_fire;

  logic       s4_live;
  logic       s4_first;
  logic       s4_last;
  logic       s4_cap;
  logic [5:0] s4_removed;
  logic [4:0] s4_over;
  logic [3:0] s4_room;
  logic [3:0] s4_left_weight;
  logic [3:0] s4_right_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_live <= 1'b0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_cap <= 1'b0;
    end else begin
      s4_live <= s3_live;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_cap <= ~s3_missing;
    end
  end

  always_ff @(posedge clk) begin
    s4_removed <= removed;
    s4_over <= over;
    s4_room <= room;
    s4_left_weight <= s3_left_weight;
    s4_right_weight <= s3_right_weight;
  end

  // form the push partial products and the residual base
  logic       s5_live;
  logic       s5_first;
  logic       s5_last;
  logic       s5_cap;
  logic [3:0] s5_room;
  logic [5:0] s5_base;
  logic [7:0] s5_left0;
  logic [7:0] s5_left1;
  logic [7:0] s5_right0;
  logic [7:0] s5_right1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_live <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_cap <= 1'b0;
    end else begin
      s5_live <= s4_live;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_cap <= s4_cap;
    end
  end

  // Below mode 2 the removed density is dropped, so only the excess stays.
  always_ff @(posedge clk) begin
    s5_room <= s4_room;
    s5_base <= s4_over + (full_comp ? s4_removed : 6'd0);
    s5_left0 <= s4_removed * s4_left_weight[1:0];
    s5_left1 <= s4_removed * s4_left_weight[3:2];
    s5_right0 <= s4_removed * s4_right_weight[1:0];
    s5_right1 <= s4_removed * s4_right_weight[3:2];
  end

  // finish the pushes, keeping them back at the row ends
  logic [9:0] left_product;
  logic [9:0] right_product;
  logic       push_left_on;
  logic       push_right_on;

  assign left_product = s5_left0 + {s5_left1, 2'b00};
  assign right_product = s5_right0 + {s5_right1, 2'b00};
  assign push_left_on = full_comp & ~s5_first;
  assign push_right_on = full_comp & ~s5_last;

  logic       s6_live;
  logic       s6_first;
  logic       s6_last;
  logic       s6_cap;
  logic [3:0] s6_room;
  logic [5:0] s6_base;
  logic [5:0] s6_push_left;
  logic [5:0] s6_push_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_live <= 1'b0;
      s6_first <= 1'b0;
      s6_last <= 1'b0;
      s6_cap <= 1'b0;
    end else begin
      s6_live <= s5_live;
      s6_first <= s5_first;
      s6_last <= s5_last;
      s6_cap <= s5_cap;
    end
  end

  always_ff @(posedge clk) begin
    s6_room <= s5_room;
    s6_base <= s5_base;
    s6_push_left <= push_left_on ? left_product[9:4] : 6'd0;
    s6_push_right <= push_right_on ? right_product[9:4] : 6'd0;
  end

  // add back and excess for the nozzle's own residual
  logic [5:0] own;

  assign own = s6_base - s6_push_left - s6_push_right;

  // Dead lanes leave zeros, so that their neighbours see nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_live <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_cap <= 1'b0;
    end else begin
      out_live <= s6_live;
      out_first <= s6_live & s6_first;
      out_last <= s6_live & s6_last;
      out_cap <= s6_live & s6_cap;
    end
  end

  always_ff @(posedge clk) begin
    out_room <= s6_live ? s6_room : 4'd0;
    out_push_left <= s6_live ? s6_push_left : 6'd0;
    out_push_right <= s6_live ? s6_push_right : 6'd0;
    out_own <= (!s6_live) ? 4'd0 : (own > 6'd15) ? 4'd15 : own[3:0];
  end

endmodule
