// Cringle-SM 128-point bench package

package cringle_sm_128_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BAND = 27;
  localparam int INF = 65535;

  // Points kept of a row in each image
  localparam int ROW_POINTS = 128;

  // Ring bits 39:0
  typedef struct packed {
    logic [5:0]  penalty;
    logic [10:0] gradient_tolerance;
    logic [4:0]  orientation_tolerance;
    logic [8:0]  disparity_max;
    logic [8:0]  disparity_min;
  } match_config_t;

  // Reset values and reset frame of the release
  localparam string RELEASE = "1.1";
  localparam string RESET_FRAME = "reset_1_1";
  localparam match_config_t RESET_CONFIG = '{
    penalty: 6'd20,
    gradient_tolerance: 11'd2047,
    orientation_tolerance: 5'd3,
    disparity_max: 9'd96,
    disparity_min: 9'd0
  };

  // {tuser, tlast, tdata}
  typedef logic [49:0] match_beat_t;

  typedef struct {
    logic [31:0] data;
    bit          user;
    bit          last;
    longint      not_before;
  } stream_beat_t;

  function automatic match_config_t make_config(int disparity_min, int disparity_max,
      int orientation_tolerance, int gradient_tolerance, int penalty);
    match_config_t value;
    value.disparity_min = disparity_min[8:0];
    value.disparity_max = disparity_max[8:0];
    value.orientation_tolerance = orientation_tolerance[4:0];
    value.gradient_tolerance = gradient_tolerance[10:0];
    value.penalty = penalty[5:0];
    return value;
  endfunction

  function automatic string config_text(match_config_t value);
    return $sformatf("dmin %0d dmax %0d otol %0d gtol %0d P %0d",
                     value.disparity_min, value.disparity_max, value.orientation_tolerance,
                     value.gradient_tolerance, value.penalty);
  endfunction

  // Point fields
  function automatic int gradient_of(logic [31:0] point);
    return int'(point[31:21]);
  endfunction

  function automatic int polarity_of(logic [31:0] point);
    return int'(point[20]);
  endfunction

  function automatic int orientation_of(logic [31:0] point);
    return int'(point[19:14]);
  endfunction

  function automatic int column_of(logic [31:0] point);
    return int'(point[13:0]);
  endfunction

  function automatic logic [31:0] make_point(int gradient, int polarity, int orientation, int column);
    logic [31:0] point;
    point[31:21] = gradient[10:0];
    point[20] = polarity[0];
    point[19:14] = orientation[5:0];
    point[13:0] = column[13:0];
    return point;
  endfunction

  function automatic string beat_text(match_beat_t beat);
    return $sformatf("user %0d last %0d row %0d col %0d disp %0d cost %0d valid %0d",
                     beat[49], beat[48], beat[47:37], beat[36:23], beat[22:11], beat[10:1], beat[0]);
  endfunction

  // Model of the match port, as class methods, which Verilator compiles once
  // instead of inlining them at every call
  class match_model;

    // Pair filter and cost
    static function int orientation_difference(logic [31:0] left, logic [31:0] right);
      int angle = (orientation_of(left) - orientation_of(right)) & 63;
      return (angle < 64 - angle) ? angle : 64 - angle;
    endfunction

    static function int gradient_difference(logic [31:0] left, logic [31:0] right);
      int difference = gradient_of(left) - gradient_of(right);
      return (difference < 0) ? -difference : difference;
    endfunction

    static function bit pair_valid(logic [31:0] left, logic [31:0] right, match_config_t configuration);
      int delta = column_of(left) - column_of(right);
      if (delta < 8 * int'(configuration.disparity_min)) return 0;
      if (delta > 8 * int'(configuration.disparity_max)) return 0;
      if (polarity_of(left) != polarity_of(right)) return 0;
      if (orientation_difference(left, right) > int'(configuration.orientation_tolerance)) return 0;
      if (gradient_difference(left, right) > int'(configuration.gradient_tolerance)) return 0;
      return 1;
    endfunction

    static function int pair_cost(logic [31:0] left, logic [31:0] right);
      int cost = gradient_difference(left, right) / 2 + 32 * orientation_difference(left, right);
      return (cost > 1023) ? 1023 : cost;
    endfunction

    static function int saturate(int value);
      return (value > INF) ? INF : value;
    endfunction

    // Band advances of a row, as the sweep decides them
    static function int advances(logic [31:0] left[$], logic [31:0] right[$], match_config_t configuration);
      int start = 0;
      int count = 0;
      for (int i = 1; i < left.size(); i++)
        if (start < right.size() && column_of(left[i]) - column_of(right[start]) > 8 * int'(configuration.disparity_max)) begin
          start++;
          count++;
        end
      return count;
    endfunction

    // Banded dynamic program and backtrace of one row pair
    static function void predict_row(input logic [31:0] left[$], input logic [31:0] right[$],
        input match_config_t configuration, input int row, input bit frame_start,
        output match_beat_t beats[$]);
      int left_count = left.size();
      int right_count = right.size();
      int penalty = int'(configuration.penalty);
      int window_max = 8 * int'(configuration.disparity_max);
      int band_start[ROW_POINTS];
      bit advance[ROW_POINTS];
      logic [1:0] code[ROW_POINTS][BAND];
      int previous[BAND + 2];
      int current[BAND + 2];
      logic [47:0] data;

      beats = {};

      // boundary step, index k+1 holds slot k
      previous[0] = 0;
      for (int k = 0; k < BAND; k++)
        previous[k + 1] = saturate(previous[k] + penalty);
      previous[BAND + 1] = INF;
      current[BAND + 1] = INF;

      // sweep
      for (int i = 0; i < left_count; i++) begin
        int start = (i == 0) ? 0 : band_start[i - 1];
        bit step = 0;
        if (i > 0 && start < right_count)
          step = (column_of(left[i]) - column_of(right[start])) > window_max;
        start += int'(step);
        band_start[i] = start;
        advance[i] = step;

        current[0] = saturate((step ? previous[1] : previous[0]) + penalty);
        for (int k = 0; k < BAND; k++) begin
          int j = start + k;
          int match_value = INF;
          int occlusion_value = saturate((step ? previous[k + 2] : previous[k + 1]) + penalty);
          int skip_value = saturate(current[k] + penalty);
          if (j < right_count && pair_valid(left[i], right[j], configuration))
            match_value = saturate((step ? previous[k + 1] : previous[k]) + pair_cost(left[i], right[j]) / 16);
          if (match_value <= occlusion_value && match_value <= skip_value) begin
            current[k + 1] = match_value;
            code[i][k] = 2'd0;
          end else if (occlusion_value <= skip_value) begin
            current[k + 1] = occlusion_value;
            code[i][k] = 2'd1;
          end else begin
            current[k + 1] = skip_value;
            code[i][k] = 2'd2;
          end
        end
        for (int k = 0; k <= BAND; k++)
          previous[k] = current[k];
      end

      // backtrace
      if (left_count > 0) begin
        int i = left_count - 1;
        int slot = right_count - 1 - band_start[left_count - 1];
        if (slot > BAND - 1) slot = BAND - 1;
        if (slot < 0) slot = -1;
        while (i >= 0) begin
          int found = slot;
          int next_slot;
          while (found >= 0 && code[i][found] == 2'd2)
            found--;
          if (found < 0) begin
            next_slot = advance[i] ? 0 : -1;
          end else if (code[i][found] == 2'd0) begin
            int j = band_start[i] + found;
            int disparity = column_of(left[i]) - column_of(right[j]);
            int cost = pair_cost(left[i], right[j]);
            data = {row[10:0], left[i][13:0], disparity[11:0], cost[9:0], 1'b1};
            beats.push_back({2'b00, data});
            next_slot = found - 1 + int'(advance[i]);
          end else begin
            next_slot = found + int'(advance[i]);
          end
          i--;
          slot = next_slot;
        end
      end

      // framing
      if (beats.size() == 0)
        beats.push_back({2'b00, row[10:0], 37'd0});
      beats[0][49] = frame_start;
      beats[beats.size() - 1][48] = 1'b1;
    endfunction

  endclass

  // Repeatable pseudo-random numbers (xorshift64*)
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low) return low;
      span = unsigned'(high - low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Stimulus rows
  class row_maker;

    // Sort points by column
    static function void sort_by_column(ref logic [31:0] points[$]);
      for (int i = 1; i < points.size(); i++) begin
        logic [31:0] point = points[i];
        int j = i - 1;
        while (j >= 0 && column_of(points[j]) > column_of(point)) begin
          points[j + 1] = points[j];
          j--;
        end
        points[j + 1] = point;
      end
    endfunction

    // Random gradient, polarity and orientation, drawn in a fixed order
    static function logic [31:0] random_point(random_source random, int gradient_low, int gradient_high,
        int column);
      int gradient = random.range(gradient_low, gradient_high);
      int polarity = random.range(0, 1);
      int orientation = random.range(0, 63);
      return make_point(gradient, polarity, orientation, column);
    endfunction

    static function int clamp_column(int column);
      if (column < 0) return 0;
      if (column > 16383) return 16383;
      return column;
    endfunction

    // A row pair seen by both cameras: right points are left points shifted by a
    // slowly varying disparity, with noise, lost points and clutter
    static function void make_scene(random_source random, int left_count, int right_count,
        int disparity_low, int disparity_high, int clutter_percent,
        ref logic [31:0] left[$], ref logic [31:0] right[$]);
      int spacing = (left_count > 0) ? 16000 / (left_count + 1) : 64;
      int column;
      int disparity = random.range(disparity_low, disparity_high);
      left = {};
      right = {};
      if (spacing < 2) spacing = 2;
      if (spacing > 400) spacing = 400;
      column = random.range(0, spacing) + 8 * disparity_high;
      if (column > 12000) column = random.range(0, 2000);

      // left points
      for (int i = 0; i < left_count; i++) begin
        left.push_back(random_point(random, 1, 2047, clamp_column(column)));
        column += random.range(1, 2 * spacing - 1);
        if (random.chance(15))
          disparity = random.range(disparity_low, disparity_high);
      end

      // matching right points and clutter
      disparity = random.range(disparity_low, disparity_high);
      foreach (left[i]) begin
        logic [31:0] source = left[i];
        int gradient;
        int polarity;
        int orientation;
        int shifted;
        if (random.chance(15))
          disparity = random.range(disparity_low, disparity_high);
        if (random.chance(clutter_percent)) begin
          shifted = column_of(source) - random.range(-200, 900);
          right.push_back(random_point(random, 1, 2047, clamp_column(shifted)));
        end else begin
          gradient = gradient_of(source) + random.range(-60, 60);
          if (gradient < 1) gradient = 1;
          if (gradient > 2047) gradient = 2047;
          polarity = random.chance(5) ? 1 - polarity_of(source) : polarity_of(source);
          orientation = orientation_of(source) + random.range(-3, 3);
          shifted = column_of(source) - 8 * disparity + random.range(-4, 4);
          right.push_back(make_point(gradient, polarity, orientation, clamp_column(shifted)));
        end
      end

      // right count
      while (right.size() > right_count)
        right.delete(random.range(0, right.size() - 1));
      while (right.size() < right_count)
        right.push_back(random_point(random, 1, 2047, random.range(0, 16383)));
      sort_by_column(right);
    endfunction

    // Beats of one row, with null beats mixed in when asked
    static function void make_beats(random_source random, logic [31:0] points[$], bit frame_start,
        int null_percent, ref stream_beat_t beats[$]);
      stream_beat_t beat;
      beats = {};
      beat.not_before = 0;
      beat.last = 0;
      foreach (points[i]) begin
        while (null_percent > 0 && random.chance(null_percent)) begin
          beat.data = {11'd0, 21'(random.next())};
          beats.push_back(beat);
        end
        beat.data = points[i];
        beats.push_back(beat);
      end
      if (beats.size() == 0 || (null_percent > 0 && random.chance(null_percent))) begin
        beat.data = {11'd0, 21'(random.next())};
        beats.push_back(beat);
      end
      beats[0].user = frame_start;
      for (int i = 1; i < beats.size(); i++)
        beats[i].user = (null_percent > 0) ? random.chance(10) : 1'b0;
      beats[beats.size() - 1].last = 1'b1;
    endfunction

  endclass

  // One row of one stream as accepted
  class stream_row;
    logic [31:0] points[$];
    bit frame_start;
    bit overflow;
    int beats;
    longint last_cycle;
    longint beat_cycles[$];
  endclass

  // Cut an accepted stream into rows
  class row_assembler;
    stream_row current;
    stream_row done[$];
    int rows_done;

    function void clear();
      current = null;
      done = {};
      rows_done = 0;
    endfunction

    function bit accept(logic [31:0] data, bit user, bit last, longint cycle);
      bit completed = 0;
      if (current == null) begin
        current = new();
        current.frame_start = user;
      end
      current.beats++;
      current.beat_cycles.push_back(cycle);
      if (data[31:21] != 0) begin
        if (current.points.size() < ROW_POINTS)
          current.points.push_back(data);
        else
          current.overflow = 1;
      end
      if (last) begin
        current.last_cycle = cycle;
        rows_done++;
        done.push_back(current);
        current = null;
        completed = 1;
      end
      return completed;
    endfunction
  endclass

  // Possible configurations of a frame, as indices into the history of pending values
  class frame_state;
    int low;
    int high;
    bit open;
    bit resolved;
    int candidates[$];
  endclass

  // A row pair waiting for its matches
  class row_pair;
    int serial;
    stream_row left;
    stream_row right;
    int row;
    bit frame_start;
    bit first_of_frame;
    frame_state frame;
    longint complete_cycle;
    longint reference_cycle;
    bit started;
  endclass

endpackage
