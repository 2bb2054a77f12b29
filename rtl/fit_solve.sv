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
  input  logic signed [6:0]  sum_xy,
  input  logic signed [20:0] sum_xt,
  input  logic signed [20:0] sum_yt,

  output logic               solve_valid,
  output logic               solve_token,
  output logic               solve_no_vote,
  output logic [6:0]         solve_tile,
  output logic [11:0]        solve_det,
  output logic signed [27:0] solve_u,
  output logic signed [27:0] solve_v
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic       token;
    logic [6:0] tile;
  } meta_t;

  // Product of a fit sum and a 3-bit slice of a small factor
  function automatic logic signed [24:0] times_slice(logic signed [20:0] value, logic [2:0] factor);
    logic signed [24:0] wide;
    logic signed [24:0] multiplier;
    wide = 25'(value);
    multiplier = {22'd0, factor};
    return wide * multiplier;
  endfunction

  logic              valid [STAGES];
  meta_t             meta [STAGES];
  logic              few [STAGES - 1];

  // Stage 1: fold the sign of Sxy into the other factor
  //   U = |Sxy| * (sign * Syt) + Syy * (-Sxt)
  //   V = |Sxy| * (sign * Sxt) + Sxx * (-Syt)
  logic signed [20:0] xt_neg;
  logic signed [20:0] yt_neg;
  logic               xy_neg;
  logic [5:0]         xy_mag;

  assign xt_neg = -sum_xt;
  assign yt_neg = -sum_yt;
  assign xy_neg = sum_xy[6];
  assign xy_mag = xy_neg ? 6'(-sum_xy) : sum_xy[5:0];

  logic [5:0]         factor_xy;
  logic [5:0]         factor_xx;
  logic [5:0]         factor_yy;
  logic signed [20:0] u_first;
  logic signed [20:0] u_second;
  logic signed [20:0] v_first;
  logic signed [20:0] v_second;

  always_ff @(posedge clk) begin
    factor_xy <= xy_mag;
    factor_xx <= sum_xx;
    factor_yy <= sum_yy;
    u_first <= xy_neg ? yt_neg : sum_yt;
    u_second <= xt_neg;
    v_first <= xy_neg ? xt_neg : sum_xt;
    v_second <= yt_neg;
  end

  // Stage 2: slice products
  logic signed [24:0] u_first_low;
  logic signed [24:0] u_first_high;
  logic signed [24:0] u_second_low;
  logic signed [24:0] u_second_high;
  logic signed [24:0] v_first_low;
  logic signed [24:0] v_first_high;
  logic signed [24:0] v_second_low;
  logic signed [24:0] v_second_high;
  logic [8:0]         cross_low;
  logic [8:0]         cross_high;
  logic [8:0]         square_low;
  logic [8:0]         square_high;

  always_ff @(posedge clk) begin
    u_first_low <= times_slice(u_first, factor_xy[2:0]);
    u_first_high <= times_slice(u_first, factor_xy[5:3]);
    u_second_low <= times_slice(u_second, factor_yy[2:0]);
    u_second_high <= times_slice(u_second, factor_yy[5:3]);
    v_first_low <= times_slice(v_first, factor_xy[2:0]);
    v_first_high <= times_slice(v_first, factor_xy[5:3]);
    v_second_low <= times_slice(v_second, factor_xx[2:0]);
    v_second_high <= times_slice(v_second, factor_xx[5:3]);
    cross_low <= 9'(factor_xx) * 9'(factor_yy[2:0]);
    cross_high <= 9'(factor_xx) * 9'(factor_yy[5:3]);
    square_low <= 9'(factor_xy) * 9'(factor_xy[2:0]);
    square_high <= 9'(factor_xy) * 9'(factor_xy[5:3]);
  end

  // Stage 3: whole products
  logic signed [27:0] u_first_product;
  logic signed [27:0] u_second_product;
  logic signed [27:0] v_first_product;
  logic signed [27:0] v_second_product;
  logic [11:0]        cross_product;
  logic [11:0]        square_product;

  always_ff @(posedge clk) begin
    u_first_product <= 28'(u_first_low) + (28'(u_first_high) <<< 3);
    u_second_product <= 28'(u_second_low) + (28'(u_second_high) <<< 3);
    v_first_product <= 28'(v_first_low) + (28'(v_first_high) <<< 3);
    v_second_product <= 28'(v_second_low) + (28'(v_second_high) <<< 3);
    cross_product <= 12'(cross_low) + (12'(cross_high) << 3);
    square_product <= 12'(square_low) + (12'(square_high) << 3);
  end

  // Stage 4: determinant and numerators
  logic signed [27:0] u_value;
  logic signed [27:0] v_value;
  logic [11:0]        det_value;

  always_ff @(posedge clk) begin
    u_value <= u_first_product + u_second_product;
    v_value <= v_first_product + v_second_product;
    det_value <= cross_product - square_product;
  end

  // Stage 5: no-vote rule
  always_ff @(posedge clk) begin
    solve_no_vote <= few[STAGES - 2] || (det_value == '0) || ((u_value == '0) && (v_value == '0));
    solve_u <= u_value;
    solve_v <= v_value;
    solve_det <= det_value;
  end

  // Item fields and valid beside the data
  always_ff @(posedge clk) begin
    meta[0].token <= sum_token;
    meta[0].tile <= sum_tile;
    few[0] <= sum_count < cfg_min_neighbours;
    for (int s = 1; s < STAGES; s++) begin
      meta[s] <= meta[s - 1];
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      few[s] <= few[s - 1];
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
