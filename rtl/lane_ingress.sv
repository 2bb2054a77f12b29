// Lane ingress queue

module lane_ingress
  import ofe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [IN_WIDTH-1:0] in_data,
  output logic                in_credit,

  output logic                item_valid,
  output logic [1:0]          item_kind,
  output logic [7:0]          item_gx,
  output logic [7:0]          item_gy,
  output logic [5:0]          item_lc,
  output logic [15:0]         item_time,
  input  logic                item_ready,

  output logic                empty
);

  localparam int PTR_BITS = $clog2(LANE_IN_DEPTH);

  logic [IN_WIDTH-1:0] entries [LANE_IN_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                pop;
  logic [IN_WIDTH-1:0] head;

  assign head = entries[read_ptr];
  assign pop = (count != '0) && (!item_valid || item_ready);

  // Store incoming words
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_ptr] <= in_data;
    end
  end

  // Track queue pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_BITS{1'b0}}, in_valid} - {{PTR_BITS{1'b0}}, pop};
    end
  end

  // Return one credit per popped entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

  // Decode the head word into the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (pop) begin
      item_valid <= 1'b1;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      item_kind <= head[IN_KIND_LSB +: IN_KIND_BITS];
      item_gx <= head[IN_GX_LSB +: 8];
      item_gy <= head[IN_GY_LSB +: 8];
      item_lc <= head[IN_LC_LSB +: 6];
      item_time <= head[IN_TIME_LSB +: 16];
    end
  end

  assign empty = (count == '0) && !item_valid;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // The sender holds one credit per entry, so a push into a full queue is a link fault
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) in_valid |-> (count != (PTR_BITS + 1)'(LANE_IN_DEPTH)) || pop);

endmodule
