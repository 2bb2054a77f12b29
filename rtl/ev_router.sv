// Event router

module ev_router
  import ofe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [63:0]                      ev_data,
  input  logic                             ev_valid,
  output logic                             ev_ready,
  input  logic                             port_open,
  input  logic                             enable,
  input  logic [CFG_TS_SHIFT_BITS-1:0]     ts_shift,
  input  logic [1:0]                       polarity,
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][IN_WIDTH-1:0]   lane_data,
  input  logic [LANES-1:0]                 lane_credit,
  output logic                             event_accepted,
  output logic                             word_dropped,
  output logic                             window_accepted,
  output logic                             idle
);

  localparam int FIFO_POINTER_BITS = $clog2(ROUTER_FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = FIFO_POINTER_BITS + 1;
  localparam int CREDIT_BITS = $clog2(LANE_IN_DEPTH + 1);
  localparam int LC_BITS = IN_GY_LSB - IN_LC_LSB;
  localparam int STORED_BITS = IN_WIDTH - LC_BITS;
  localparam int WORD_BITS = 2 + 9 + 9 + 32;

  // Input skid buffer
  logic                        ready_q;
  logic [1:0][WORD_BITS-1:0]   skid_data_q;
  logic [1:0]                  skid_fresh_q;
  logic                        skid_write_q;
  logic                        skid_read_q;
  logic [1:0]                  skid_count_q;
  logic [1:0]                  skid_count_next;
  logic                        push_in;
  logic [1:0]                  push_kind;
  logic                        pop_skid;

  // Count of the words taken
  logic                        taken_q;
  logic [1:0]                  taken_kind;
  logic [8:0]                  taken_x;
  logic [8:0]                  taken_y;
  logic                        taken_event;
  logic                        taken_window;

  // Map-clear after an enable rise
  logic                        enable_q;
  logic                        fresh_pending_q;

  // Decode of the head word
  logic [WORD_BITS-1:0]        head_word;
  logic [1:0]                  head_kind;
  logic [8:0]                  head_x;
  logic [8:0]                  head_y;
  logic [31:0]                 head_time;
  logic [31:0]                 shifted_time;
  logic [7:0]                  head_gx;
  logic [LANES-1:0]            head_target;
  logic [LANES-1:0]            head_halo;

  logic                        decoded_valid_q;
  logic                        decoded_fresh_q;
  logic                        decoded_event_q;
  logic                        decoded_window_q;
  logic [31:0]                 decoded_time_q;
  logic [7:0]                  decoded_gx_q;
  logic [7:0]                  decoded_gy_q;
  logic [LANES-1:0]            decoded_target_q;
  logic [LANES-1:0]            decoded_halo_q;
  logic                        decode_load;

  // Dispatch to the lane FIFOs
  logic [LANES-1:0][31:0]      last_time_q;
  logic [LANES-1:0]            has_time_q;
  logic [LANES-1:0][31:0]      time_gap;
  logic [LANES-1:0]            needs_clear;
  logic [LANES-1:0]            needs_item;
  logic [LANES-1:0]            fits;
  logic                        accept;
  logic [LANES-1:0][STORED_BITS-1:0] item_word;
  logic [STORED_BITS-1:0]      clear_word;
  logic [LANES-1:0][STORED_BITS-1:0] first_word;
  logic [LANES-1:0]            write_first;
  logic [LANES-1:0]            write_second;

  // Lane FIFOs and credit links
  logic [STORED_BITS-1:0]      fifo_q [LANES][ROUTER_FIFO_DEPTH];
  logic [LANES-1:0][FIFO_POINTER_BITS-1:0] write_pointer_q;
  logic [LANES-1:0][FIFO_POINTER_BITS-1:0] read_pointer_q;
  logic [LANES-1:0][FIFO_COUNT_BITS-1:0]   count_q;
  logic [LANES-1:0][FIFO_COUNT_BITS-1:0]   count_next;
  logic [LANES-1:0]            room_one_q;
  logic [LANES-1:0]            room_two_q;
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_q;
  logic [LANES-1:0]            credit_in_q;
  logic [LANES-1:0]            send;
  logic [LANES-1:0]            lane_valid_q;
  logic [LANES-1:0][STORED_BITS-1:0] head_entry;
  logic [LANES-1:0][LC_BITS-1:0] head_column;
  logic [LANES-1:0][IN_WIDTH-1:0] lane_data_q;
  logic [LANES-1:0]            lane_quiet;

  // Accept a word into the skid buffer
  assign push_in = ev_valid && ready_q;
  assign pop_skid = skid_count_q != 2'd0 && decode_load;
  assign skid_count_next = skid_count_q + 2'(push_in) - 2'(pop_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      ready_q <= port_open && skid_count_next != 2'd2;
      skid_write_q <= skid_write_q ^ push_in;
      skid_read_q <= skid_read_q ^ pop_skid;
      skid_count_q <= skid_count_next;
    end
  end

  // Store an event of a polarity that is not processed as a reserved kind, so that it is dropped.
  // POLARITY is written only while stopped and idle, and no access can follow the one that cleared
  // ENABLE before a word still taken then has reached the skid buffer, so every word sees the value
  // that a read returns.
  always_comb begin
    push_kind = ev_data[EV_KIND_LSB +: 2];
    if (push_kind == EV_KIND_EVENT && !polarity[ev_data[EV_POLARITY]]) begin
      push_kind = EV_KIND_FILTERED;
    end
  end

  always_ff @(posedge clk) begin
    if (push_in) begin
      skid_data_q[skid_write_q] <= {push_kind, ev_data[EV_Y_LSB +: 9], ev_data[EV_X_LSB +: 9],
                                    ev_data[EV_TIME_LSB +: 32]};
      skid_fresh_q[skid_write_q] <= fresh_pending_q;
    end
  end

  assign ev_ready = ready_q;

  // Count each word in the cycle after the port takes it, from the skid entry just written
  // Words are counted here and not at dispatch, because full lanes can hold a taken word in the router
  // for any time, and a counter read must include every word taken before the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= push_in;
    end
  end

  assign {taken_kind, taken_y, taken_x} = skid_data_q[!skid_write_q][WORD_BITS-1:32];
  assign taken_event = taken_kind == EV_KIND_EVENT && taken_x < 9'd320 && taken_y < 9'd320;
  assign taken_window = taken_kind == EV_KIND_WINDOW_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
      word_dropped <= 1'b0;
      window_accepted <= 1'b0;
    end else begin
      event_accepted <= taken_q && taken_event;
      word_dropped <= taken_q && !taken_event && !taken_window;
      window_accepted <= taken_q && taken_window;
    end
  end

  // Tag the first word after each enable rise
  // The tag travels with the word, so that words taken before the rise and still queued keep the old map.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      fresh_pending_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (enable && !enable_q) begin
        fresh_pending_q <= 1'b1;
      end else if (push_in) begin
        fresh_pending_q <= 1'b0;
      end
    end
  end

  // Split the head word
  assign head_word = skid_data_q[skid_read_q];
  assign {head_kind, head_y, head_x, head_time} = head_word;
  assign head_gx = head_x[8:1];

  // Convert the timestamp, keeping 0 free for empty map entries
  always_comb begin
    shifted_time = head_time >> ts_shift;
    if (shifted_time[15:0] == 16'd0) begin
      shifted_time[0] = 1'b1;
    end
  end

  // Find the lanes that hold this column, halo included
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_target[lane] = 9'(head_gx) + 9'd2 >= 9'(STRIPE_WIDTH * lane)
                          && 9'(head_gx) + 9'd2 < 9'(STRIPE_WIDTH * lane + LANE_COLUMNS);
      head_halo[lane] = head_gx < 8'(STRIPE_WIDTH * lane) || head_gx >= 8'(STRIPE_WIDTH * (lane + 1));
    end
  end

  // Hold the decoded word until every lane it needs has room
  assign decode_load = !decoded_valid_q || accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid_q <= 1'b0;
    end else if (decode_load) begin
      decoded_valid_q <= skid_count_q != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load && skid_count_q != 2'd0) begin
      decoded_fresh_q <= skid_fresh_q[skid_read_q];
      decoded_event_q <= head_kind == EV_KIND_EVENT && head_x < 9'd320 && head_y < 9'd320;
      decoded_window_q <= head_kind == EV_KIND_WINDOW_END;
      decoded_time_q <= shifted_time;
      decoded_gx_q <= head_gx;
      decoded_gy_q <= head_y[8:1];
      decoded_target_q <= head_target;
      decoded_halo_q <= head_halo;
    end
  end

  // Decide the items for each lane
  // FIFO entries leave out the lane-local column, which is rebuilt from gx as the entry leaves.
  assign clear_word = {IN_KIND_CLEAR, (STORED_BITS - IN_KIND_BITS - 16)'(0), decoded_time_q[15:0]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      time_gap[lane] = decoded_time_q - last_time_q[lane];
      needs_item[lane] = decoded_window_q || (decoded_event_q && decoded_target_q[lane]);
      needs_clear[lane] = decoded_event_q && decoded_target_q[lane]
                          && (!has_time_q[lane] || decoded_fresh_q || time_gap[lane][31:15] != '0);
      fits[lane] = !needs_item[lane] || (needs_clear[lane] ? room_two_q[lane] : room_one_q[lane]);
      if (decoded_window_q) begin
        item_word[lane] = {IN_KIND_WINDOW, (STORED_BITS - IN_KIND_BITS)'(0)};
      end else begin
        item_word[lane] = {decoded_halo_q[lane] ? IN_KIND_HALO : IN_KIND_FIT, decoded_gx_q, decoded_gy_q,
                           decoded_time_q[15:0]};
      end
      first_word[lane] = needs_clear[lane] ? clear_word : item_word[lane];
    end
  end

  assign accept = decoded_valid_q && fits == '1;
  assign write_first = {LANES{accept}} & needs_item;
  assign write_second = {LANES{accept}} & needs_clear;

  // Track the last event time sent to each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        has_time_q[lane] <= 1'b0;
      end else if (accept && decoded_event_q && decoded_target_q[lane]) begin
        has_time_q[lane] <= 1'b1;
      end else if (accept && decoded_fresh_q) begin
        has_time_q[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept && decoded_event_q && decoded_target_q[lane]) begin
        last_time_q[lane] <= decoded_time_q;
      end
    end
  end

  // Write up to two items per lane, the clear first
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ROUTER_FIFO_DEPTH; entry++) begin
        if (write_first[lane] && write_pointer_q[lane] == FIFO_POINTER_BITS'(entry)) begin
          fifo_q[lane][entry] <= first_word[lane];
        end else if (write_second[lane] && write_pointer_q[lane] + 1'b1 == FIFO_POINTER_BITS'(entry)) begin
          fifo_q[lane][entry] <= item_word[lane];
        end
      end
    end
  end

  // Send while the lane has credit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      send[lane] = count_q[lane] != '0 && credit_q[lane] != '0;
      count_next[lane] = count_q[lane] + FIFO_COUNT_BITS'(write_first[lane]) + FIFO_COUNT_BITS'(write_second[lane])
                         - FIFO_COUNT_BITS'(send[lane]);
      lane_quiet[lane] = count_q[lane] == '0 && credit_q[lane] == CREDIT_BITS'(LANE_IN_DEPTH)
                         && !lane_valid_q[lane] && !credit_in_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        write_pointer_q[lane] <= '0;
        read_pointer_q[lane] <= '0;
        count_q[lane] <= '0;
        room_one_q[lane] <= 1'b1;
        room_two_q[lane] <= 1'b1;
        credit_q[lane] <= CREDIT_BITS'(LANE_IN_DEPTH);
        credit_in_q[lane] <= 1'b0;
        lane_valid_q[lane] <= 1'b0;
      end else begin
        write_pointer_q[lane] <= write_pointer_q[lane] + FIFO_POINTER_BITS'(write_first[lane])
                                 + FIFO_POINTER_BITS'(write_second[lane]);
        read_pointer_q[lane] <= read_pointer_q[lane] + FIFO_POINTER_BITS'(send[lane]);
        count_q[lane] <= count_next[lane];
        room_one_q[lane] <= count_next[lane] <= FIFO_COUNT_BITS'(ROUTER_FIFO_DEPTH - 1);
        room_two_q[lane] <= count_next[lane] <= FIFO_COUNT_BITS'(ROUTER_FIFO_DEPTH - 2);
        credit_q[lane] <= credit_q[lane] + CREDIT_BITS'(credit_in_q[lane]) - CREDIT_BITS'(send[lane]);
        credit_in_q[lane] <= lane_credit[lane];
        lane_valid_q[lane] <= send[lane];
      end
    end
  end

  // Rebuild the lane-local column of event items
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] kind;
      logic [7:0] gx;

      head_entry[lane] = fifo_q[lane][read_pointer_q[lane]];
      kind = head_entry[lane][STORED_BITS-1 -: IN_KIND_BITS];
      gx = head_entry[lane][IN_GX_LSB - LC_BITS +: 8];
      if (kind == IN_KIND_FIT || kind == IN_KIND_HALO) begin
        head_column[lane] = LC_BITS'(gx + 8'(HALO) - 8'(STRIPE_WIDTH * lane));
      end else begin
        head_column[lane] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (send[lane]) begin
        lane_data_q[lane] <= {head_entry[lane][STORED_BITS-1:IN_TIME_LSB + 16], head_column[lane],
                              head_entry[lane][IN_TIME_LSB +: 16]};
      end
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_data = lane_data_q;

  // Report empty when nothing is buffered and every credit is home
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= skid_count_q == 2'd0 && !decoded_valid_q && lane_quiet == '1;
    end
  end

endmodule
