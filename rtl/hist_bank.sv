// Histogram bank update pipeline

module hist_bank
  import ofe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       update_valid,
  input  logic [7:0]                 update_address,
  input  logic [LANES-1:0]           update_lanes,
  input  logic [LANES-1:0][2:0]      update_speed,
  input  logic [LANES-1:0][1:0]      update_weight,
  output logic                       ready,
  output logic                       busy,
  output logic                       init_done,
  input  logic                       drain_read,
  input  logic [7:0]                 drain_address,
  output logic [127:0]               read_data,
  output logic                       ram_write,
  output logic [7:0]                 ram_address
);

  localparam int INIT_WORDS = 2 * TILES;

  logic        init_busy_q;
  logic [7:0]  init_address_q;

  logic        a_valid_q;
  logic [7:0]  a_address_q;
  logic [LANES-1:0]      a_lanes_q;
  logic [LANES-1:0][2:0] a_speed_q;
  logic [LANES-1:0][1:0] a_weight_q;
  logic [SPEEDS-1:0][3:0] a_increment;

  logic        b_valid_q;
  logic [7:0]  b_address_q;
  logic [SPEEDS-1:0][3:0] b_increment_q;

  logic        c_valid_q;
  logic [7:0]  c_address_q;
  logic [SPEEDS-1:0][3:0] c_increment_q;
  logic        c_from_d_q;
  logic        c_from_e_q;
  logic [127:0] c_base;
  logic [127:0] c_sum;

  logic        d_valid_q;
  logic [7:0]  d_address_q;
  logic [127:0] d_data_q;

  logic [127:0] e_data_q;

  logic        clear_pending_q;
  logic [7:0]  clear_address_q;

  logic        ram_enable;
  logic        ram_write_enable;
  logic [7:0]  ram_select_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;
  logic        read_issued_q;
  logic [127:0] read_data_q;

  // Clear every used word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_address_q <= '0;
    end else if (init_busy_q) begin
      init_address_q <= init_address_q + 8'd1;
      if (init_address_q == 8'(INIT_WORDS - 1)) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  assign init_done = !init_busy_q;

  // Stage A holds the granted votes while the word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_address_q <= update_address;
    a_lanes_q <= update_lanes;
    a_speed_q <= update_speed;
    a_weight_q <= update_weight;
  end

  // Sum the merged votes per speed
  always_comb begin
    for (int speed = 0; speed < SPEEDS; speed++) begin
      a_increment[speed] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (a_lanes_q[lane] && a_speed_q[lane] == 3'(speed)) begin
          a_increment[speed] = a_increment[speed] + 4'(a_weight_q[lane]);
        end
      end
    end
  end

  // Stage B waits for the read data and picks the forward source
  // An update to the word one or two stages ahead must start from that update's result, because the SRAM still holds the older value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    b_address_q <= a_address_q;
    b_increment_q <= a_increment;
    c_address_q <= b_address_q;
    c_increment_q <= b_increment_q;
    c_from_d_q <= c_valid_q && c_address_q == b_address_q;
    c_from_e_q <= d_valid_q && d_address_q == b_address_q;
  end

  // Stage C adds with saturation
  always_comb begin
    if (c_from_d_q) begin
      c_base = d_data_q;
    end else if (c_from_e_q) begin
      c_base = e_data_q;
    end else begin
      c_base = read_data_q;
    end
  end

  always_comb begin
    for (int speed = 0; speed < SPEEDS; speed++) begin
      logic [16:0] total;
      total = {1'b0, c_base[16*speed +: 16]} + 17'(c_increment_q[speed]);
      c_sum[16*speed +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  // Stage D writes the result, stage E keeps it for forwarding
  always_ff @(posedge clk) begin
    d_address_q <= c_address_q;
    d_data_q <= c_sum;
    e_data_q <= d_data_q;
  end

  // Clear a drained word in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b0;
    end else begin
      clear_pending_q <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    clear_address_q <= drain_address;
  end

  // Select the SRAM access
  always_comb begin
    ram_enable = 1'b1;
    ram_write_enable = 1'b1;
    ram_select_address = '0;
    ram_write_data = '0;
    if (init_busy_q) begin
      ram_select_address = init_address_q;
    end else if (a_valid_q) begin
      ram_write_enable = 1'b0;
      ram_select_address = a_address_q;
    end else if (d_valid_q) begin
      ram_select_address = d_address_q;
      ram_write_data = d_data_q;
    end else if (drain_read) begin
      ram_write_enable = 1'b0;
      ram_select_address = drain_address;
    end else if (clear_pending_q) begin
      ram_select_address = clear_address_q;
    end else begin
      ram_enable = 1'b0;
      ram_write_enable = 1'b0;
    end
  end

  sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write_enable),
    .addr  (ram_select_address),
    .wdata (ram_write_data),
    .rdata (ram_read_data)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= ram_enable && !ram_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      read_data_q <= ram_read_data;
    end
  end

  assign read_data = read_data_q;
  assign ready = init_done && !c_valid_q;
  assign busy = a_valid_q || b_valid_q || c_valid_q || d_valid_q;
  assign ram_write = ram_enable && ram_write_enable;
  assign ram_address = ram_select_address;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that no two accesses meet at the SRAM
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0({init_busy_q, a_valid_q, d_valid_q, drain_read, clear_pending_q}));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    update_valid |-> ready);

endmodule
