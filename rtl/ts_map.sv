// Timestamp map, window reads and scrub

module ts_map
  import ofe_pkg::*;
#(
  parameter int RESULT_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  item_valid,
  input  logic [1:0]            item_kind,
  input  logic [7:0]            item_gx,
  input  logic [7:0]            item_gy,
  input  logic [5:0]            item_lc,
  input  logic [15:0]           item_time,
  output logic                  item_ready,

  input  logic [STALE_BITS-1:0] cfg_stale_age,
  input  logic                  result_pop,

  output logic                  win_valid,
  output logic                  win_token,
  output logic [15:0]           win_tc,
  output logic [7:0]            win_gx,
  output logic [7:0]            win_gy,
  output logic [24:0][15:0]     win_time,

  output logic                  idle
);

  localparam int BANKS = 4;
  localparam int SLOTS = 8;
  localparam int OPS = 4;
  localparam int ROWS = 5;
  localparam int LAST_PHASE = 6;
  localparam int PHASE_TOP = (EVENT_SLOT - 2 > LAST_PHASE) ? EVENT_SLOT - 2 : LAST_PHASE;
  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam logic [7:0] LAST_WORD = 8'(MAP_WORDS - 1);

  // Bank operations of one item, relative to the cycle after it is taken:
  //   op 0  read w0 of rows -2, -1, +1 and the centre word of row 0
  //   op 1  read w1 of rows -2, -1, +1 and the other word of row 0
  //   op 2  read w0 of row +2 (the bank of row -2)
  //   op 3  read w1 of row +2, write the centre word
  // Read data is registered two cycles after its op and used at phases 3 to 6.

  typedef struct packed {
    logic [1:0]                  kind;
    logic [15:0]                 time_stamp;
    logic [7:0]                  gx;
    logic [7:0]                  gy;
    logic [2:0]                  offset;
    logic [2:0]                  centre_slot;
    logic                        centre_high;
    logic [ROWS-1:0]             row_ok;
    logic [ROWS-1:0]             col_ok;
    logic [1:0]                  centre_bank;
    logic [BANKS-1:0][OPS-1:0]   read_en;
    logic [BANKS-1:0][OPS-1:0][7:0] read_addr;
    logic                        write_en;
    logic [7:0]                  write_addr;
  } item_t;

  typedef struct packed {
    logic                        fit;
    logic                        token;
    logic [15:0]                 time_stamp;
    logic [7:0]                  gx;
    logic [7:0]                  gy;
    logic [2:0]                  offset;
    logic [2:0]                  centre_slot;
    logic                        centre_high;
    logic [ROWS-1:0]             row_ok;
    logic [ROWS-1:0]             col_ok;
    logic [1:0]                  centre_bank;
  } context_t;

  // Prepare the bank schedule of the incoming item
  item_t next_item;
  logic [5:0] lc_low;
  logic [2:0] word_low;
  logic [2:0] word_high;
  logic [2:0] word_centre;
  logic       two_words;
  logic       is_fit;
  logic       is_halo;
  logic [ROWS-1:0][7:0] row_base;

  assign lc_low = item_lc - 6'd2;
  assign word_low = lc_low[5:3];
  assign two_words = lc_low[2];
  assign word_high = word_low + 3'(two_words);
  assign word_centre = item_lc[5:3];
  assign is_fit = (item_kind == IN_KIND_FIT);
  assign is_halo = (item_kind == IN_KIND_HALO);

  always_comb begin
    logic [8:0] row;
    logic [1:0] role;
    logic [2:0] row_index;

    next_item = '0;
    next_item.kind = item_kind;
    next_item.time_stamp = item_time;
    next_item.gx = item_gx;
    next_item.gy = item_gy;
    next_item.offset = lc_low[2:0];
    next_item.centre_slot = item_lc[2:0];
    next_item.centre_high = (word_centre != word_low);
    next_item.centre_bank = item_gy[1:0];

    // Mark rows and columns inside the grid
    next_item.row_ok[0] = (item_gy >= 8'd2);
    next_item.row_ok[1] = (item_gy >= 8'd1);
    next_item.row_ok[2] = 1'b1;
    next_item.row_ok[3] = (item_gy <= 8'(GRID_SIZE - 2));
    next_item.row_ok[4] = (item_gy <= 8'(GRID_SIZE - 3));
    next_item.col_ok[0] = (item_gx >= 8'd2);
    next_item.col_ok[1] = (item_gx >= 8'd1);
    next_item.col_ok[2] = 1'b1;
    next_item.col_ok[3] = (item_gx <= 8'(GRID_SIZE - 2));
    next_item.col_ok[4] = (item_gx <= 8'(GRID_SIZE - 3));

    // Compute the first word address of each window row
    for (int r = 0; r < ROWS; r++) begin
      row = {1'b0, item_gy} + 9'(r) - 9'd2;
      row_base[r] = 8'(row[7:2]) * 8'd6;
    end

    // Assign rows to banks by their role against the centre bank
    for (int b = 0; b < BANKS; b++) begin
      role = 2'(b) - item_gy[1:0];
      case (role)
        2'd0:    row_index = 3'd2;
        2'd1:    row_index = 3'd3;
        2'd2:    row_index = 3'd0;
        default: row_index = 3'd1;
      endcase

      if (role == 2'd0) begin
        next_item.read_addr[b][0] = row_base[2] + 8'(word_centre);
        next_item.read_addr[b][1] = row_base[2] + 8'(next_item.centre_high ? word_low : word_high);
        next_item.read_en[b][0] = is_fit || is_halo;
        next_item.read_en[b][1] = is_fit && two_words;
      end else begin
        next_item.read_addr[b][0] = row_base[row_index] + 8'(word_low);
        next_item.read_addr[b][1] = row_base[row_index] + 8'(word_high);
        next_item.read_en[b][0] = is_fit && next_item.row_ok[row_index];
        next_item.read_en[b][1] = is_fit && next_item.row_ok[row_index] && two_words;
      end

      if (role == 2'd2) begin
        next_item.read_addr[b][2] = row_base[4] + 8'(word_low);
        next_item.read_addr[b][3] = row_base[4] + 8'(word_high);
        next_item.read_en[b][2] = is_fit && next_item.row_ok[4];
        next_item.read_en[b][3] = is_fit && next_item.row_ok[4] && two_words;
      end
    end

    next_item.write_en = is_fit || is_halo;
    next_item.write_addr = row_base[2] + 8'(word_centre);
  end

  // Lane time and scrub references
  logic [15:0] lane_time;
  logic [15:0] pass_start_time;
  logic [15:0] pass_done_time;
  logic        pass_done_changed;

  // Prepared item register
  item_t prep;
  logic  prep_valid;
  logic  prep_fresh;
  logic  take;
  logic  load_prep;
  logic [15:0] fresh_time;
  logic [15:0] fresh_age;

  assign load_prep = item_valid && item_ready;
  assign item_ready = !prep_valid || take;
  assign fresh_time = load_prep ? item_time : prep.time_stamp;
  assign fresh_age = fresh_time - pass_done_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else if (load_prep) begin
      prep_valid <= 1'b1;
    end else if (take) begin
      prep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_prep) begin
      prep <= next_item;
    end
  end

  // Check the stall rule one cycle ahead of the take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_fresh <= 1'b0;
    end else begin
      prep_fresh <= !fresh_age[15];
    end
  end

  // Result admission counter
  logic [COUNT_BITS-1:0] result_count;
  logic                  result_room;
  logic                  count_up;

  assign result_room = (result_count < COUNT_BITS'(RESULT_DEPTH));
  assign count_up = take && (prep.kind == IN_KIND_FIT || prep.kind == IN_KIND_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_count + COUNT_BITS'(count_up) - COUNT_BITS'(result_pop);
    end
  end

  // Map clear state
  logic       clear_running;
  logic [7:0] clear_addr;
  logic [15:0] clear_time;
  logic       init_done;
  logic       clear_start;
  logic       clear_end;

  // Phase of items in flight, bit k set k+1 cycles after a take
  logic [PHASE_TOP:0]  phase;
  logic                slot_free;
  logic                pipe_empty;

  assign slot_free = (phase[EVENT_SLOT-2:0] == '0);
  assign pipe_empty = (phase == '0);

  // Take the prepared item when its slot and the rules allow
  always_comb begin
    take = 1'b0;
    clear_start = 1'b0;
    if (prep_valid && init_done && !clear_running) begin
      case (prep.kind)
        IN_KIND_FIT:    take = slot_free && prep_fresh && !pass_done_changed && result_room;
        IN_KIND_HALO:   take = slot_free && prep_fresh && !pass_done_changed;
        IN_KIND_WINDOW: take = slot_free && result_room;
        default: begin
          take = pipe_empty;
          clear_start = pipe_empty;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[PHASE_TOP-1:0], take && !clear_start};
    end
  end

  // Item in its bank slot, and its context for window assembly
  item_t    current;
  context_t ctx;

  always_ff @(posedge clk) begin
    if (take) begin
      current <= prep;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      ctx.fit <= (current.kind == IN_KIND_FIT);
      ctx.token <= (current.kind == IN_KIND_WINDOW);
      ctx.time_stamp <= current.time_stamp;
      ctx.gx <= current.gx;
      ctx.gy <= current.gy;
      ctx.offset <= current.offset;
      ctx.centre_slot <= current.centre_slot;
      ctx.centre_high <= current.centre_high;
      ctx.row_ok <= current.row_ok;
      ctx.col_ok <= current.col_ok;
      ctx.centre_bank <= current.centre_bank;
    end
  end

  // Update lane time on every event item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_time <= '0;
    end else if (clear_end) begin
      lane_time <= clear_time;
    end else if (take && (prep.kind == IN_KIND_FIT || prep.kind == IN_KIND_HALO)) begin
      lane_time <= prep.time_stamp;
    end
  end

  // Run the map clear after reset and for every CLEAR item
  assign clear_end = clear_running && (clear_addr == LAST_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_running <= 1'b1;
      clear_addr <= '0;
      clear_time <= '0;
      init_done <= 1'b0;
    end else if (clear_start) begin
      clear_running <= 1'b1;
      clear_addr <= '0;
      clear_time <= prep.time_stamp;
    end else if (clear_running) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_end) begin
        clear_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // SRAM banks with registered inputs and read data
  logic [BANKS-1:0]          sram_ce;
  logic [BANKS-1:0]          sram_we;
  logic [BANKS-1:0][7:0]     sram_addr;
  logic [BANKS-1:0][127:0]   sram_wdata;
  logic [BANKS-1:0][127:0]   sram_rdata;
  logic [BANKS-1:0]          read_done;
  logic [BANKS-1:0][127:0]   bank_data;

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= sram_ce & ~sram_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_done[b]) begin
        bank_data[b] <= sram_rdata[b];
      end
    end
  end

  // Event operations for the next cycle
  logic [BANKS-1:0]        event_read;
  logic [BANKS-1:0][7:0]   event_read_addr;
  logic [BANKS-1:0]        event_write;
  logic [127:0]            centre_word;
  logic [127:0]            merged_word;

  always_comb begin
    event_read = '0;
    event_read_addr = '0;
    event_write = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < OPS; p++) begin
        if (phase[p] && current.read_en[b][p]) begin
          event_read[b] = 1'b1;
          event_read_addr[b] = current.read_addr[b][p];
        end
      end
      if (phase[3] && current.write_en && current.centre_bank == 2'(b)) begin
        event_write[b] = 1'b1;
      end
    end
  end

  // Merge the new time into the centre word and drop its stale slots
  assign centre_word = bank_data[ctx.centre_bank];

  always_comb begin
    logic [15:0] entry;
    logic [15:0] age;
    for (int s = 0; s < SLOTS; s++) begin
      entry = centre_word[16*s +: 16];
      age = ctx.time_stamp - entry;
      if (3'(s) == ctx.centre_slot) begin
        merged_word[16*s +: 16] = ctx.time_stamp;
      end else if (entry != '0 && age > {1'b0, cfg_stale_age}) begin
        merged_word[16*s +: 16] = '0;
      end else begin
        merged_word[16*s +: 16] = entry;
      end
    end
  end

  // Scrub engines, one read-modify-write in flight per bank
  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_HOLD
  } scrub_state_t;

  scrub_state_t [BANKS-1:0]  scrub_state;
  logic [BANKS-1:0][7:0]     scrub_addr;
  logic [BANKS-1:0]          scrub_cancel;
  logic [BANKS-1:0]          scrub_finished;
  logic [BANKS-1:0][127:0]   scrub_word;
  logic [BANKS-1:0]          bank_free;
  logic [BANKS-1:0]          scrub_read;
  logic [BANKS-1:0]          scrub_write;
  logic [BANKS-1:0]          scrub_retire;
  logic [1:0]                scrub_pointer;
  logic                      scrub_enable;
  logic [2:0]                scrub_tag_valid;
  logic [2:0][1:0]           scrub_tag_bank;
  logic [127:0]              scrub_in;
  logic [127:0]              scrub_out;
  logic                      pass_complete;

  assign scrub_enable = init_done && !clear_running && !clear_start;
  assign bank_free = ~(event_read | event_write);

  // Grant at most one scrub read a cycle so that one merge unit serves all banks
  always_comb begin
    logic [1:0] b;
    scrub_read = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      b = scrub_pointer + 2'(i);
      if (scrub_enable && bank_free[b] && scrub_state[b] == SCRUB_IDLE && !scrub_finished[b]) begin
        scrub_read = '0;
        scrub_read[b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      scrub_retire[b] = scrub_enable && scrub_state[b] == SCRUB_HOLD && (bank_free[b] || scrub_cancel[b]);
      scrub_write[b] = scrub_retire[b] && !scrub_cancel[b];
    end
  end

  assign pass_complete = scrub_enable && (&scrub_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pointer <= '0;
    end else begin
      scrub_pointer <= scrub_pointer + 1'b1;
    end
  end

  // Follow scrub reads to their registered data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_tag_valid <= '0;
    end else begin
      scrub_tag_valid <= {scrub_tag_valid[1:0], |scrub_read};
    end
  end

  always_ff @(posedge clk) begin
    scrub_tag_bank[0] <= (scrub_read[1] ? 2'd1 : 2'd0) | (scrub_read[2] ? 2'd2 : 2'd0) | (scrub_read[3] ? 2'd3 : 2'd0);
    scrub_tag_bank[1] <= scrub_tag_bank[0];
    scrub_tag_bank[2] <= scrub_tag_bank[1];
  end

  // Drop the stale slots of a scrubbed word against the lane time
  assign scrub_in = bank_data[scrub_tag_bank[2]];

  always_comb begin
    logic [15:0] entry;
    logic [15:0] age;
    for (int s = 0; s < SLOTS; s++) begin
      entry = scrub_in[16*s +: 16];
      age = lane_time - entry;
      if (entry != '0 && age > {1'b0, cfg_stale_age}) begin
        scrub_out[16*s +: 16] = '0;
      end else begin
        scrub_out[16*s +: 16] = entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (scrub_tag_valid[2] && scrub_tag_bank[2] == 2'(b)) begin
        scrub_word[b] <= scrub_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !scrub_enable) begin
      scrub_state <= {BANKS{SCRUB_IDLE}};
      scrub_cancel <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (scrub_read[b]) begin
          scrub_state[b] <= SCRUB_READ;
          scrub_cancel[b] <= 1'b0;
        end else if (scrub_tag_valid[2] && scrub_tag_bank[2] == 2'(b)) begin
          scrub_state[b] <= SCRUB_HOLD;
        end else if (scrub_retire[b]) begin
          scrub_state[b] <= SCRUB_IDLE;
        end

        // An event write after the scrub read already dropped this word's stale slots
        if (event_write[b] && scrub_state[b] != SCRUB_IDLE && current.write_addr == scrub_addr[b]) begin
          scrub_cancel[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_running) begin
      scrub_addr <= '0;
      scrub_finished <= '0;
    end else if (pass_complete) begin
      scrub_finished <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (scrub_retire[b]) begin
          if (scrub_addr[b] == LAST_WORD) begin
            scrub_addr[b] <= '0;
            scrub_finished[b] <= 1'b1;
          end else begin
            scrub_addr[b] <= scrub_addr[b] + 1'b1;
          end
        end
      end
    end
  end

  // Scrub pass references
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start_time <= '0;
      pass_done_time <= '0;
      pass_done_changed <= 1'b0;
    end else begin
      pass_done_changed <= clear_end || pass_complete;
      if (clear_end) begin
        pass_start_time <= clear_time;
        pass_done_time <= clear_time;
      end else if (pass_complete) begin
        pass_start_time <= lane_time;
        pass_done_time <= pass_start_time;
      end
    end
  end

  // Load the bank inputs: clear, then event, then scrub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        sram_ce[b] <= clear_running || event_read[b] || event_write[b] || scrub_read[b] || scrub_write[b];
        sram_we[b] <= clear_running || event_write[b] || scrub_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_running) begin
        sram_addr[b] <= clear_addr;
        sram_wdata[b] <= '0;
      end else if (event_write[b]) begin
        sram_addr[b] <= current.write_addr;
        sram_wdata[b] <= merged_word;
      end else if (event_read[b]) begin
        sram_addr[b] <= event_read_addr[b];
      end else if (scrub_write[b]) begin
        sram_addr[b] <= scrub_addr[b];
        sram_wdata[b] <= scrub_word[b];
      end else if (scrub_read[b]) begin
        sram_addr[b] <= scrub_addr[b];
      end
    end
  end

  // Assemble the 5x5 window from the registered read data
  logic [BANKS-1:0][ROWS-1:0][15:0] segment;
  logic [ROWS-1:0][1:0]             row_bank;
  logic [ROWS-1:0][ROWS-1:0][15:0]  window;

  always_comb begin
    logic [3:0] slot;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < ROWS; k++) begin
        slot = {1'b0, ctx.offset} + 4'(k);
        segment[b][k] = bank_data[b][16*slot[2:0] +: 16];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      row_bank[r] = ctx.centre_bank + 2'(r) - 2'd2;
    end
  end

  logic [ROWS-1:0][ROWS-1:0] window_load;

  always_comb begin
    logic [3:0] slot;
    logic       first_high;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < ROWS; k++) begin
        slot = {1'b0, ctx.offset} + 4'(k);
        first_high = (r == 2) && ctx.centre_high;
        if (r < 4) begin
          window_load[r][k] = (phase[3] && slot[3] == first_high) || (phase[4] && slot[3] != first_high);
        end else begin
          window_load[r][k] = (phase[5] && !slot[3]) || (phase[6] && slot[3]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < ROWS; k++) begin
        if (ctx.fit && window_load[r][k]) begin
          window[r][k] <= (ctx.row_ok[r] && ctx.col_ok[k]) ? segment[row_bank[r]][k] : '0;
        end
      end
    end
  end

  // Present the window or token after its last row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= phase[LAST_PHASE] && (ctx.fit || ctx.token);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[LAST_PHASE]) begin
      win_token <= ctx.token;
      win_tc <= ctx.time_stamp;
      win_gx <= ctx.gx;
      win_gy <= ctx.gy;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < ROWS; k++) begin
        win_time[r * ROWS + k] = window[r][k];
      end
    end
  end

  // Report idle when no item, clear or result is in flight
  assign idle = init_done && !clear_running && !prep_valid && pipe_empty && !win_valid && (result_count == '0);

endmodule
