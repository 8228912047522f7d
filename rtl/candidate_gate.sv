// Candidate gate

module candidate_gate #(
  parameter BAND = 31,
  // Six entries cover the four-cycle read and the credit turn-around, so one
  // point per cycle is sustained. Fewer entries only add empty cycles.
  parameter QUEUE_DEPTH = 6
) (
  input clk,
  input rst_n,
  input scan_en,
  input [39:0] configuration,
  output [2:0] sweep_sequence,
  output sweeping,
  output [8:0] injected,
  input row_ready,
  input [8:0] left_count,
  input [8:0] right_count,
  input left_frame_start,
  input right_frame_start,
  input right_row_complete,
  output row_take,
  output frame_misaligned,
  output left_read,
  output [2:0] left_sequence,
  output [7:0] left_index,
  input [31:0] left_data,
  output right_read,
  output [2:0] right_sequence,
  output [7:0] right_index,
  input [31:0] right_data,
  output shadow_read,
  output [2:0] shadow_sequence,
  output [7:0] shadow_index,
  input [31:0] shadow_data,
  output step_valid,
  output step_first,
  output step_last,
  output step_advance,
  output [5:0] step_penalty,
  output [7:0] step_index,
  output step_half,
  output [10:0] step_left_gradient,
  output [5:0] step_left_orientation,
  output [BAND-1:0] step_pair_valid,
  output [BAND*11-1:0] step_right_gradient,
  output [BAND*6-1:0] step_right_orientation,
  output row_push,
  output [8:0] row_left_count,
  output [8:0] row_right_count,
  output [8:0] row_band_start,
  output [2:0] row_sequence,
  output row_frame_start
);

  localparam READ_LATENCY = 4;
  localparam [39:0] CONFIGURATION_RESET = {6'd24, 11'd2047, 5'd4, 9'd64, 9'd0};

  logic take;
  logic configuration_clock;
  logic [39:0] active_configuration;
  logic [8:0] disparity_min;
  logic [8:0] disparity_max;
  logic [4:0] orientation_tolerance;
  logic [10:0] gradient_tolerance;
  logic [5:0] occlusion_penalty;

  logic [2:0] sweep_sequence_q;
  logic [8:0] swept_left_count;
  logic [8:0] swept_right_count;
  logic [8:0] swept_last_index;
  logic swept_frame_start;
  logic sweeping_q;
  logic [8:0] injected_q;
  logic [8:0] band_start;
  logic [8:0] left_issued;
  logic [8:0] right_issued;
  logic [8:0] right_remaining;
  logic right_pending;
  logic last_point;

  logic [5:0] shadow_target;
  logic shadow_target_valid;
  logic [5:0] shadow_issued;
  logic [5:0] shadow_returned;
  logic [5:0] shadow_returned_next;
  logic [READ_LATENCY-1:0] shadow_arriving;
  logic shadow_loaded;
  logic [31:0] shadow_point [BAND];

  logic left_credit;
  logic left_empty;
  logic left_pop;
  logic [31:0] left_head;
  logic right_credit;
  logic right_empty;
  logic right_pop;
  logic [31:0] right_head;

  logic p_valid;
  logic signed [14:0] p_column_least;
  logic signed [14:0] p_column_most;
  logic signed [11:0] p_gradient_least;
  logic [11:0] p_gradient_most;
  logic [5:0] p_orientation_base;
  logic p_polarity;
  logic [10:0] p_gradient;
  logic [5:0] p_orientation;

  logic advance;
  logic right_waiting;
  logic proceed;
  logic shift;

  logic [31:0] window_point [BAND];
  logic [31:0] window_above [BAND];
  logic [31:0] window_shifted [BAND];
  logic [31:0] window_next [BAND];
  logic [BAND-1:0] window_occupied;
  logic [BAND-1:0] occupied_shifted;
  logic [BAND-1:0] window_occupied_next;
  logic [BAND-1:0] take_occupied;
  logic [BAND-1:0] filter_valid;

  logic step_valid_q;
  logic step_first_q;
  logic step_last_q;
  logic step_advance_q;
  logic [5:0] step_penalty_q;
  logic [7:0] step_index_q;
  logic step_half_q;
  logic [10:0] step_left_gradient_q;
  logic [5:0] step_left_orientation_q;
  logic [BAND-1:0] step_pair_valid_q;

  logic row_push_q;
  logic [8:0] row_left_count_q;
  logic [8:0] row_right_count_q;
  logic [8:0] row_band_start_q;
  logic [2:0] row_sequence_q;
  logic row_frame_start_q;

  // Load the active configuration at a frame's first row
  // The gate is also open during reset. A simulator that starts with the reset
  // already low sees no reset edge, so the register must be clocked to load its
  // reset value.
  clock_gate u_configuration_gate (
    .clk(clk),
    .enable((take && left_frame_start) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(configuration_clock)
  );

  always_ff @(posedge configuration_clock or negedge rst_n) begin
    if (!rst_n)
      active_configuration <= CONFIGURATION_RESET;
    else
      active_configuration <= configuration;
  end

  assign disparity_min = active_configuration[8:0];
  assign disparity_max = active_configuration[17:9];
  assign orientation_tolerance = active_configuration[22:18];
  assign gradient_tolerance = active_configuration[33:23];
  assign occlusion_penalty = active_configuration[39:34];

  // Take a row once its shadow window is complete
  // A row is taken only after the previous row's last left point has passed
  // the window, so the window, the row registers and the active configuration
  // never change under a row in flight.
  assign take = row_ready && shadow_loaded && !sweeping_q;

  assign row_take = take;
  assign frame_misaligned = take && (left_frame_start != right_frame_start);

  // Row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_sequence_q <= '0;
      swept_left_count <= '0;
      swept_right_count <= '0;
      swept_last_index <= '0;
      swept_frame_start <= 1'b0;
    end else if (take) begin
      sweep_sequence_q <= sweep_sequence_q + 3'd1;
      swept_left_count <= left_count;
      swept_right_count <= right_count;
      swept_last_index <= left_count - 9'd1;
      swept_frame_start <= left_frame_start;
    end
  end

  assign last_point = injected_q == swept_last_index;

  // Sweep progress and band start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping_q <= 1'b0;
      injected_q <= '0;
      band_start <= '0;
    end else if (take) begin
      sweeping_q <= left_count != 9'd0;
      injected_q <= '0;
      band_start <= '0;
    end else if (proceed) begin
      injected_q <= injected_q + 9'd1;
      if (last_point)
        sweeping_q <= 1'b0;
      if (shift)
        band_start <= band_start + 9'd1;
    end
  end

  assign sweep_sequence = sweep_sequence_q;
  assign sweeping = sweeping_q;
  assign injected = injected_q;

  // Issue left and right prefetch reads on credit
  assign left_read = sweeping_q && (left_issued != swept_left_count) && left_credit;
  assign right_read = sweeping_q && (right_issued < swept_right_count) && right_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_issued <= '0;
      right_issued <= '0;
      right_remaining <= '0;
      right_pending <= 1'b0;
    end else if (take) begin
      left_issued <= '0;
      right_issued <= 9'(BAND);
      right_remaining <= (right_count > 9'(BAND)) ? right_count - 9'(BAND) : 9'd0;
      right_pending <= right_count > 9'(BAND);
    end else begin
      if (left_read)
        left_issued <= left_issued + 9'd1;
      if (right_read)
        right_issued <= right_issued + 9'd1;
      if (right_pop) begin
        right_remaining <= right_remaining - 9'd1;
        right_pending <= right_remaining != 9'd1;
      end
    end
  end

  assign left_sequence = sweep_sequence_q - 3'd1;
  assign left_index = left_issued[7:0];
  assign right_sequence = sweep_sequence_q - 3'd1;
  assign right_index = right_issued[7:0];

  point_queue #(
    .WIDTH(32),
    .DEPTH(QUEUE_DEPTH),
    .LATENCY(READ_LATENCY)
  ) u_left_queue (
    .clk(clk),
    .rst_n(rst_n),
    .flush(take),
    .issue(left_read),
    .credit(left_credit),
    .read_data(left_data),
    .pop(left_pop),
    .empty(left_empty),
    .head(left_head)
  );

  point_queue #(
    .WIDTH(32),
    .DEPTH(QUEUE_DEPTH),
    .LATENCY(READ_LATENCY)
  ) u_right_queue (
    .clk(clk),
    .rst_n(rst_n),
    .flush(take),
    .issue(right_read),
    .credit(right_credit),
    .read_data(right_data),
    .pop(right_pop),
    .empty(right_empty),
    .head(right_head)
  );

  // Load the next row's shadow window
  // The read count is registered a cycle after the row completes, to keep
  // the count out of the path to the right stream's TREADY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_target <= '0;
      shadow_target_valid <= 1'b0;
    end else begin
      shadow_target <= (right_count > 9'(BAND)) ? 6'(BAND) : right_count[5:0];
      shadow_target_valid <= right_row_complete && !take;
    end
  end

  assign shadow_read = shadow_target_valid && (shadow_issued != shadow_target);
  assign shadow_sequence = sweep_sequence_q;
  assign shadow_index = {2'b00, shadow_issued};

  assign shadow_returned_next = shadow_returned + 6'(shadow_arriving[READ_LATENCY-1]);

  // Flag the full shadow a cycle ahead to keep the take shallow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_issued <= '0;
      shadow_returned <= '0;
      shadow_arriving <= '0;
      shadow_loaded <= 1'b0;
    end else begin
      shadow_arriving <= {shadow_arriving[READ_LATENCY-2:0], shadow_read};
      if (take) begin
        shadow_issued <= '0;
        shadow_returned <= '0;
        shadow_loaded <= 1'b0;
      end else begin
        if (shadow_read)
          shadow_issued <= shadow_issued + 6'd1;
        shadow_returned <= shadow_returned_next;
        shadow_loaded <= shadow_target_valid && (shadow_returned_next == shadow_target);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BAND; k++) begin
      if (shadow_arriving[READ_LATENCY-1] && (shadow_returned == 6'(k)))
        shadow_point[k] <= shadow_data;
    end
  end

  // Precompute the left point's bounds
  assign left_pop = (!p_valid || proceed) && !left_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else if (left_pop)
      p_valid <= 1'b1;
    else if (proceed)
      p_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (left_pop) begin
      p_column_least <= $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_max, 3'b000});
      p_column_most <= $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_min, 3'b000});
      p_gradient_least <= $signed({1'b0, left_head[31:21]}) - $signed({1'b0, gradient_tolerance});
      p_gradient_most <= {1'b0, left_head[31:21]} + {1'b0, gradient_tolerance};
      p_orientation_base <= left_head[19:14] - {1'b0, orientation_tolerance};
      p_polarity <= left_head[20];
      p_gradient <= left_head[31:21];
      p_orientation <= left_head[19:14];
    end
  end

  // Decide the advance from the lowest window entry
  assign advance = p_valid && (injected_q != 9'd0) && window_occupied[0] && (p_column_least > $signed({1'b0, window_point[0][13:0]}));

  // Hold the left point while its right point is in flight
  assign right_waiting = right_empty && right_pending;
  assign proceed = p_valid && !(advance && right_waiting);
  assign shift = advance && !right_waiting;
  assign right_pop = shift && !right_empty;

  // Shift the window or copy the shadow into it
  for (genvar k = 0; k < BAND; k++) begin : gen_window
    if (k == BAND - 1) begin : gen_top
      assign window_above[k] = right_head;
    end else begin : gen_inner
      assign window_above[k] = window_point[k + 1];
    end
    assign take_occupied[k] = 9'(k) < right_count;
    assign window_shifted[k] = shift ? window_above[k] : window_point[k];
    assign window_next[k] = take ? shadow_point[k] : window_shifted[k];
  end

  assign occupied_shifted = shift ? {!right_empty, window_occupied[BAND-1:1]} : window_occupied;
  assign window_occupied_next = take ? take_occupied : occupied_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_occupied <= '0;
    else
      window_occupied <= window_occupied_next;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BAND; k++)
      window_point[k] <= window_next[k];
  end

  // Compare the left point with every entry of the shifted window
  for (genvar k = 0; k < BAND; k++) begin : gen_filter
    pair_filter u_pair_filter (
      .right_point(window_shifted[k]),
      .right_occupied(occupied_shifted[k]),
      .left_polarity(p_polarity),
      .column_least(p_column_least),
      .column_most(p_column_most),
      .gradient_least(p_gradient_least),
      .gradient_most(p_gradient_most),
      .orientation_base(p_orientation_base),
      .orientation_span({orientation_tolerance, 1'b0}),
      .pair_valid(filter_valid[k])
    );
  end

  // Register the boundary step at the take, then one step per left point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      step_first_q <= 1'b0;
      step_last_q <= 1'b0;
      step_advance_q <= 1'b0;
    end else begin
      step_valid_q <= take || proceed;
      step_first_q <= take;
      step_last_q <= take ? (left_count == 9'd0) : (proceed && last_point);
      step_advance_q <= shift;
    end
  end

  // Give the boundary step its new row's penalty and half
  always_ff @(posedge clk) begin
    step_penalty_q <= (take && left_frame_start) ? configuration[39:34] : occlusion_penalty;
    step_index_q <= take ? 8'd0 : injected_q[7:0];
    step_half_q <= take ? sweep_sequence_q[0] : !sweep_sequence_q[0];
    step_left_gradient_q <= p_gradient;
    step_left_orientation_q <= p_orientation;
    step_pair_valid_q <= filter_valid & {BAND{proceed}};
  end

  assign step_valid = step_valid_q;
  assign step_first = step_first_q;
  assign step_last = step_last_q;
  assign step_advance = step_advance_q;
  assign step_penalty = step_penalty_q;
  assign step_index = step_index_q;
  assign step_half = step_half_q;
  assign step_left_gradient = step_left_gradient_q;
  assign step_left_orientation = step_left_orientation_q;
  assign step_pair_valid = step_pair_valid_q;

  for (genvar k = 0; k < BAND; k++) begin : gen_step_right
    assign step_right_gradient[11*k +: 11] = window_point[k][31:21];
    assign step_right_orientation[6*k +: 6] = window_point[k][19:14];
  end

  // Push the row descriptor with the last step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_push_q <= 1'b0;
    else
      row_push_q <= (take && (left_count == 9'd0)) || (proceed && last_point);
  end

  always_ff @(posedge clk) begin
    if (take && (left_count == 9'd0)) begin
      row_left_count_q <= left_count;
      row_right_count_q <= right_count;
      row_band_start_q <= '0;
      row_sequence_q <= sweep_sequence_q;
      row_frame_start_q <= left_frame_start;
    end else if (proceed && last_point) begin
      row_left_count_q <= swept_left_count;
      row_right_count_q <= swept_right_count;
      row_band_start_q <= band_start + 9'(shift);
      row_sequence_q <= sweep_sequence_q - 3'd1;
      row_frame_start_q <= swept_frame_start;
    end
  end

  assign row_push = row_push_q;
  assign row_left_count = row_left_count_q;
  assign row_right_count = row_right_count_q;
  assign row_band_start = row_band_start_q;
  assign row_sequence = row_sequence_q;
  assign row_frame_start = row_frame_start_q;

  // Check the row hand-over
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && p_valid));
      assert (!(take && shift));
      assert (!(take && shadow_read));
    end
  end

endmodule
