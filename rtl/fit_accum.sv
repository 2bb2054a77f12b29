// Plane fit sums

module fit_accum
  import ofe_pkg::*;
#(
  parameter int P = NEIGHBOURS_PER_CYCLE
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [14:0]              cfg_stale_age,
  input  logic [14:0]              cfg_outlier_step,

  input  logic                     win_valid,
  input  logic                     win_token,
  input  logic [15:0]              win_tc,
  input  logic [7:0]               win_gx,
  input  logic [7:0]               win_gy,
  input  logic [24:0][15:0]        win_time,

  output logic                     sum_valid,
  output logic                     sum_token,
  output logic [6:0]               sum_tile,
  output logic [4:0]               sum_count,
  output logic [5:0]               sum_xx,
  output logic [5:0]               sum_yy,
  output logic signed [6:0]        sum_xy,
  output logic signed [20:0]       sum_xt,
  output logic signed [20:0]       sum_yt
);

  localparam int NEIGHBOURS = 24;
  localparam int SLICES = (NEIGHBOURS + P - 1) / P;
  localparam int SLICE_BITS = $clog2(SLICES);

  typedef struct packed {
    logic [4:0]         count;
    logic [5:0]         xx;
    logic [5:0]         yy;
    logic signed [6:0]  xy;
    logic signed [20:0] xt;
    logic signed [20:0] yt;
  } sums_t;

  typedef struct packed {
    logic       token;
    logic [6:0] tile;
  } meta_t;

  // Neighbour k skips the centre of the 5x5 window
  function automatic int offset_x(int k);
    int index;
    index = (k < 12) ? k : k + 1;
    return index % 5 - 2;
  endfunction

  function automatic int offset_y(int k);
    int index;
    index = (k < 12) ? k : k + 1;
    return index / 5 - 2;
  endfunction

  function automatic sums_t add_sums(sums_t left, sums_t right);
    sums_t total;
    total.count = left.count + right.count;
    total.xx = left.xx + right.xx;
    total.yy = left.yy + right.yy;
    total.xy = left.xy + right.xy;
    total.xt = left.xt + right.xt;
    total.yt = left.yt + right.yt;
    return total;
  endfunction

  // Adder tree shape, level 0 holds the P neighbour terms
  localparam int TREE_LEVELS = $clog2(P);

  function automatic int level_width(int level);
    return (P + (1 << level) - 1) >> level;
  endfunction

  function automatic int level_offset(int level);
    int total;
    total = 0;
    for (int l = 0; l < level; l++) begin
      total += level_width(l);
    end
    return total;
  endfunction

  localparam int TREE_NODES = level_offset(TREE_LEVELS + 1);

  // Window capture and slicing
  logic [15:0]           window [NEIGHBOURS];
  logic [15:0]           centre_time;
  meta_t                 window_meta;
  logic                  slice_active;
  logic [SLICE_BITS-1:0] slice;
  logic                  slice_first;
  logic                  slice_last;

  assign slice_first = (slice == '0);
  assign slice_last = (slice == SLICE_BITS'(SLICES - 1));

  // Load the window, then shift P neighbours out per cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBOURS; k++) begin
      if (win_valid) begin
        window[k] <= win_time[(k < 12) ? k : k + 1];
      end else if (k + P < NEIGHBOURS) begin
        window[k] <= window[k + P];
      end
    end
    if (win_valid) begin
      centre_time <= win_tc;
      window_meta.token <= win_token;

      // Keep only the vote tile, 16x16 cells and ten tiles a row
      window_meta.tile <= 7'(win_gy[7:4]) * 7'd10 + 7'(win_gx[7:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_active <= 1'b0;
      slice <= '0;
    end else if (win_valid) begin
      slice_active <= 1'b1;
      slice <= '0;
    end else if (slice_active) begin
      slice_active <= !slice_last;
      slice <= slice_last ? '0 : slice + 1'b1;
    end
  end

  // Offsets of the neighbours in this slice
  logic signed [2:0] lane_dx [P];
  logic signed [2:0] lane_dy [P];
  logic              lane_real [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      lane_dx[j] = '0;
      lane_dy[j] = '0;
      lane_real[j] = 1'b0;
      for (int c = 0; c < SLICES; c++) begin
        if (slice == SLICE_BITS'(c) && c * P + j < NEIGHBOURS) begin
          lane_dx[j] = 3'(offset_x(c * P + j));
          lane_dy[j] = 3'(offset_y(c * P + j));
          lane_real[j] = 1'b1;
        end
      end
    end
  end

  // Stage A: ages
  logic [15:0]       age_a [P];
  logic              present_a [P];
  logic signed [2:0] dx_a [P];
  logic signed [2:0] dy_a [P];
  logic              far_a [P];
  logic              valid_a;
  logic              first_a;
  logic              last_a;
  meta_t             meta_a;

  always_ff @(posedge clk) begin
    for (int j = 0; j < P; j++) begin
      age_a[j] <= centre_time - window[j];
      present_a[j] <= lane_real[j] && (window[j] != '0);
      dx_a[j] <= lane_dx[j];
      dy_a[j] <= lane_dy[j];
      far_a[j] <= (lane_dx[j] == -3'sd2) || (lane_dx[j] == 3'sd2) || (lane_dy[j] == -3'sd2) || (lane_dy[j] == 3'sd2);
    end
    first_a <= slice_first;
    last_a <= slice_last;
    meta_a <= window_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= slice_active;
    end
  end

  // Stage B: neighbour use and terms
  sums_t tree [TREE_NODES];
  logic  level_valid [TREE_LEVELS + 1];
  logic  level_first [TREE_LEVELS + 1];
  logic  level_last [TREE_LEVELS + 1];
  meta_t level_meta [TREE_LEVELS + 1];

  logic [15:0]        outlier_limit [P];
  logic               used [P];
  logic signed [17:0] age_pos [P];
  logic signed [17:0] age_neg [P];
  logic signed [6:0]  dx_wide [P];
  logic signed [6:0]  dy_wide [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      dx_wide[j] = 7'(dx_a[j]);
      dy_wide[j] = 7'(dy_a[j]);
      outlier_limit[j] = far_a[j] ? {cfg_outlier_step, 1'b0} : {1'b0, cfg_outlier_step};
      used[j] = present_a[j] && !age_a[j][15] && (age_a[j][14:0] <= cfg_stale_age) && (age_a[j] <= outlier_limit[j]);
      age_pos[j] = {2'b00, age_a[j]};
      age_neg[j] = -age_pos[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < P; j++) begin
      tree[j].count <= {4'd0, used[j]};
      tree[j].xx <= used[j] ? 6'(dx_wide[j] * dx_wide[j]) : 6'd0;
      tree[j].yy <= used[j] ? 6'(dy_wide[j] * dy_wide[j]) : 6'd0;
      tree[j].xy <= used[j] ? dx_wide[j] * dy_wide[j] : 7'sd0;
      tree[j].xt <= '0;
      tree[j].yt <= '0;
      if (used[j]) begin
        case (dx_a[j])
          -3'sd2: tree[j].xt <= 21'(age_neg[j] <<< 1);
          -3'sd1: tree[j].xt <= 21'(age_neg[j]);
          3'sd1: tree[j].xt <= 21'(age_pos[j]);
          3'sd2: tree[j].xt <= 21'(age_pos[j] <<< 1);
          default: tree[j].xt <= '0;
        endcase
        case (dy_a[j])
          -3'sd2: tree[j].yt <= 21'(age_neg[j] <<< 1);
          -3'sd1: tree[j].yt <= 21'(age_neg[j]);
          3'sd1: tree[j].yt <= 21'(age_pos[j]);
          3'sd2: tree[j].yt <= 21'(age_pos[j] <<< 1);
          default: tree[j].yt <= '0;
        endcase
      end
    end

    // Tree levels: add pairs, pass an odd node through
    for (int l = 1; l <= TREE_LEVELS; l++) begin
      for (int i = 0; i < level_width(l); i++) begin
        if (2 * i + 1 < level_width(l - 1)) begin
          tree[level_offset(l) + i] <= add_sums(tree[level_offset(l - 1) + 2 * i], tree[level_offset(l - 1) + 2 * i + 1]);
        end else begin
          tree[level_offset(l) + i] <= tree[level_offset(l - 1) + 2 * i];
        end
      end
    end
  end

  // Slice flags and item fields travel beside the tree
  always_ff @(posedge clk) begin
    level_first[0] <= first_a;
    level_last[0] <= last_a;
    level_meta[0] <= meta_a;
    for (int l = 1; l <= TREE_LEVELS; l++) begin
      level_first[l] <= level_first[l - 1];
      level_last[l] <= level_last[l - 1];
      level_meta[l] <= level_meta[l - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l <= TREE_LEVELS; l++) begin
        level_valid[l] <= 1'b0;
      end
    end else begin
      level_valid[0] <= valid_a;
      for (int l = 1; l <= TREE_LEVELS; l++) begin
        level_valid[l] <= level_valid[l - 1];
      end
    end
  end

  // Accumulate the slices of one window
  sums_t total;
  meta_t total_meta;

  always_ff @(posedge clk) begin
    if (level_valid[TREE_LEVELS]) begin
      if (level_first[TREE_LEVELS]) begin
        total <= tree[TREE_NODES - 1];
        total_meta <= level_meta[TREE_LEVELS];
      end else begin
        total <= add_sums(total, tree[TREE_NODES - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= level_valid[TREE_LEVELS] && level_last[TREE_LEVELS];
    end
  end

  assign sum_token = total_meta.token;
  assign sum_tile = total_meta.tile;
  assign sum_count = total.count;
  assign sum_xx = total.xx;
  assign sum_yy = total.yy;
  assign sum_xy = total.xy;
  assign sum_xt = total.xt;
  assign sum_yt = total.yt;

  // Windows must not overlap the slicing of the previous one
  assert property (@(posedge clk) disable iff (!rst_n) win_valid |-> !slice_active || slice_last);

endmodule
