// Flow direction and speed

module flow_quant
  import ofe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         cfg_speed_shift,

  input  logic               solve_valid,
  input  logic               solve_token,
  input  logic               solve_no_vote,
  input  logic [6:0]         solve_tile,
  input  logic [11:0]        solve_det,
  input  logic signed [25:0] solve_u,
  input  logic signed [25:0] solve_v,

  output logic               quant_valid,
  output logic               quant_token,
  output logic               quant_no_vote,
  output logic [6:0]         quant_tile,
  output logic [3:0]         quant_direction,
  output logic [2:0]         quant_speed
);

  localparam int STAGES = 5;
  localparam int BOUNDS = 4;
  localparam int SPEED_STEPS = 7;
  localparam int MAG_BITS = 25;
  localparam int TANGENT [BOUNDS] = '{TAN_1, TAN_3, TAN_5, TAN_7};

  typedef struct packed {
    logic       token;
    logic       no_vote;
    logic [6:0] tile;
  } meta_t;

  function automatic int trailing_zeros(int value);
    int zeros;
    zeros = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      zeros++;
    end
    return zeros;
  endfunction

  function automatic int bits_for(int value);
    int bits;
    bits = 0;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  logic  valid [STAGES];
  meta_t meta [STAGES];
  logic  u_negative [STAGES - 1];
  logic  v_negative [STAGES - 1];

  // Stage 1: magnitudes, below 2^25
  logic [MAG_BITS-1:0] mag_u;
  logic [MAG_BITS-1:0] mag_v;
  logic [11:0]         det_1;

  always_ff @(posedge clk) begin
    mag_u <= MAG_BITS'(solve_u[25] ? -solve_u : solve_u);
    mag_v <= MAG_BITS'(solve_v[25] ? -solve_v : solve_v);
    det_1 <= solve_det;
  end

  // Stages 2 to 4: sector bounds passed, 4096 * |V| > tangent * |U|
  // The test is floor(tangent * |U| / 4096) < |V|. The tangent's odd part multiplies 9-bit slices of |U|.
  // Product bits of the low slice that sit below the division and below the middle slice can never carry
  // into the result, so they are not stored.
  logic [MAG_BITS-1:0] mag_v_2;
  logic [BOUNDS-1:0]   above;

  always_ff @(posedge clk) begin
    mag_v_2 <= mag_v;
  end

  for (genvar k = 0; k < BOUNDS; k++) begin : g_bound
    localparam int ZEROS = trailing_zeros(TANGENT[k]);
    localparam int ODD = TANGENT[k] >> ZEROS;
    localparam int ODD_BITS = bits_for(ODD);
    localparam int LOW_BITS = 18 + ODD_BITS + ZEROS - TAN_SCALE_BITS;
    localparam int LOW_DROP = (TAN_SCALE_BITS - ZEROS < 9) ? TAN_SCALE_BITS - ZEROS : 9;
    localparam int HIGH_SHIFT = 18 + ZEROS - TAN_SCALE_BITS;
    localparam int HIGH_BITS = ((7 + ODD_BITS + HIGH_SHIFT > MAG_BITS) ? 7 + ODD_BITS + HIGH_SHIFT : MAG_BITS) + 1;
    localparam int TEST_BITS = ((LOW_BITS + 1 > HIGH_BITS) ? LOW_BITS + 1 : HIGH_BITS) + 1;

    logic [8 + ODD_BITS:LOW_DROP]   tan_low;
    logic [8 + ODD_BITS:0]          tan_mid;
    logic [6 + ODD_BITS:0]          tan_high;
    logic [17 + ODD_BITS:0]         tan_low_mid;
    logic [LOW_BITS-1:0]            part_low;
    logic signed [HIGH_BITS-1:0]    part_high;
    logic signed [TEST_BITS-1:0]    test;

    always_ff @(posedge clk) begin
      tan_low <= (9 + ODD_BITS - LOW_DROP)'(((9 + ODD_BITS)'(mag_u[8:0]) * (9 + ODD_BITS)'(ODD)) >> LOW_DROP);
      tan_mid <= (9 + ODD_BITS)'(mag_u[17:9]) * (9 + ODD_BITS)'(ODD);
      tan_high <= (7 + ODD_BITS)'(mag_u[24:18]) * (7 + ODD_BITS)'(ODD);
    end

    assign tan_low_mid = ((18 + ODD_BITS)'(tan_low) << LOW_DROP) + ((18 + ODD_BITS)'(tan_mid) << 9);

    always_ff @(posedge clk) begin
      part_low <= LOW_BITS'(((18 + ODD_BITS + ZEROS)'(tan_low_mid) << ZEROS) >> TAN_SCALE_BITS);
      part_high <= $signed(HIGH_BITS'(tan_high) << HIGH_SHIFT) - $signed(HIGH_BITS'(mag_v_2));
    end

    assign test = $signed(TEST_BITS'(part_low)) + TEST_BITS'(part_high);

    always_ff @(posedge clk) begin
      above[k] <= test < 0;
    end
  end

  // Stage 2: larger and smaller magnitude, scaled determinant
  // Bit 0 of the smaller magnitude and of the scaled determinant never reach a result, so they are dropped.
  logic [MAG_BITS-1:0] mag_max;
  logic [MAG_BITS-2:0] mag_min_half;
  logic [25:0]         det_half;

  always_ff @(posedge clk) begin
    if (mag_u >= mag_v) begin
      mag_max <= mag_u;
      mag_min_half <= mag_v[MAG_BITS-1:1];
    end else begin
      mag_max <= mag_v;
      mag_min_half <= mag_u[MAG_BITS-1:1];
    end
    det_half <= 26'((27'(det_1) << cfg_speed_shift) >> 1);
  end

  // Stage 3: speed norm N = max + min / 2
  logic [MAG_BITS:0] norm;
  logic [25:0]       det_half_3;

  always_ff @(posedge clk) begin
    norm <= (MAG_BITS + 1)'(mag_max) + (MAG_BITS + 1)'(mag_min_half);
    det_half_3 <= det_half;
  end

  // Stage 4: speed octaves passed, (D << shift) >= (N << k), compared as N <= (D << shift) >> k
  logic [SPEED_STEPS:1] faster;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= SPEED_STEPS; k++) begin
      faster[k] <= norm <= (MAG_BITS + 1)'(det_half_3 >> (k - 1));
    end
  end

  // Stage 5: direction by quadrant, speed by count
  logic [2:0] sector;
  logic [2:0] octave;
  logic [3:0] step;

  always_comb begin
    sector = '0;
    for (int k = 0; k < BOUNDS; k++) begin
      sector = sector + 3'(above[k]);
    end
    octave = '0;
    for (int k = 1; k <= SPEED_STEPS; k++) begin
      octave = octave + 3'(faster[k]);
    end
    step = 4'(sector);
  end

  always_ff @(posedge clk) begin
    case ({u_negative[STAGES - 2], v_negative[STAGES - 2]})
      2'b00: quant_direction <= step;
      2'b10: quant_direction <= 4'd8 - step;
      2'b11: quant_direction <= 4'd8 + step;
      default: quant_direction <= 4'd0 - step;
    endcase
    quant_speed <= octave;
  end

  // Item fields, signs and valid beside the data
  always_ff @(posedge clk) begin
    meta[0].token <= solve_token;
    meta[0].no_vote <= solve_no_vote;
    meta[0].tile <= solve_tile;
    u_negative[0] <= solve_u[25];
    v_negative[0] <= solve_v[25];
    for (int s = 1; s < STAGES; s++) begin
      meta[s] <= meta[s - 1];
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      u_negative[s] <= u_negative[s - 1];
      v_negative[s] <= v_negative[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= solve_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s - 1];
      end
    end
  end

  assign quant_valid = valid[STAGES - 1];
  assign quant_token = meta[STAGES - 1].token;
  assign quant_no_vote = meta[STAGES - 1].no_vote;
  assign quant_tile = meta[STAGES - 1].tile;

endmodule
