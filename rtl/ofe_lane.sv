// Lane partition

module ofe_lane
  import ofe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [IN_WIDTH-1:0]   in_data,
  output logic                  in_credit,

  output logic                  vote_valid,
  output logic [VOTE_WIDTH-1:0] vote_data,
  input  logic                  vote_credit,

  input  logic [14:0]           cfg_stale_age,
  input  logic [14:0]           cfg_outlier_step,
  input  logic [4:0]            cfg_min_neighbours,
  input  logic [3:0]            cfg_speed_shift,

  output logic                  idle,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int RESULT_FIFO_DEPTH = 8;

  // Register the reset and every input port
  logic                lane_rst_n;
  logic                in_valid_q;
  logic [IN_WIDTH-1:0] in_data_q;
  logic                vote_credit_q;
  logic [14:0]         stale_age;
  logic [14:0]         outlier_step;
  logic [4:0]          min_neighbours;
  logic [3:0]          speed_shift;

  // Register the reset at the boundary: it asserts at once and releases on the next clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      in_valid_q <= 1'b0;
      vote_credit_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      vote_credit_q <= vote_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    stale_age <= cfg_stale_age;
    outlier_step <= cfg_outlier_step;
    min_neighbours <= cfg_min_neighbours;
    speed_shift <= cfg_speed_shift;
  end

  // Ingress queue
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [7:0]  item_gx;
  logic [7:0]  item_gy;
  logic [5:0]  item_lc;
  logic [15:0] item_time;
  logic        item_ready;
  logic        ingress_empty;

  lane_ingress u_ingress (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .in_valid   (in_valid_q),
    .in_data    (in_data_q),
    .in_credit  (in_credit),
    .item_valid (item_valid),
    .item_kind  (item_kind),
    .item_gx    (item_gx),
    .item_gy    (item_gy),
    .item_lc    (item_lc),
    .item_time  (item_time),
    .item_ready (item_ready),
    .empty      (ingress_empty)
  );

  // Timestamp map
  logic                win_valid;
  logic                win_token;
  logic [15:0]         win_tc;
  logic [7:0]          win_gx;
  logic [7:0]          win_gy;
  logic [24:0][15:0]   win_time;
  logic                result_pop;
  logic                map_idle;

  ts_map #(
    .RESULT_DEPTH (RESULT_FIFO_DEPTH)
  ) u_map (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_gx       (item_gx),
    .item_gy       (item_gy),
    .item_lc       (item_lc),
    .item_time     (item_time),
    .item_ready    (item_ready),
    .cfg_stale_age (stale_age),
    .result_pop    (result_pop),
    .win_valid     (win_valid),
    .win_token     (win_token),
    .win_tc        (win_tc),
    .win_gx        (win_gx),
    .win_gy        (win_gy),
    .win_time      (win_time),
    .idle          (map_idle)
  );

  // Neighbour sums
  logic               sum_valid;
  logic               sum_token;
  logic [6:0]         sum_tile;
  logic [4:0]         sum_count;
  logic [5:0]         sum_xx;
  logic [5:0]         sum_yy;
  logic signed [5:0]  sum_xy;
  logic signed [19:0] sum_xt;
  logic signed [19:0] sum_yt;

  fit_accum u_accum (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .cfg_stale_age    (stale_age),
    .cfg_outlier_step (outlier_step),
    .win_valid        (win_valid),
    .win_token        (win_token),
    .win_tc           (win_tc),
    .win_gx           (win_gx),
    .win_gy           (win_gy),
    .win_time         (win_time),
    .sum_valid        (sum_valid),
    .sum_token        (sum_token),
    .sum_tile         (sum_tile),
    .sum_count        (sum_count),
    .sum_xx           (sum_xx),
    .sum_yy           (sum_yy),
    .sum_xy           (sum_xy),
    .sum_xt           (sum_xt),
    .sum_yt           (sum_yt)
  );

  // Plane solution
  logic               solve_valid;
  logic               solve_token;
  logic               solve_no_vote;
  logic [6:0]         solve_tile;
  logic [11:0]        solve_det;
  logic signed [25:0] solve_u;
  logic signed [25:0] solve_v;

  fit_solve u_solve (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .cfg_min_neighbours (min_neighbours),
    .sum_valid          (sum_valid),
    .sum_token          (sum_token),
    .sum_tile           (sum_tile),
    .sum_count          (sum_count),
    .sum_xx             (sum_xx),
    .sum_yy             (sum_yy),
    .sum_xy             (sum_xy),
    .sum_xt             (sum_xt),
    .sum_yt             (sum_yt),
    .solve_valid        (solve_valid),
    .solve_token        (solve_token),
    .solve_no_vote      (solve_no_vote),
    .solve_tile         (solve_tile),
    .solve_det          (solve_det),
    .solve_u            (solve_u),
    .solve_v            (solve_v)
  );

  // Direction and speed
  logic       quant_valid;
  logic       quant_token;
  logic       quant_no_vote;
  logic [6:0] quant_tile;
  logic [3:0] quant_direction;
  logic [2:0] quant_speed;

  flow_quant u_quant (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .cfg_speed_shift (speed_shift),
    .solve_valid     (solve_valid),
    .solve_token     (solve_token),
    .solve_no_vote   (solve_no_vote),
    .solve_tile      (solve_tile),
    .solve_det       (solve_det),
    .solve_u         (solve_u),
    .solve_v         (solve_v),
    .quant_valid     (quant_valid),
    .quant_token     (quant_token),
    .quant_no_vote   (quant_no_vote),
    .quant_tile      (quant_tile),
    .quant_direction (quant_direction),
    .quant_speed     (quant_speed)
  );

  // Votes, sent straight from the generator's output registers
  vote_gen #(
    .RESULT_FIFO_DEPTH (RESULT_FIFO_DEPTH)
  ) u_votes (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .quant_valid     (quant_valid),
    .quant_token     (quant_token),
    .quant_no_vote   (quant_no_vote),
    .quant_tile      (quant_tile),
    .quant_direction (quant_direction),
    .quant_speed     (quant_speed),
    .vote_valid      (vote_valid),
    .vote_data       (vote_data),
    .vote_credit     (vote_credit_q),
    .result_pop      (result_pop)
  );

  // Idle once the queue, the map and every result are empty
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= map_idle && ingress_empty && !in_valid_q;
    end
  end

  // Chains are stitched in the flow
  assign scan_out = '0;

endmodule
