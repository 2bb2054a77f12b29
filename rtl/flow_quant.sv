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
  input  logic signed [27:0] solve_u,
  input  logic signed [27:0] solve_v,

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
  localparam logic [14:0] TANGENT [BOUNDS] = '{15'(TAN_1), 15'(TAN_3), 15'(TAN_5), 15'(TAN_7)};

  typedef struct packed {
    logic       token;
    logic       no_vote;
    logic [6:0] tile;
  } meta_t;

  logic  valid [STAGES];
  meta_t meta [STAGES];
  logic  u_negative [STAGES - 1];
  logic  v_negative [STAGES - 1];

  // Stage 1: magnitudes
  logic [26:0] mag_u;
  logic [26:0] mag_v;
  logic [11:0] det_1;

  always_ff @(posedge clk) begin
    mag_u <= 27'(solve_u[27] ? -solve_u : solve_u);
    mag_v <= 27'(solve_v[27] ? -solve_v : solve_v);
    det_1 <= solve_det;
  end

  // Stage 2: tangent products by 9-bit slices of |U|
  logic [23:0] tan_low [BOUNDS];
  logic [23:0] tan_mid [BOUNDS];
  logic [23:0] tan_high [BOUNDS];
  logic [26:0] mag_v_2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BOUNDS; k++) begin
      tan_low[k] <= 24'(mag_u[8:0]) * 24'(TANGENT[k]);
      tan_mid[k] <= 24'(mag_u[17:9]) * 24'(TANGENT[k]);
      tan_high[k] <= 24'(mag_u[26:18]) * 24'(TANGENT[k]);
    end
    mag_v_2 <= mag_v;
  end

  // Stage 2: larger and smaller magnitude, scaled determinant
  logic [26:0] mag_max;
  logic [26:0] mag_min;
  logic [26:0] det_scaled;

  always_ff @(posedge clk) begin
    if (mag_u >= mag_v) begin
      mag_max <= mag_u;
      mag_min <= mag_v;
    end else begin
      mag_max <= mag_v;
      mag_min <= mag_u;
    end
    det_scaled <= 27'(det_1) << cfg_speed_shift;
  end

  // Stage 3: partial sums of tangent * |U| - 4096 * |V|
  logic [33:0]        part_low [BOUNDS];
  logic signed [43:0] part_high [BOUNDS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < BOUNDS; k++) begin
      part_low[k] <= 34'(tan_low[k]) + (34'(tan_mid[k]) << 9);
      part_high[k] <= (44'(tan_high[k]) << 18) - (44'(mag_v_2) << TAN_SCALE_BITS);
    end
  end

  // Stage 3: speed norm N = max + min / 2
  logic [27:0] norm;
  logic [26:0] det_scaled_3;

  always_ff @(posedge clk) begin
    norm <= 28'(mag_max) + 28'(mag_min >> 1);
    det_scaled_3 <= det_scaled;
  end

  // Stage 4: sector bounds passed, 4096 * |V| > tangent * |U|
  logic [BOUNDS-1:0] above;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BOUNDS; k++) begin
      above[k] <= ($signed({10'd0, part_low[k]}) + part_high[k]) < 0;
    end
  end

  // Stage 4: speed octaves passed, (D << shift) >= (N << k), compared as N <= (D << shift) >> k
  logic [SPEED_STEPS:1] faster;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= SPEED_STEPS; k++) begin
      faster[k] <= norm <= 28'(det_scaled_3 >> k);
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
    u_negative[0] <= solve_u[27];
    v_negative[0] <= solve_v[27];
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
