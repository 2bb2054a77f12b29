// Cartmel-OFE reference model

package ofe_model_pkg;

  import ofe_pkg::*;

  // Written out here rather than taken from ofe_pkg, so that the model also runs against the
  // release 1.2 RTL, where 0x07 is an unused address
  localparam logic [7:0] POLARITY_ADDRESS = 8'h07;
  localparam logic [1:0] POLARITY_RESET = 2'b11;

  typedef struct {
    bit vote;
    int neighbours;
    longint sxx;
    longint syy;
    longint sxy;
    longint sxt;
    longint syt;
    longint det;
    longint u;
    longint v;
    int direction;
    int speed;
  } fit_result_t;

  class ofe_model;

    // Configuration and control
    int unsigned ts_shift;
    int unsigned stale_age;
    int unsigned outlier_step;
    int unsigned min_neighbours;
    int unsigned speed_shift;
    logic [1:0] polarity;
    bit enable;
    bit cfg_rejected;

    // Counters
    int unsigned events;
    int unsigned dropped;
    int unsigned windows;
    int unsigned fits_voted;
    int unsigned filtered;

    // Converted event times by [gy][gx], 0 when nothing was written since the last clear
    int unsigned time_map [GRID_SIZE][GRID_SIZE];

    // Counters of the open window
    int unsigned counts [TILES][DIRECTIONS][SPEEDS];

    // Output words of closed windows, in drain order
    logic [127:0] expected [$];

    fit_result_t last_fit;

    function new();
      reset();
    endfunction

    function void clear_map();
      foreach (time_map[row, column])
        time_map[row][column] = 0;
    endfunction

    function void clear_counts();
      foreach (counts[tile, direction, speed])
        counts[tile][direction][speed] = 0;
    endfunction

    // Core reset: everything returns to its reset value and an unsent drain is lost
    function void reset();
      ts_shift = RESET_TS_SHIFT;
      stale_age = RESET_STALE_AGE;
      outlier_step = RESET_OUTLIER_STEP;
      min_neighbours = RESET_MIN_NEIGHBOURS;
      speed_shift = RESET_SPEED_SHIFT;
      polarity = POLARITY_RESET;
      enable = 0;
      cfg_rejected = 0;
      events = 0;
      dropped = 0;
      windows = 0;
      fits_voted = 0;
      filtered = 0;
      clear_map();
      clear_counts();
      expected.delete();
    endfunction

    function int unsigned convert_time(logic [31:0] timestamp);
      logic [31:0] converted;
      converted = timestamp >> ts_shift;
      if (converted[15:0] == 16'd0)
        converted[0] = 1'b1;
      return converted;
    endfunction

    // Plane fit over the 5x5 window before the centre is written
    function fit_result_t fit(int gx, int gy, int unsigned event_time);
      fit_result_t result;
      longint magnitude_u;
      longint magnitude_v;
      longint larger;
      longint smaller;
      longint norm;
      int sector;

      result = '{default: 0};
      for (int dy = -2; dy <= 2; dy++) begin
        for (int dx = -2; dx <= 2; dx++) begin
          int column;
          int row;
          int unsigned stored;
          int unsigned age;
          int reach;

          column = gx + dx;
          row = gy + dy;
          if (dx == 0 && dy == 0)
            continue;
          if (column < 0 || column >= GRID_SIZE || row < 0 || row >= GRID_SIZE)
            continue;
          stored = time_map[row][column];
          if (stored == 0)
            continue;
          age = event_time - stored;
          reach = (dx < 0 ? -dx : dx) > (dy < 0 ? -dy : dy) ? (dx < 0 ? -dx : dx) : (dy < 0 ? -dy : dy);
          if (age > stale_age)
            continue;
          if (longint'(age) > longint'(outlier_step) * reach)
            continue;
          result.neighbours++;
          result.sxx += dx * dx;
          result.syy += dy * dy;
          result.sxy += dx * dy;
          result.sxt += longint'(dx) * longint'(age);
          result.syt += longint'(dy) * longint'(age);
        end
      end

      result.det = result.sxx * result.syy - result.sxy * result.sxy;
      result.u = result.sxy * result.syt - result.syy * result.sxt;
      result.v = result.sxy * result.sxt - result.sxx * result.syt;
      if (result.neighbours < int'(min_neighbours) || result.det == 0 || (result.u == 0 && result.v == 0))
        return result;
      result.vote = 1;

      // Direction sector from the tangent thresholds
      magnitude_u = result.u < 0 ? -result.u : result.u;
      magnitude_v = result.v < 0 ? -result.v : result.v;
      sector = 0;
      if (4096 * magnitude_v > TAN_1 * magnitude_u)
        sector++;
      if (4096 * magnitude_v > TAN_3 * magnitude_u)
        sector++;
      if (4096 * magnitude_v > TAN_5 * magnitude_u)
        sector++;
      if (4096 * magnitude_v > TAN_7 * magnitude_u)
        sector++;
      if (result.u >= 0 && result.v >= 0)
        result.direction = sector;
      else if (result.u < 0 && result.v >= 0)
        result.direction = 8 - sector;
      else if (result.u < 0)
        result.direction = 8 + sector;
      else
        result.direction = (16 - sector) % 16;

      // Speed octave
      larger = magnitude_u > magnitude_v ? magnitude_u : magnitude_v;
      smaller = magnitude_u > magnitude_v ? magnitude_v : magnitude_u;
      norm = larger + (smaller >>> 1);
      result.speed = 0;
      for (int k = 1; k <= 7; k++)
        if ((result.det << speed_shift) >= (norm << k))
          result.speed++;
      return result;
    endfunction

    function void add_vote(int tile, int direction, int speed, int weight);
      int unsigned total;
      total = counts[tile][direction][speed] + weight;
      counts[tile][direction][speed] = total > 65535 ? 65535 : total;
    endfunction

    function void take_event(int gx, int gy, int unsigned event_time);
      int tile;
      last_fit = fit(gx, gy, event_time);
      if (last_fit.vote) begin
        tile = (gy / 16) * 10 + gx / 16;
        add_vote(tile, last_fit.direction, last_fit.speed, 2);
        add_vote(tile, (last_fit.direction + 15) % 16, last_fit.speed, 1);
        add_vote(tile, (last_fit.direction + 1) % 16, last_fit.speed, 1);
        fits_voted++;
      end
      time_map[gy][gx] = event_time;
    endfunction

    function void close_window();
      logic [127:0] word;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int direction = 0; direction < DIRECTIONS; direction++) begin
          for (int speed = 0; speed < SPEEDS; speed++)
            word[16 * speed +: 16] = 16'(counts[tile][direction][speed]);
          expected.push_back(word);
        end
      end
      clear_counts();
    endfunction

    // One word accepted at the event port
    function void event_word(logic [63:0] word);
      logic [1:0] kind;
      int x;
      int y;
      kind = word[EV_KIND_LSB +: 2];
      x = int'(word[EV_X_LSB +: 9]);
      y = int'(word[EV_Y_LSB +: 9]);
      if (kind == EV_KIND_EVENT) begin
        if (x > 319 || y > 319) begin
          dropped++;
        end else if (!polarity[word[EV_POLARITY]]) begin
          dropped++;
          filtered++;
        end else begin
          events++;
          take_event(x >> 1, y >> 1, convert_time(word[EV_TIME_LSB +: 32]));
        end
      end else if (kind == EV_KIND_WINDOW_END) begin
        windows++;
        close_window();
      end else begin
        dropped++;
      end
    endfunction

    // Register write; idle is the state of STATUS.IDLE when the write lands
    function void register_write(logic [7:0] address, logic [31:0] data, bit idle);
      bit configuration;
      configuration = address >= REG_TS_SHIFT && address <= POLARITY_ADDRESS;
      if (configuration && (enable || !idle)) begin
        cfg_rejected = 1;
        return;
      end
      case (address)
        REG_CTRL: begin
          if (!enable && data[0])
            clear_map();
          enable = data[0];
        end
        REG_STATUS: begin
          if (data[2])
            cfg_rejected = 0;
        end
        REG_TS_SHIFT: ts_shift = data[3:0];
        REG_STALE_AGE: stale_age = data[14:0];
        REG_OUTLIER_STEP: outlier_step = data[14:0];
        REG_MIN_NEIGHBOURS: min_neighbours = data[4:0];
        REG_SPEED_SHIFT: speed_shift = data[3:0];
        POLARITY_ADDRESS: polarity = data[1:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] register_read(logic [7:0] address, bit idle, bit init_busy);
      case (address)
        REG_CTRL: return {31'd0, enable};
        REG_STATUS: return {29'd0, cfg_rejected, init_busy, idle};
        REG_TS_SHIFT: return ts_shift;
        REG_STALE_AGE: return stale_age;
        REG_OUTLIER_STEP: return outlier_step;
        REG_MIN_NEIGHBOURS: return min_neighbours;
        REG_SPEED_SHIFT: return speed_shift;
        POLARITY_ADDRESS: return {30'd0, polarity};
        REG_EVENTS: return events;
        REG_DROPPED: return dropped;
        REG_WINDOWS: return windows;
        REG_ID: return BLOCK_ID;
        default: return 32'd0;
      endcase
    endfunction

  endclass

endpackage
