// Histogram output register

module hist_out
  import ofe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         hist_valid,
  output logic [127:0] hist_data,
  output logic         hist_last,
  input  logic         hist_ready
);

  // Words that can still arrive after in_ready is registered low, from the
  // partition's registered copy of it and its output register
  localparam int IN_FLIGHT = 2;
  localparam int STORE_DEPTH = HIST_OUT_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(HIST_OUT_DEPTH + 1);

  logic                  head_valid_q;
  logic [127:0]          head_data_q;
  logic                  head_last_q;
  logic [128:0]          store_q [STORE_DEPTH];
  logic [1:0]            store_write_q;
  logic [1:0]            store_read_q;
  logic [1:0]            store_count_q;

  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  head_from_store;
  logic                  store_push;
  logic                  store_pop;
  logic [COUNT_BITS-1:0] count_next;
  logic                  ready_q;
  logic [128:0]          store_head;

  // Refill the head from the store first, then from the input
  assign push = in_valid;
  assign pop = head_valid_q && hist_ready;
  assign head_load = !head_valid_q || pop;
  assign head_from_store = head_load && store_count_q != 2'd0;
  assign store_pop = head_from_store;
  assign store_push = push && !(head_load && store_count_q == 2'd0);

  // Read the store without an index past its three entries
  always_comb begin
    case (store_read_q)
      2'd1:    store_head = store_q[1];
      2'd2:    store_head = store_q[2];
      default: store_head = store_q[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= store_count_q != 2'd0 || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      head_data_q <= store_head[127:0];
    end else if (head_load && push) begin
      head_data_q <= in_data;
    end
  end

  // Reset the last flag so that no control output is unknown before the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last_q <= 1'b0;
    end else if (head_from_store) begin
      head_last_q <= store_head[128];
    end else if (head_load && push) begin
      head_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      store_q[store_write_q] <= {in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_q <= 2'd0;
      store_read_q <= 2'd0;
      store_count_q <= 2'd0;
    end else begin
      if (store_push) begin
        store_write_q <= store_write_q == 2'(STORE_DEPTH - 1) ? 2'd0 : store_write_q + 2'd1;
      end
      if (store_pop) begin
        store_read_q <= store_read_q == 2'(STORE_DEPTH - 1) ? 2'd0 : store_read_q + 2'd1;
      end
      store_count_q <= store_count_q + 2'(store_push) - 2'(store_pop);
    end
  end

  // Offer room for one more word beyond those that may already be on their way
  assign count_next = COUNT_BITS'(head_valid_q) + COUNT_BITS'(store_count_q) + COUNT_BITS'(push)
                      - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= count_next + COUNT_BITS'(IN_FLIGHT) < COUNT_BITS'(HIST_OUT_DEPTH);
    end
  end

  assign in_ready = ready_q;
  assign hist_valid = head_valid_q;
  assign hist_last = head_last_q;
  assign hist_data = head_data_q;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that the sizing holds
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    push |-> store_count_q != 2'(STORE_DEPTH) || head_load);

endmodule
