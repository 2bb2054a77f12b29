// Plane fit solution

module fit_solve (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [4:0]         cfg_min_neighbours,

  input  logic               sum_valid,
  input  logic               sum_token,
  input  logic [6:0]         sum_tile,
  input  logic [4:0]         sum_count,
  input  logic [5:0]         sum_xx,
  input  logic [5:0]         sum_yy,
  input  logic signed [5:0]  sum_xy,
  input  logic signed [19:0] sum_xt,
  input  logic signed [19:0] sum_yt,

  output logic               solve_valid,
  output logic               solve_token,
  output logic               solve_no_vote,
  output logic [6:0]         solve_tile,
  output logic [11:0]        solve_det,
  output logic signed [25:0] solve_u,
  output logic signed [25:0] solve_v
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic       token;
    logic [6:0] tile;
  } meta_t;

  logic              valid [STAGES];
  meta_t             meta [STAGES];
  logic              few [STAGES - 1];
  logic              xy_negative [STAGES - 2];

  // Stage 1: magnitude of Sxy, at most 18 over the 5x5 window
  //   U = sign * |Sxy| * Syt - Syy * Sxt
  //   V = sign * |Sxy| * Sxt - Sxx * Syt
  logic [4:0]         factor_xy;
  logic [5:0]         factor_xx;
  logic [5:0]         factor_yy;
  logic signed [19:0] time_x;
  logic signed [19:0] time_y;

  always_ff @(posedge clk) begin
    factor_xy <= 5'(sum_xy[5] ? -sum_xy : sum_xy);
    factor_xx <= sum_xx;
    factor_yy <= sum_yy;
    time_x <= sum_xt;
    time_y <= sum_yt;
  end

  // Stage 2: products by 3-bit slices of the small factors, determinant in two parts
  logic signed [22:0] u_first_low;
  logic signed [21:0] u_first_high;
  logic signed [22:0] u_second_low;
  logic signed [22:0] u_second_high;
  logic signed [22:0] v_first_low;
  logic signed [21:0] v_first_high;
  logic signed [22:0] v_second_low;
  logic signed [22:0] v_second_high;
  logic signed [10:0] det_low;
  logic [8:0]         det_high;

  always_ff @(posedge clk) begin
    u_first_low <= time_y * $signed({1'b0, factor_xy[2:0]});
    u_first_high <= time_y * $signed({1'b0, factor_xy[4:3]});
    u_second_low <= time_x * $signed({1'b0, factor_yy[2:0]});
    u_second_high <= time_x * $signed({1'b0, factor_yy[5:3]});
    v_first_low <= time_x * $signed({1'b0, factor_xy[2:0]});
    v_first_high <= time_x * $signed({1'b0, factor_xy[4:3]});
    v_second_low <= time_y * $signed({1'b0, factor_xx[2:0]});
    v_second_high <= time_y * $signed({1'b0, factor_xx[5:3]});
    det_low <= $signed(11'(factor_xx) * 11'(factor_yy[2:0])) - $signed(11'(factor_xy) * 11'(factor_xy));
    det_high <= 9'(factor_xx) * 9'(factor_yy[5:3]);
  end

  // Stage 3: whole products and the determinant, which is at most 2500
  logic signed [24:0] u_first_product;
  logic signed [25:0] u_second_product;
  logic signed [24:0] v_first_product;
  logic signed [25:0] v_second_product;
  logic [11:0]        det_value;

  always_ff @(posedge clk) begin
    u_first_product <= 25'(u_first_low) + (25'(u_first_high) <<< 3);
    u_second_product <= 26'(u_second_low) + (26'(u_second_high) <<< 3);
    v_first_product <= 25'(v_first_low) + (25'(v_first_high) <<< 3);
    v_second_product <= 26'(v_second_low) + (26'(v_second_high) <<< 3);
    det_value <= 12'(det_low) + (12'(det_high) << 3);
  end

  // Stage 4: numerators, below 68 * 491505 < 2^25 in magnitude
  logic signed [25:0] u_value;
  logic signed [25:0] v_value;
  logic [11:0]        det_4;

  always_ff @(posedge clk) begin
    if (xy_negative[STAGES - 3]) begin
      u_value <= -26'(u_first_product) - u_second_product;
      v_value <= -26'(v_first_product) - v_second_product;
    end else begin
      u_value <= 26'(u_first_product) - u_second_product;
      v_value <= 26'(v_first_product) - v_second_product;
    end
    det_4 <= det_value;
  end

  // Stage 5: no-vote rule
  always_ff @(posedge clk) begin
    solve_no_vote <= few[STAGES - 2] || (det_4 == '0) || ((u_value == '0) && (v_value == '0));
    solve_u <= u_value;
    solve_v <= v_value;
    solve_det <= det_4;
  end

  // Item fields, sign of Sxy and valid beside the data
  always_ff @(posedge clk) begin
    meta[0].token <= sum_token;
    meta[0].tile <= sum_tile;
    few[0] <= sum_count < cfg_min_neighbours;
    xy_negative[0] <= sum_xy[5];
    for (int s = 1; s < STAGES; s++) begin
      meta[s] <= meta[s - 1];
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      few[s] <= few[s - 1];
    end
    for (int s = 1; s < STAGES - 2; s++) begin
      xy_negative[s] <= xy_negative[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= sum_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s - 1];
      end
    end
  end

  assign solve_valid = valid[STAGES - 1];
  assign solve_token = meta[STAGES - 1].token;
  assign solve_tile = meta[STAGES - 1].tile;

endmodule
