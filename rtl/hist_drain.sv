// Histogram window drain and output link

module hist_drain
  import ofe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LANES-1:0]                  head_valid,
  input  logic [LANES-1:0]                  head_token,
  input  logic                              banks_busy,
  input  logic                              banks_ready,
  input  logic [HIST_BANKS-1:0][127:0]      bank_read_data,
  output logic [HIST_BANKS-1:0]             drain_read,
  output logic [7:0]                        drain_address,
  output logic                              running,
  output logic                              pop_tokens,
  output logic                              empty,
  output logic                              out_valid,
  output logic [127:0]                      out_data,
  output logic                              out_last,
  input  logic                              out_ready
);

  localparam int BUFFER_DEPTH = 4;

  logic        running_q;
  logic [6:0]  tile_q;
  logic [3:0]  direction_q;
  logic [2:0]  bank_q;
  logic [7:0]  address_q;
  logic        last_word;
  logic        issue;
  logic        start;

  logic [2:0]  reserved_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  stored_q;
  logic [127:0] buffer_data_q [BUFFER_DEPTH];
  logic        buffer_last_q [BUFFER_DEPTH];

  logic [1:0]  issued_valid_q;
  logic [1:0][2:0] issued_bank_q;
  logic [1:0]  issued_last_q;

  logic        ready_q;
  logic        send;
  logic        out_valid_q;
  logic [127:0] out_data_q;
  logic        out_last_q;

  // Start when every queue head is a window token and no update is in flight
  assign start = !running_q && banks_ready && !banks_busy && (head_valid & head_token) == '1;
  assign last_word = (tile_q == 7'(TILES - 1)) && (direction_q == 4'd15);
  assign issue = running_q && reserved_q < 3'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (issue && last_word) begin
      running_q <= 1'b0;
    end
  end

  // Step through tile 0..99, direction 0..15
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      tile_q <= '0;
      direction_q <= '0;
      bank_q <= '0;
      address_q <= '0;
    end else if (issue) begin
      if (direction_q == 4'd15) begin
        tile_q <= tile_q + 7'd1;
        direction_q <= '0;
        bank_q <= tile_q[2:0] + 3'd1;
        address_q <= {1'b0, tile_q} + 8'd1;
      end else begin
        direction_q <= direction_q + 4'd1;
        bank_q <= bank_q + 3'd1;
        address_q <= (direction_q == 4'd7) ? {1'b0, tile_q} + 8'(TILES) : address_q;
      end
    end
  end

  always_comb begin
    drain_read = '0;
    drain_read[bank_q] = issue;
  end

  assign drain_address = address_q;
  assign running = running_q;
  assign pop_tokens = issue && last_word;

  // Follow each read to its bank register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid_q <= '0;
    end else begin
      issued_valid_q <= {issued_valid_q[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    issued_bank_q <= {issued_bank_q[0], bank_q};
    issued_last_q <= {issued_last_q[0], last_word};
  end

  // Buffer the words ahead of the output register
  // A read is issued only when a buffer entry is reserved for it, because the word arrives three cycles later whatever the output does.
  always_ff @(posedge clk) begin
    if (issued_valid_q[1]) begin
      buffer_data_q[write_pointer_q] <= bank_read_data[issued_bank_q[1]];
      buffer_last_q[write_pointer_q] <= issued_last_q[1];
    end
  end

  assign send = ready_q && stored_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      reserved_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(issued_valid_q[1]);
      read_pointer_q <= read_pointer_q + 2'(send);
      stored_q <= stored_q + 3'(issued_valid_q[1]) - 3'(send);
      reserved_q <= reserved_q + 3'(issue) - 3'(send);
    end
  end

  // Register the output link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
      out_valid_q <= send;
      out_last_q <= send && buffer_last_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data_q <= buffer_data_q[read_pointer_q];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;
  assign empty = !running_q && reserved_q == '0 && !out_valid_q;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the buffer bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    issued_valid_q[1] |-> stored_q < 3'(BUFFER_DEPTH));

endmodule
