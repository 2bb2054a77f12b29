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
  output logic signed [5:0]        sum_xy,
  output logic signed [19:0]       sum_xt,
  output logic signed [19:0]       sum_yt
);

  localparam int NEIGHBOURS = 24;
  localparam int SLICES = (NEIGHBOURS + P - 1) / P;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int AGE_MAX = (1 << STALE_BITS) - 1;
  localparam int TIME_SUM_BITS = 20;
  localparam int X_AXIS = 0;
  localparam int Y_AXIS = 1;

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

  // Offset of lane j in a slice along one axis, 0 past the last neighbour
  function automatic int weight(int axis, int slice_index, int j);
    int k;
    k = slice_index * P + j;
    if (k >= NEIGHBOURS) begin
      return 0;
    end
    return (axis == X_AXIS) ? offset_x(k) : offset_y(k);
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
  localparam int ROOT = TREE_NODES - 1;

  // Exact range of a tree node's time sum over every slice, so that no register bit of the tree is
  // constant. A node whose offsets are all even drops its bit 0.
  function automatic int node_low(int axis, int level, int index);
    int low;
    int slice_low;
    low = 0;
    for (int c = 0; c < SLICES; c++) begin
      slice_low = 0;
      for (int j = index << level; j < ((index + 1) << level) && j < P; j++) begin
        if (weight(axis, c, j) < 0) begin
          slice_low += weight(axis, c, j) * AGE_MAX;
        end
      end
      low = (slice_low < low) ? slice_low : low;
    end
    return low;
  endfunction

  function automatic int node_high(int axis, int level, int index);
    int high;
    int slice_high;
    high = 0;
    for (int c = 0; c < SLICES; c++) begin
      slice_high = 0;
      for (int j = index << level; j < ((index + 1) << level) && j < P; j++) begin
        if (weight(axis, c, j) > 0) begin
          slice_high += weight(axis, c, j) * AGE_MAX;
        end
      end
      high = (slice_high > high) ? slice_high : high;
    end
    return high;
  endfunction

  function automatic int node_shift(int axis, int level, int index);
    for (int c = 0; c < SLICES; c++) begin
      for (int j = index << level; j < ((index + 1) << level) && j < P; j++) begin
        if (weight(axis, c, j) % 2 != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic int bits_for(int value);
    int bits;
    bits = 0;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int node_bits(int axis, int level, int index);
    int shift;
    int low;
    int high;
    int bits;
    shift = node_shift(axis, level, index);
    low = node_low(axis, level, index) >>> shift;
    high = node_high(axis, level, index) >>> shift;
    if (low < 0) begin
      bits = bits_for(-low - 1) + 1;
      return (bits_for(high) + 1 > bits) ? bits_for(high) + 1 : bits;
    end
    return (high > 0) ? bits_for(high) : 1;
  endfunction

  // Exact range of the count and offset sums of one slice
  localparam int COUNT_SUM = 0;
  localparam int XX_SUM = 1;
  localparam int YY_SUM = 2;
  localparam int XY_SUM = 3;

  function automatic int slice_term(int field, int slice_index, int j);
    if (slice_index * P + j >= NEIGHBOURS) begin
      return 0;
    end
    case (field)
      COUNT_SUM: return 1;
      XX_SUM: return weight(X_AXIS, slice_index, j) * weight(X_AXIS, slice_index, j);
      YY_SUM: return weight(Y_AXIS, slice_index, j) * weight(Y_AXIS, slice_index, j);
      default: return weight(X_AXIS, slice_index, j) * weight(Y_AXIS, slice_index, j);
    endcase
  endfunction

  function automatic int slice_bits(int field);
    int low;
    int high;
    int slice_low;
    int slice_high;
    int bits;
    low = 0;
    high = 0;
    for (int c = 0; c < SLICES; c++) begin
      slice_low = 0;
      slice_high = 0;
      for (int j = 0; j < P; j++) begin
        if (slice_term(field, c, j) < 0) begin
          slice_low += slice_term(field, c, j);
        end else begin
          slice_high += slice_term(field, c, j);
        end
      end
      low = (slice_low < low) ? slice_low : low;
      high = (slice_high > high) ? slice_high : high;
    end
    if (low < 0) begin
      bits = bits_for(-low - 1) + 1;
      return (bits_for(high) + 1 > bits) ? bits_for(high) + 1 : bits;
    end
    return bits_for(high);
  endfunction

  localparam int SLICE_COUNT_BITS = slice_bits(COUNT_SUM);
  localparam int SLICE_XX_BITS = slice_bits(XX_SUM);
  localparam int SLICE_YY_BITS = slice_bits(YY_SUM);
  localparam int SLICE_XY_BITS = slice_bits(XY_SUM);

  // Window capture and slicing
  logic [15:0]           window [NEIGHBOURS];
  logic [15:0]           centre_time;
  meta_t                 window_meta;
  logic                  slice_active;
  logic [SLICE_BITS-1:0] slice;
  logic                  slice_last;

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

  // Stage A: ages, and the slice as one bit a slice to keep its decode off the term paths
  logic [15:0]           age_a [P];
  logic                  present_a [P];
  logic [SLICES-1:0]     slice_a;
  logic                  valid_a;
  meta_t                 meta_a;

  always_ff @(posedge clk) begin
    for (int j = 0; j < P; j++) begin
      age_a[j] <= centre_time - window[j];
      present_a[j] <= (slice * P + j < NEIGHBOURS) && (window[j] != '0);
    end
    for (int c = 0; c < SLICES; c++) begin
      slice_a[c] <= (slice == SLICE_BITS'(c));
    end
    meta_a <= window_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= slice_active;
    end
  end

  // Stage B: neighbour use, offsets decoded from the slice
  logic signed [2:0] dx_b [P];
  logic signed [2:0] dy_b [P];
  logic [15:0]       outlier_limit [P];
  logic              used [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      dx_b[j] = '0;
      dy_b[j] = '0;
      for (int c = 0; c < SLICES; c++) begin
        if (slice_a[c]) begin
          dx_b[j] = 3'(weight(X_AXIS, c, j));
          dy_b[j] = 3'(weight(Y_AXIS, c, j));
        end
      end
      outlier_limit[j] = (dx_b[j] == -3'sd2 || dx_b[j] == 3'sd2 || dy_b[j] == -3'sd2 || dy_b[j] == 3'sd2)
                         ? {cfg_outlier_step, 1'b0} : {1'b0, cfg_outlier_step};
      used[j] = present_a[j] && !age_a[j][15] && (age_a[j][14:0] <= cfg_stale_age) && (age_a[j] <= outlier_limit[j]);
    end
  end

  // Level flags and item fields beside the tree
  logic                  level_valid [TREE_LEVELS + 1];
  logic [SLICES-1:0]     level_slice [TREE_LEVELS];
  logic                  root_first;
  logic                  root_last;
  meta_t                 level_meta [TREE_LEVELS + 1];
  logic [P-1:0]          level_used [TREE_LEVELS];

  always_ff @(posedge clk) begin
    level_slice[0] <= slice_a;
    level_meta[0] <= meta_a;
    for (int j = 0; j < P; j++) begin
      level_used[0][j] <= used[j];
    end
    for (int l = 1; l < TREE_LEVELS; l++) begin
      level_slice[l] <= level_slice[l - 1];
    end
    root_first <= level_slice[TREE_LEVELS - 1][0];
    root_last <= level_slice[TREE_LEVELS - 1][SLICES - 1];
    for (int l = 1; l <= TREE_LEVELS; l++) begin
      level_meta[l] <= level_meta[l - 1];
    end
    for (int l = 1; l < TREE_LEVELS; l++) begin
      level_used[l] <= level_used[l - 1];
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

  // Time sums: one tree a axis, each node at its own width
  logic signed [TIME_SUM_BITS-1:0] node_value [2][TREE_NODES];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      for (genvar index = 0; index < level_width(level); index++) begin : g_node
        localparam int NODE = level_offset(level) + index;
        localparam int BITS = node_bits(axis, level, index);
        localparam int SHIFT = node_shift(axis, level, index);
        localparam bit SIGNED = node_low(axis, level, index) < 0;

        logic [BITS-1:0] sum_q;

        if (level == 0) begin : g_leaf
          logic signed [2:0]               offset;
          logic signed [TIME_SUM_BITS-1:0] age;
          logic signed [TIME_SUM_BITS-1:0] term;

          assign offset = (axis == X_AXIS) ? dx_b[index] : dy_b[index];
          assign age = TIME_SUM_BITS'(age_a[index][14:0]);

          always_comb begin
            term = '0;
            if (used[index]) begin
              case (offset)
                -3'sd2: term = -(age <<< 1);
                -3'sd1: term = -age;
                3'sd1: term = age;
                3'sd2: term = age <<< 1;
                default: term = '0;
              endcase
            end
          end

          always_ff @(posedge clk) begin
            sum_q <= BITS'(term >>> SHIFT);
          end
        end else if (2 * index + 1 < level_width(level - 1)) begin : g_pair
          logic signed [TIME_SUM_BITS-1:0] pair;

          assign pair = node_value[axis][level_offset(level - 1) + 2 * index]
                        + node_value[axis][level_offset(level - 1) + 2 * index + 1];

          always_ff @(posedge clk) begin
            sum_q <= BITS'(pair >>> SHIFT);
          end
        end else begin : g_pass
          always_ff @(posedge clk) begin
            sum_q <= BITS'(node_value[axis][level_offset(level - 1) + 2 * index] >>> SHIFT);
          end
        end

        // Restore the full value for the level above
        if (SIGNED) begin : g_signed
          assign node_value[axis][NODE] = TIME_SUM_BITS'($signed(sum_q)) <<< SHIFT;
        end else begin : g_unsigned
          assign node_value[axis][NODE] = $signed(TIME_SUM_BITS'(sum_q)) <<< SHIFT;
        end
      end
    end
  end

  // Counts and offset sums of the slice, from the neighbours used in it, a level ahead of the root
  logic [4:0]                      slice_count;
  logic [5:0]                      slice_xx;
  logic [5:0]                      slice_yy;
  logic signed [5:0]               slice_xy;
  logic [SLICE_COUNT_BITS-1:0]     slice_count_q;
  logic [SLICE_XX_BITS-1:0]        slice_xx_q;
  logic [SLICE_YY_BITS-1:0]        slice_yy_q;
  logic signed [SLICE_XY_BITS-1:0] slice_xy_q;

  always_comb begin
    slice_count = '0;
    slice_xx = '0;
    slice_yy = '0;
    slice_xy = '0;
    for (int j = 0; j < P; j++) begin
      logic [4:0]        term_count;
      logic [5:0]        term_xx;
      logic [5:0]        term_yy;
      logic signed [5:0] term_xy;

      term_count = '0;
      term_xx = '0;
      term_yy = '0;
      term_xy = '0;
      for (int c = 0; c < SLICES; c++) begin
        if (level_slice[TREE_LEVELS - 1][c]) begin
          term_count = term_count | 5'(slice_term(COUNT_SUM, c, j));
          term_xx = term_xx | 6'(slice_term(XX_SUM, c, j));
          term_yy = term_yy | 6'(slice_term(YY_SUM, c, j));
          term_xy = term_xy | 6'(slice_term(XY_SUM, c, j));
        end
      end
      if (level_used[TREE_LEVELS - 1][j]) begin
        slice_count = slice_count + term_count;
        slice_xx = slice_xx + term_xx;
        slice_yy = slice_yy + term_yy;
        slice_xy = slice_xy + term_xy;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_count_q <= SLICE_COUNT_BITS'(slice_count);
    slice_xx_q <= SLICE_XX_BITS'(slice_xx);
    slice_yy_q <= SLICE_YY_BITS'(slice_yy);
    slice_xy_q <= SLICE_XY_BITS'(slice_xy);
  end

  // Accumulate the slices of one window
  logic [4:0]                      total_count;
  logic [5:0]                      total_xx;
  logic [5:0]                      total_yy;
  logic signed [5:0]               total_xy;
  logic signed [TIME_SUM_BITS-1:0] total_xt;
  logic signed [TIME_SUM_BITS-1:0] total_yt;
  meta_t                           total_meta;

  always_ff @(posedge clk) begin
    if (level_valid[TREE_LEVELS]) begin
      if (root_first) begin
        total_count <= 5'(slice_count_q);
        total_xx <= 6'(slice_xx_q);
        total_yy <= 6'(slice_yy_q);
        total_xy <= 6'(slice_xy_q);
        total_xt <= node_value[X_AXIS][ROOT];
        total_yt <= node_value[Y_AXIS][ROOT];
        total_meta <= level_meta[TREE_LEVELS];
      end else begin
        total_count <= total_count + 5'(slice_count_q);
        total_xx <= total_xx + 6'(slice_xx_q);
        total_yy <= total_yy + 6'(slice_yy_q);
        total_xy <= total_xy + 6'(slice_xy_q);
        total_xt <= total_xt + node_value[X_AXIS][ROOT];
        total_yt <= total_yt + node_value[Y_AXIS][ROOT];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= level_valid[TREE_LEVELS] && root_last;
    end
  end

  assign sum_token = total_meta.token;
  assign sum_tile = total_meta.tile;
  assign sum_count = total_count;
  assign sum_xx = total_xx;
  assign sum_yy = total_yy;
  assign sum_xy = total_xy;
  assign sum_xt = total_xt;
  assign sum_yt = total_yt;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Windows must not overlap the slicing of the previous one
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) win_valid |-> !slice_active || slice_last);

endmodule
