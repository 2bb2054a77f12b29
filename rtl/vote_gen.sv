// Vote generation and vote link sender

module vote_gen
  import ofe_pkg::*;
#(
  parameter int RESULT_FIFO_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  quant_valid,
  input  logic                  quant_token,
  input  logic                  quant_no_vote,
  input  logic [6:0]            quant_tile,
  input  logic [3:0]            quant_direction,
  input  logic [2:0]            quant_speed,

  output logic                  vote_valid,
  output logic [VOTE_WIDTH-1:0] vote_data,
  input  logic                  vote_credit,

  output logic                  result_pop
);

  localparam int POINTER_BITS = $clog2(RESULT_FIFO_DEPTH);
  localparam int CREDIT_BITS = $clog2(VOTE_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic       token;
    logic       no_vote;
    logic [6:0] tile;
    logic [3:0] direction;
    logic [2:0] speed;
  } result_t;

  // Result FIFO
  result_t                 results [RESULT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic                    pop;
  result_t                 incoming;
  result_t                 head;

  assign incoming.token = quant_token;
  assign incoming.no_vote = quant_no_vote;
  assign incoming.tile = quant_tile;
  assign incoming.direction = quant_direction;
  assign incoming.speed = quant_speed;

  always_ff @(posedge clk) begin
    if (quant_valid) begin
      results[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (quant_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS + 1)'(quant_valid) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head = results[read_pointer];

  // Send the head result, three words per vote
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             part;
  logic                   head_ready;
  logic                   send;
  logic [3:0]             send_direction;
  logic [1:0]             send_weight;

  assign head_ready = (occupancy != '0);
  assign send = head_ready && !(head.no_vote && !head.token) && (credits != '0);
  assign pop = head_ready && ((head.no_vote && !head.token) || (send && (head.token || part == 2'd2)));

  always_comb begin
    case (part)
      2'd1: begin
        send_direction = head.direction - 4'd1;
        send_weight = 2'd1;
      end
      2'd2: begin
        send_direction = head.direction + 4'd1;
        send_weight = 2'd1;
      end
      default: begin
        send_direction = head.direction;
        send_weight = 2'd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
    end else if (pop) begin
      part <= '0;
    end else if (send) begin
      part <= part + 2'd1;
    end
  end

  // Credits spent per word, returned by the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(VOTE_QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(vote_credit);
    end
  end

  // Vote link and pop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
      vote_data <= '0;
      result_pop <= 1'b0;
    end else begin
      vote_valid <= send;
      result_pop <= pop;
      if (send) begin
        vote_data <= '0;
        if (head.token) begin
          vote_data[VOTE_KIND_LSB] <= VOTE_KIND_WINDOW;
        end else begin
          vote_data[VOTE_KIND_LSB] <= VOTE_KIND_VOTE;
          vote_data[VOTE_TILE_LSB +: 7] <= head.tile;
          vote_data[VOTE_DIR_LSB +: 4] <= send_direction;
          vote_data[VOTE_SPEED_LSB +: 3] <= head.speed;
          vote_data[VOTE_WEIGHT_LSB +: 2] <= send_weight;
        end
      end
    end
  end

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Checks on the lane admission and the queue credits
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) quant_valid |-> occupancy < (POINTER_BITS + 1)'(RESULT_FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) vote_credit |-> credits < CREDIT_BITS'(VOTE_QUEUE_DEPTH) || send);

endmodule
