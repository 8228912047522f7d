diff -ru a/rtl/candidate_gate.sv b/rtl/candidate_gate.sv
--- a/rtl/candidate_gate.sv
+++ b/rtl/candidate_gate.sv
@@ -9,6 +9,7 @@
   input clk,
   input rst_n,
   input scan_en,
+  input test_mode,
   input [39:0] configuration,
   output [2:0] sweep_sequence,
   output sweeping,
@@ -141,6 +142,43 @@
   logic [2:0] row_sequence_q;
   logic row_frame_start_q;
 
+  logic sweep_enable;
+  logic sweep_clock;
+  logic [2:0] sweep_sequence_next;
+  logic [8:0] swept_left_count_next;
+  logic [8:0] swept_right_count_next;
+  logic [8:0] swept_last_index_next;
+  logic swept_frame_start_next;
+  logic sweeping_next;
+  logic [8:0] injected_next;
+  logic [8:0] band_start_next;
+  logic [8:0] left_issued_next;
+  logic [8:0] right_issued_next;
+  logic [8:0] right_remaining_next;
+  logic right_pending_next;
+  logic p_valid_next;
+  logic signed [14:0] p_column_least_next;
+  logic signed [14:0] p_column_most_next;
+  logic signed [11:0] p_gradient_least_next;
+  logic [11:0] p_gradient_most_next;
+  logic [5:0] p_orientation_base_next;
+  logic p_polarity_next;
+  logic [10:0] p_gradient_next;
+  logic [5:0] p_orientation_next;
+  logic [8:0] row_left_count_next;
+  logic [8:0] row_right_count_next;
+  logic [8:0] row_band_start_next;
+  logic [2:0] row_sequence_next;
+  logic row_frame_start_next;
+
+  logic shadow_enable;
+  logic shadow_clock;
+  logic [BAND-1:0] shadow_point_load;
+  logic [31:0] shadow_point_next [BAND];
+
+  logic window_enable;
+  logic window_clock;
+
   // Load the active configuration at a frame's first row
   // The gate is also open during reset. A simulator that starts with the reset
   // already low sees no reset edge, so the register must be clocked to load its
@@ -174,41 +212,105 @@
   assign row_take = take;
   assign frame_misaligned = take && (left_frame_start != right_frame_start);
 
+  // Clock the sweep registers only when a row is taken or swept
+  // The row state, sweep progress, prefetch counts, left point and row descriptor
+  // load only under these conditions. The gate is open during reset for the same
+  // reason as the configuration gate.
+  assign sweep_enable = take || proceed || left_read || right_read || right_pop || left_pop || !rst_n;
+
+  clock_gate u_sweep_gate (
+    .clk(clk),
+    .enable(sweep_enable),
+    .test_enable(scan_en),
+    .gated_clk(sweep_clock)
+  );
+
+`ifndef SYNTHESIS
+  // Check the sweep gate against its registers' next state and load conditions
+  sweep_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !sweep_enable |->
+      {sweep_sequence_next, swept_left_count_next, swept_right_count_next, swept_last_index_next,
+       swept_frame_start_next, sweeping_next, injected_next, band_start_next, left_issued_next,
+       right_issued_next, right_remaining_next, right_pending_next, p_valid_next, p_column_least_next,
+       p_column_most_next, p_gradient_least_next, p_gradient_most_next, p_orientation_base_next,
+       p_polarity_next, p_gradient_next, p_orientation_next, row_left_count_next, row_right_count_next,
+       row_band_start_next, row_sequence_next, row_frame_start_next}
+      === {sweep_sequence_q, swept_left_count, swept_right_count, swept_last_index,
+       swept_frame_start, sweeping_q, injected_q, band_start, left_issued,
+       right_issued, right_remaining, right_pending, p_valid, p_column_least,
+       p_column_most, p_gradient_least, p_gradient_most, p_orientation_base,
+       p_polarity, p_gradient, p_orientation, row_left_count_q, row_right_count_q,
+       row_band_start_q, row_sequence_q, row_frame_start_q}
+  ) else $error("u_sweep_gate: closed in a cycle in which a sweep register loads");
+
+  sweep_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    sweep_enable && rst_n |-> take || proceed || left_read || right_read || right_pop || left_pop
+  ) else $error("u_sweep_gate: open in a cycle in which no sweep register loads");
+`endif
+
   // Row state
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    sweep_sequence_next = sweep_sequence_q;
+    swept_left_count_next = swept_left_count;
+    swept_right_count_next = swept_right_count;
+    swept_last_index_next = swept_last_index;
+    swept_frame_start_next = swept_frame_start;
+    if (take) begin
+      sweep_sequence_next = sweep_sequence_q + 3'd1;
+      swept_left_count_next = left_count;
+      swept_right_count_next = right_count;
+      swept_last_index_next = left_count - 9'd1;
+      swept_frame_start_next = left_frame_start;
+    end
+  end
+
+  always_ff @(posedge sweep_clock or negedge rst_n) begin
     if (!rst_n) begin
       sweep_sequence_q <= '0;
       swept_left_count <= '0;
       swept_right_count <= '0;
       swept_last_index <= '0;
       swept_frame_start <= 1'b0;
-    end else if (take) begin
-      sweep_sequence_q <= sweep_sequence_q + 3'd1;
-      swept_left_count <= left_count;
-      swept_right_count <= right_count;
-      swept_last_index <= left_count - 9'd1;
-      swept_frame_start <= left_frame_start;
+    end else begin
+      sweep_sequence_q <= sweep_sequence_next;
+      swept_left_count <= swept_left_count_next;
+      swept_right_count <= swept_right_count_next;
+      swept_last_index <= swept_last_index_next;
+      swept_frame_start <= swept_frame_start_next;
     end
   end
 
   assign last_point = injected_q == swept_last_index;
 
   // Sweep progress and band start
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    sweeping_next = sweeping_q;
+    injected_next = injected_q;
+    band_start_next = band_start;
+    if (take) begin
+      sweeping_next = left_count != 9'd0;
+      injected_next = '0;
+      band_start_next = '0;
+    end else if (proceed) begin
+      injected_next = injected_q + 9'd1;
+      if (last_point)
+        sweeping_next = 1'b0;
+      if (shift)
+        band_start_next = band_start + 9'd1;
+    end
+  end
+
+  always_ff @(posedge sweep_clock or negedge rst_n) begin
     if (!rst_n) begin
       sweeping_q <= 1'b0;
       injected_q <= '0;
       band_start <= '0;
-    end else if (take) begin
-      sweeping_q <= left_count != 9'd0;
-      injected_q <= '0;
-      band_start <= '0;
-    end else if (proceed) begin
-      injected_q <= injected_q + 9'd1;
-      if (last_point)
-        sweeping_q <= 1'b0;
-      if (shift)
-        band_start <= band_start + 9'd1;
+    end else begin
+      sweeping_q <= sweeping_next;
+      injected_q <= injected_next;
+      band_start <= band_start_next;
     end
   end
 
@@ -220,26 +322,39 @@
   assign left_read = sweeping_q && (left_issued != swept_left_count) && left_credit;
   assign right_read = sweeping_q && (right_issued < swept_right_count) && right_credit;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    left_issued_next = left_issued;
+    right_issued_next = right_issued;
+    right_remaining_next = right_remaining;
+    right_pending_next = right_pending;
+    if (take) begin
+      left_issued_next = '0;
+      right_issued_next = 9'(BAND);
+      right_remaining_next = (right_count > 9'(BAND)) ? right_count - 9'(BAND) : 9'd0;
+      right_pending_next = right_count > 9'(BAND);
+    end else begin
+      if (left_read)
+        left_issued_next = left_issued + 9'd1;
+      if (right_read)
+        right_issued_next = right_issued + 9'd1;
+      if (right_pop) begin
+        right_remaining_next = right_remaining - 9'd1;
+        right_pending_next = right_remaining != 9'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge sweep_clock or negedge rst_n) begin
     if (!rst_n) begin
       left_issued <= '0;
       right_issued <= '0;
       right_remaining <= '0;
       right_pending <= 1'b0;
-    end else if (take) begin
-      left_issued <= '0;
-      right_issued <= 9'(BAND);
-      right_remaining <= (right_count > 9'(BAND)) ? right_count - 9'(BAND) : 9'd0;
-      right_pending <= right_count > 9'(BAND);
     end else begin
-      if (left_read)
-        left_issued <= left_issued + 9'd1;
-      if (right_read)
-        right_issued <= right_issued + 9'd1;
-      if (right_pop) begin
-        right_remaining <= right_remaining - 9'd1;
-        right_pending <= right_remaining != 9'd1;
-      end
+      left_issued <= left_issued_next;
+      right_issued <= right_issued_next;
+      right_remaining <= right_remaining_next;
+      right_pending <= right_pending_next;
     end
   end
 
@@ -255,6 +370,8 @@
   ) u_left_queue (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
     .flush(take),
     .issue(left_read),
     .credit(left_credit),
@@ -271,6 +388,8 @@
   ) u_right_queue (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
     .flush(take),
     .issue(right_read),
     .credit(right_credit),
@@ -321,38 +440,95 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int k = 0; k < BAND; k++) begin
-      if (shadow_arriving[READ_LATENCY-1] && (shadow_returned == 6'(k)))
-        shadow_point[k] <= shadow_data;
-    end
+  // Clock the shadow window only while shadow points arrive
+  assign shadow_enable = shadow_arriving[READ_LATENCY-1];
+
+  clock_gate u_shadow_gate (
+    .clk(clk),
+    .enable(shadow_enable),
+    .test_enable(scan_en),
+    .gated_clk(shadow_clock)
+  );
+
+  for (genvar k = 0; k < BAND; k++) begin : gen_shadow
+    assign shadow_point_load[k] = shadow_arriving[READ_LATENCY-1] && (shadow_returned == 6'(k));
+    assign shadow_point_next[k] = shadow_point_load[k] ? shadow_data : shadow_point[k];
   end
 
+  always_ff @(posedge shadow_clock) begin
+    for (int k = 0; k < BAND; k++)
+      shadow_point[k] <= shadow_point_next[k];
+  end
+
+`ifndef SYNTHESIS
+  // Check the shadow gate against its registers' next state and load conditions
+  logic [BAND-1:0] shadow_point_held;
+
+  for (genvar k = 0; k < BAND; k++) begin : gen_shadow_held
+    assign shadow_point_held[k] = shadow_point_next[k] === shadow_point[k];
+  end
+
+  shadow_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !shadow_enable |-> &shadow_point_held
+  ) else $error("u_shadow_gate: closed in a cycle in which a shadow point loads");
+
+  shadow_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    shadow_enable |-> |shadow_point_load
+  ) else $error("u_shadow_gate: open in a cycle in which no shadow point loads");
+`endif
+
   // Precompute the left point's bounds
   assign left_pop = (!p_valid || proceed) && !left_empty;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      p_valid <= 1'b0;
-    else if (left_pop)
-      p_valid <= 1'b1;
+  always_comb begin
+    p_valid_next = p_valid;
+    if (left_pop)
+      p_valid_next = 1'b1;
     else if (proceed)
+      p_valid_next = 1'b0;
+  end
+
+  always_ff @(posedge sweep_clock or negedge rst_n) begin
+    if (!rst_n)
       p_valid <= 1'b0;
+    else
+      p_valid <= p_valid_next;
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
+    p_column_least_next = p_column_least;
+    p_column_most_next = p_column_most;
+    p_gradient_least_next = p_gradient_least;
+    p_gradient_most_next = p_gradient_most;
+    p_orientation_base_next = p_orientation_base;
+    p_polarity_next = p_polarity;
+    p_gradient_next = p_gradient;
+    p_orientation_next = p_orientation;
     if (left_pop) begin
-      p_column_least <= $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_max, 3'b000});
-      p_column_most <= $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_min, 3'b000});
-      p_gradient_least <= $signed({1'b0, left_head[31:21]}) - $signed({1'b0, gradient_tolerance});
-      p_gradient_most <= {1'b0, left_head[31:21]} + {1'b0, gradient_tolerance};
-      p_orientation_base <= left_head[19:14] - {1'b0, orientation_tolerance};
-      p_polarity <= left_head[20];
-      p_gradient <= left_head[31:21];
-      p_orientation <= left_head[19:14];
+      p_column_least_next = $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_max, 3'b000});
+      p_column_most_next = $signed({1'b0, left_head[13:0]}) - $signed({3'b000, disparity_min, 3'b000});
+      p_gradient_least_next = $signed({1'b0, left_head[31:21]}) - $signed({1'b0, gradient_tolerance});
+      p_gradient_most_next = {1'b0, left_head[31:21]} + {1'b0, gradient_tolerance};
+      p_orientation_base_next = left_head[19:14] - {1'b0, orientation_tolerance};
+      p_polarity_next = left_head[20];
+      p_gradient_next = left_head[31:21];
+      p_orientation_next = left_head[19:14];
     end
   end
 
+  always_ff @(posedge sweep_clock) begin
+    p_column_least <= p_column_least_next;
+    p_column_most <= p_column_most_next;
+    p_gradient_least <= p_gradient_least_next;
+    p_gradient_most <= p_gradient_most_next;
+    p_orientation_base <= p_orientation_base_next;
+    p_polarity <= p_polarity_next;
+    p_gradient <= p_gradient_next;
+    p_orientation <= p_orientation_next;
+  end
+
   // Decide the advance from the lowest window entry
   assign advance = p_valid && (injected_q != 9'd0) && window_occupied[0] && (p_column_least > $signed({1'b0, window_point[0][13:0]}));
 
@@ -377,18 +553,47 @@
   assign occupied_shifted = shift ? {!right_empty, window_occupied[BAND-1:1]} : window_occupied;
   assign window_occupied_next = take ? take_occupied : occupied_shifted;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Clock the window only when it takes a row or shifts
+  assign window_enable = take || shift || !rst_n;
+
+  clock_gate u_window_gate (
+    .clk(clk),
+    .enable(window_enable),
+    .test_enable(scan_en),
+    .gated_clk(window_clock)
+  );
+
+  always_ff @(posedge window_clock or negedge rst_n) begin
     if (!rst_n)
       window_occupied <= '0;
     else
       window_occupied <= window_occupied_next;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge window_clock) begin
     for (int k = 0; k < BAND; k++)
       window_point[k] <= window_next[k];
   end
 
+`ifndef SYNTHESIS
+  // Check the window gate against its registers' next state and load conditions
+  logic [BAND-1:0] window_point_held;
+
+  for (genvar k = 0; k < BAND; k++) begin : gen_window_held
+    assign window_point_held[k] = window_next[k] === window_point[k];
+  end
+
+  window_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !window_enable |-> &window_point_held && window_occupied_next === window_occupied
+  ) else $error("u_window_gate: closed in a cycle in which the window loads");
+
+  window_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    window_enable && rst_n |-> take || shift
+  ) else $error("u_window_gate: open in a cycle in which the window neither takes a row nor shifts");
+`endif
+
   // Compare the left point with every entry of the shifted window
   for (genvar k = 0; k < BAND; k++) begin : gen_filter
     pair_filter u_pair_filter (
@@ -454,22 +659,35 @@
       row_push_q <= (take && (left_count == 9'd0)) || (proceed && last_point);
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
+    row_left_count_next = row_left_count_q;
+    row_right_count_next = row_right_count_q;
+    row_band_start_next = row_band_start_q;
+    row_sequence_next = row_sequence_q;
+    row_frame_start_next = row_frame_start_q;
     if (take && (left_count == 9'd0)) begin
-      row_left_count_q <= left_count;
-      row_right_count_q <= right_count;
-      row_band_start_q <= '0;
-      row_sequence_q <= sweep_sequence_q;
-      row_frame_start_q <= left_frame_start;
+      row_left_count_next = left_count;
+      row_right_count_next = right_count;
+      row_band_start_next = '0;
+      row_sequence_next = sweep_sequence_q;
+      row_frame_start_next = left_frame_start;
     end else if (proceed && last_point) begin
-      row_left_count_q <= swept_left_count;
-      row_right_count_q <= swept_right_count;
-      row_band_start_q <= band_start + 9'(shift);
-      row_sequence_q <= sweep_sequence_q - 3'd1;
-      row_frame_start_q <= swept_frame_start;
+      row_left_count_next = swept_left_count;
+      row_right_count_next = swept_right_count;
+      row_band_start_next = band_start + 9'(shift);
+      row_sequence_next = sweep_sequence_q - 3'd1;
+      row_frame_start_next = swept_frame_start;
     end
   end
 
+  always_ff @(posedge sweep_clock) begin
+    row_left_count_q <= row_left_count_next;
+    row_right_count_q <= row_right_count_next;
+    row_band_start_q <= row_band_start_next;
+    row_sequence_q <= row_sequence_next;
+    row_frame_start_q <= row_frame_start_next;
+  end
+
   assign row_push = row_push_q;
   assign row_left_count = row_left_count_q;
   assign row_right_count = row_right_count_q;
diff -ru a/rtl/cringle_sm.sv b/rtl/cringle_sm.sv
--- a/rtl/cringle_sm.sv
+++ b/rtl/cringle_sm.sv
@@ -118,6 +118,8 @@
 
   sram_512x32 u_left_even (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (left_even_p0_enable),
     .p0_write      (left_even_p0_write),
     .p0_address    (left_even_p0_address),
@@ -130,6 +132,8 @@
 
   sram_512x32 u_left_odd (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (left_odd_p0_enable),
     .p0_write      (left_odd_p0_write),
     .p0_address    (left_odd_p0_address),
@@ -142,6 +146,8 @@
 
   sram_512x32 u_right_even (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (right_even_p0_enable),
     .p0_write      (right_even_p0_write),
     .p0_address    (right_even_p0_address),
@@ -154,6 +160,8 @@
 
   sram_512x32 u_right_odd (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (right_odd_p0_enable),
     .p0_write      (right_odd_p0_write),
     .p0_address    (right_odd_p0_address),
@@ -206,6 +214,8 @@
   ) u_left_bucketer (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
+    .scan_en            (scan_en),
+    .test_mode          (test_mode),
     .s_tdata            (s_left_tdata),
     .s_tvalid           (s_left_tvalid),
     .s_tready           (s_left_tready),
@@ -253,6 +263,8 @@
   ) u_right_bucketer (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
+    .scan_en            (scan_en),
+    .test_mode          (test_mode),
     .s_tdata            (s_right_tdata),
     .s_tvalid           (s_right_tvalid),
     .s_tready           (s_right_tready),
@@ -364,6 +376,7 @@
     .clk                    (core_clk),
     .rst_n                  (core_reset_n),
     .scan_en                (scan_en),
+    .test_mode              (test_mode),
     .configuration          (configuration),
     .sweep_sequence         (sweep_sequence),
     .sweeping               (sweeping),
@@ -447,6 +460,8 @@
 
   sram_512x32 u_pointer_low (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (pointer_write),
     .p0_write      (pointer_write),
     .p0_address    (pointer_write_address),
@@ -459,6 +474,8 @@
 
   sram_512x32 u_pointer_high (
     .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .test_enable   (scan_en),
     .p0_enable     (pointer_write),
     .p0_write      (pointer_write),
     .p0_address    (pointer_write_address),
diff -ru a/rtl/point_queue.sv b/rtl/point_queue.sv
--- a/rtl/point_queue.sv
+++ b/rtl/point_queue.sv
@@ -7,6 +7,8 @@
 ) (
   input clk,
   input rst_n,
+  input scan_en,
+  input test_mode,
   input flush,
   input issue,
   output credit,
@@ -27,42 +29,100 @@
   logic [COUNT_WIDTH-1:0] reserved;
   logic [WIDTH-1:0] entries [DEPTH];
 
+  logic queue_enable;
+  logic queue_clock;
+  logic [LATENCY-1:0] arriving_next;
+  logic [POINTER_WIDTH-1:0] write_pointer_next;
+  logic [POINTER_WIDTH-1:0] read_pointer_next;
+  logic [COUNT_WIDTH-1:0] occupied_next;
+  logic [COUNT_WIDTH-1:0] reserved_next;
+
+  // Clock the queue only while a read is issued, in flight or popped, or at a flush
+  // The gate is open during reset, so that a simulator that starts with the reset
+  // already low clocks in the reset values.
+  assign queue_enable = flush || issue || pop || (arriving != '0) || !rst_n;
+
+  clock_gate u_clock_gate (
+    .clk(clk),
+    .enable(queue_enable),
+    .test_enable(scan_en),
+    .gated_clk(queue_clock)
+  );
+
+`ifndef SYNTHESIS
+  // Check the queue gate against its registers' next state and load conditions
+  // The entries keep their indexed write, which synthesis records as an array, so
+  // their next state is written out here.
+  logic [WIDTH-1:0] entries_next [DEPTH];
+  logic [DEPTH-1:0] entries_held;
+
+  for (genvar k = 0; k < DEPTH; k++) begin : gen_entries_held
+    assign entries_next[k] = (push && (write_pointer == POINTER_WIDTH'(k))) ? read_data : entries[k];
+    assign entries_held[k] = entries_next[k] === entries[k];
+  end
+
+  queue_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !queue_enable |-> &entries_held
+      && {arriving_next, write_pointer_next, read_pointer_next, occupied_next, reserved_next}
+         === {arriving, write_pointer, read_pointer, occupied, reserved}
+  ) else $error("u_clock_gate: queue closed in a cycle in which a queue register loads");
+
+  queue_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    queue_enable && rst_n |-> flush || issue || push || pop || (arriving != '0)
+  ) else $error("u_clock_gate: queue open in a cycle in which no queue register loads");
+`endif
+
   // Track reads in flight
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign arriving_next = flush ? '0 : {arriving[LATENCY-2:0], issue};
+
+  always_ff @(posedge queue_clock or negedge rst_n) begin
     if (!rst_n)
       arriving <= '0;
-    else if (flush)
-      arriving <= '0;
     else
-      arriving <= {arriving[LATENCY-2:0], issue};
+      arriving <= arriving_next;
   end
 
   assign push = arriving[LATENCY-1];
 
   // Count entries and reservations
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    write_pointer_next = write_pointer;
+    read_pointer_next = read_pointer;
+    occupied_next = occupied;
+    reserved_next = reserved;
+    if (flush) begin
+      write_pointer_next = '0;
+      read_pointer_next = '0;
+      occupied_next = '0;
+      reserved_next = '0;
+    end else begin
+      if (push)
+        write_pointer_next = (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
+      if (pop)
+        read_pointer_next = (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
+      occupied_next = occupied + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
+      reserved_next = reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(pop);
+    end
+  end
+
+  always_ff @(posedge queue_clock or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= '0;
       read_pointer <= '0;
       occupied <= '0;
       reserved <= '0;
-    end else if (flush) begin
-      write_pointer <= '0;
-      read_pointer <= '0;
-      occupied <= '0;
-      reserved <= '0;
     end else begin
-      if (push)
-        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
-      if (pop)
-        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
-      occupied <= occupied + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
-      reserved <= reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(pop);
+      write_pointer <= write_pointer_next;
+      read_pointer <= read_pointer_next;
+      occupied <= occupied_next;
+      reserved <= reserved_next;
     end
   end
 
   // Store arriving points
-  always_ff @(posedge clk) begin
+  always_ff @(posedge queue_clock) begin
     if (push)
       entries[write_pointer] <= read_data;
   end
diff -ru a/rtl/row_bucketer.sv b/rtl/row_bucketer.sv
--- a/rtl/row_bucketer.sv
+++ b/rtl/row_bucketer.sv
@@ -5,6 +5,8 @@
 ) (
   input clk,
   input rst_n,
+  input scan_en,
+  input test_mode,
   input [31:0] s_tdata,
   input s_tvalid,
   output s_tready,
@@ -98,6 +100,26 @@
   logic even_sweep;
   logic odd_sweep;
 
+  logic stream_enable;
+  logic stream_clock;
+  logic [8:0] stored_next;
+  logic row_frame_start_next;
+  logic [8:0] slot_count_next [4];
+  logic [3:0] slot_frame_start_next;
+  logic write_macro_next;
+  logic [8:0] write_address_next;
+  logic [31:0] write_data_next;
+
+  logic read_enable;
+  logic read_clock;
+  logic sweep_macro_next;
+  logic [8:0] sweep_address_next;
+  logic backtrace_macro_next;
+  logic [8:0] backtrace_address_next;
+  logic [31:0] shadow_data_next;
+  logic [31:0] sweep_data_next;
+  logic [31:0] backtrace_data_next;
+
   // Accept beats only while the shadow load leaves port 0 free
   assign shadow_request = (SHADOW != 0) && shadow_read;
   assign s_tready = ready && !shadow_request;
@@ -121,38 +143,96 @@
   assign write_sequence_next = write_sequence_q + 3'(accept && s_tlast);
   assign free_sequence_next = free_sequence_q + 3'(release_row);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_comb begin
+    row_frame_start_next = row_frame_start;
+    stored_next = stored;
+    if (accept && (beat == 9'd0))
+      row_frame_start_next = s_tuser;
+    if (accept && s_tlast)
+      stored_next = '0;
+    else if (store)
+      stored_next = stored + 9'd1;
+  end
+
+  // Clock the stream registers only for an accepted beat or a released row
+  // The gate is open during reset, so that a simulator that starts with the reset
+  // already low clocks in the reset values.
+  assign stream_enable = accept || release_row || !rst_n;
+
+  clock_gate u_stream_gate (
+    .clk(clk),
+    .enable(stream_enable),
+    .test_enable(scan_en),
+    .gated_clk(stream_clock)
+  );
+
+`ifndef SYNTHESIS
+  // Check the stream gate against its registers' next state and load conditions
+  logic [3:0] slot_count_held;
+
+  for (genvar s = 0; s < 4; s++) begin : gen_slot_count_held
+    assign slot_count_held[s] = slot_count_next[s] === slot_count_q[s];
+  end
+
+  stream_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !stream_enable |-> &slot_count_held
+      && {beat_next, stored_next, row_frame_start_next, write_sequence_next, free_sequence_next,
+          slot_frame_start_next, write_macro_next, write_address_next, write_data_next}
+         === {beat, stored, row_frame_start, write_sequence_q, free_sequence_q,
+          slot_frame_start_q, write_macro, write_address, write_data}
+  ) else $error("u_stream_gate: closed in a cycle in which a stream register loads");
+
+  stream_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    stream_enable && rst_n |-> accept || store || release_row
+  ) else $error("u_stream_gate: open in a cycle in which no stream register loads");
+`endif
+
+  always_ff @(posedge stream_clock or negedge rst_n) begin
     if (!rst_n) begin
       beat <= '0;
       stored <= '0;
       row_frame_start <= 1'b0;
       write_sequence_q <= '0;
       free_sequence_q <= '0;
-      overflow_q <= 1'b0;
     end else begin
       beat <= beat_next;
       write_sequence_q <= write_sequence_next;
       free_sequence_q <= free_sequence_next;
-      overflow_q <= accept && point && stored[8];
-      if (accept && (beat == 9'd0))
-        row_frame_start <= s_tuser;
-      if (accept && s_tlast)
-        stored <= '0;
-      else if (store)
-        stored <= stored + 9'd1;
+      row_frame_start <= row_frame_start_next;
+      stored <= stored_next;
     end
   end
 
-  // Close the row into its slot
   always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      overflow_q <= 1'b0;
+    else
+      overflow_q <= accept && point && stored[8];
+  end
+
+  // Close the row into its slot
+  // Leave the handshake out of the count, because the enable holds it
+  always_comb begin
+    for (int s = 0; s < 4; s++)
+      slot_count_next[s] = slot_count_q[s];
+    slot_frame_start_next = slot_frame_start_q;
+    if (accept && s_tlast) begin
+      slot_count_next[write_sequence_q[1:0]] = (point && !stored[8]) ? stored + 9'd1 : stored;
+      slot_frame_start_next[write_sequence_q[1:0]] = (beat == 9'd0) ? s_tuser : row_frame_start;
+    end
+  end
+
+  always_ff @(posedge stream_clock or negedge rst_n) begin
     if (!rst_n) begin
       for (int s = 0; s < 4; s++)
         slot_count_q[s] <= '0;
       slot_frame_start_q <= '0;
-    end else if (accept && s_tlast) begin
-      // Leave the handshake out of the count, because the enable holds it
-      slot_count_q[write_sequence_q[1:0]] <= (point && !stored[8]) ? stored + 9'd1 : stored;
-      slot_frame_start_q[write_sequence_q[1:0]] <= (beat == 9'd0) ? s_tuser : row_frame_start;
+    end else begin
+      for (int s = 0; s < 4; s++)
+        slot_count_q[s] <= slot_count_next[s];
+      slot_frame_start_q <= slot_frame_start_next;
     end
   end
 
@@ -193,12 +273,14 @@
       write_pending <= store;
   end
 
-  always_ff @(posedge clk) begin
-    if (store) begin
-      write_macro <= write_sequence_q[0];
-      write_address <= {write_sequence_q[1], stored[7:0]};
-      write_data <= s_tdata;
-    end
+  assign write_macro_next = store ? write_sequence_q[0] : write_macro;
+  assign write_address_next = store ? {write_sequence_q[1], stored[7:0]} : write_address;
+  assign write_data_next = store ? s_tdata : write_data;
+
+  always_ff @(posedge stream_clock) begin
+    write_macro <= write_macro_next;
+    write_address <= write_address_next;
+    write_data <= write_data_next;
   end
 
   // Register the read requests
@@ -220,24 +302,61 @@
     end
   end
 
+  // The shadow request's registers load every cycle in the left bucketer, so they
+  // stay on the free-running clock with the macro stages.
   always_ff @(posedge clk) begin
     if (shadow_request || SHADOW == 0) begin
       shadow_macro <= (SHADOW != 0) && shadow_sequence[0];
       shadow_address <= (SHADOW != 0) ? {shadow_sequence[1], shadow_index} : 9'd0;
     end
-    if (sweep_read) begin
-      sweep_macro <= sweep_sequence[0];
-      sweep_address <= {sweep_sequence[1], sweep_index};
-    end
-    if (backtrace_read) begin
-      backtrace_macro <= backtrace_sequence[0];
-      backtrace_address <= {backtrace_sequence[1], backtrace_index};
-    end
     shadow_macro_stage <= {shadow_macro_stage[0], shadow_macro};
     sweep_macro_stage <= {sweep_macro_stage[0], sweep_macro};
     backtrace_macro_stage <= {backtrace_macro_stage[0], backtrace_macro};
   end
 
+  // Clock the read addresses and read data only for a request or a returning word
+  // The left bucketer has no shadow reads. Its shadow stage stays out of the enable,
+  // so that synthesis still drops it as before.
+  assign read_enable = sweep_read || backtrace_read || ((SHADOW != 0) && shadow_valid_stage[1])
+                    || sweep_valid_stage[1] || backtrace_valid_stage[1];
+
+  clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(scan_en),
+    .gated_clk(read_clock)
+  );
+
+`ifndef SYNTHESIS
+  // Check the read gate against its registers' next state and load conditions
+  read_gate_closed_on_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    !read_enable |->
+      {sweep_macro_next, sweep_address_next, backtrace_macro_next, backtrace_address_next,
+       shadow_data_next, sweep_data_next, backtrace_data_next}
+      === {sweep_macro, sweep_address, backtrace_macro, backtrace_address,
+       shadow_data_q, sweep_data_q, backtrace_data_q}
+  ) else $error("u_read_gate: closed in a cycle in which a read register loads");
+
+  read_gate_open_on_load: assert property (
+    @(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    read_enable |-> sweep_read || backtrace_read
+                 || shadow_valid_stage[1] || sweep_valid_stage[1] || backtrace_valid_stage[1]
+  ) else $error("u_read_gate: open in a cycle in which no read register loads");
+`endif
+
+  assign sweep_macro_next = sweep_read ? sweep_sequence[0] : sweep_macro;
+  assign sweep_address_next = sweep_read ? {sweep_sequence[1], sweep_index} : sweep_address;
+  assign backtrace_macro_next = backtrace_read ? backtrace_sequence[0] : backtrace_macro;
+  assign backtrace_address_next = backtrace_read ? {backtrace_sequence[1], backtrace_index} : backtrace_address;
+
+  always_ff @(posedge read_clock) begin
+    sweep_macro <= sweep_macro_next;
+    sweep_address <= sweep_address_next;
+    backtrace_macro <= backtrace_macro_next;
+    backtrace_address <= backtrace_address_next;
+  end
+
   // Drive port 0 with the write or the shadow read
   assign even_p0_enable = (write_pending && !write_macro) || (shadow_pending && !shadow_macro);
   assign even_p0_write = write_pending && !write_macro;
@@ -257,13 +376,22 @@
   assign odd_p1_address = odd_sweep ? sweep_address : backtrace_address;
 
   // Transport the read data
-  always_ff @(posedge clk) begin
+  always_comb begin
+    shadow_data_next = shadow_data_q;
+    sweep_data_next = sweep_data_q;
+    backtrace_data_next = backtrace_data_q;
     if (shadow_valid_stage[1])
-      shadow_data_q <= shadow_macro_stage[1] ? odd_p0_read_data : even_p0_read_data;
+      shadow_data_next = shadow_macro_stage[1] ? odd_p0_read_data : even_p0_read_data;
     if (sweep_valid_stage[1])
-      sweep_data_q <= sweep_macro_stage[1] ? odd_p1_read_data : even_p1_read_data;
+      sweep_data_next = sweep_macro_stage[1] ? odd_p1_read_data : even_p1_read_data;
     if (backtrace_valid_stage[1])
-      backtrace_data_q <= backtrace_macro_stage[1] ? odd_p1_read_data : even_p1_read_data;
+      backtrace_data_next = backtrace_macro_stage[1] ? odd_p1_read_data : even_p1_read_data;
+  end
+
+  always_ff @(posedge read_clock) begin
+    shadow_data_q <= shadow_data_next;
+    sweep_data_q <= sweep_data_next;
+    backtrace_data_q <= backtrace_data_next;
   end
 
   assign shadow_data = (SHADOW != 0) ? shadow_data_q : 32'd0;
diff -ru a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -2,6 +2,8 @@
 
 module sram_512x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
 
   input  logic        p0_enable,
   input  logic        p0_write,
@@ -18,28 +20,54 @@
   logic [31:0] macro_read_data1;
   logic        p0_read_issued;
   logic        p1_read_issued;
+  logic        p0_selected;
+  logic        p0_clock;
+  logic        p1_clock;
+
+  // Clock each port in its selected cycles and the cycle after, and in reset
+  // The macro registers its chip select at the rising edge and, by its netlist,
+  // drives the word line from that select while the clock is low. A port clock held
+  // low after an access would keep the row open (and, after a write, the write
+  // drivers on) until the next access, so the edge after each selected cycle is
+  // kept to register the deselect, as the free-running clock did. p1_read_issued
+  // is port 1's select of the last cycle. The clocks also run in the core's reset,
+  // whose deselected edges clear whatever select the macro powered up with.
+  clock_gate u_p0_clock_gate (
+    .clk         (clk),
+    .enable      (p0_enable || p0_selected || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (p0_clock)
+  );
+
+  clock_gate u_p1_clock_gate (
+    .clk         (clk),
+    .enable      (p1_enable || p1_read_issued || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (p1_clock)
+  );
 
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (p0_clock),
     .csb0   (~p0_enable),
     .web0   (~p0_write),
     .wmask0 (4'hF),
     .addr0  (p0_address),
     .din0   (p0_write_data),
     .dout0  (macro_read_data0),
-    .clk1   (clk),
+    .clk1   (p1_clock),
     .csb1   (~p1_enable),
     .addr1  (p1_address),
     .dout1  (macro_read_data1)
   );
 
-  // Remember which ports read in the last cycle
-  // These two flags have no reset because the wrapper has no reset pin. Each is
+  // Remember which ports were selected or read in the last cycle
+  // These flags have no reset because the wrapper has no reset pin. Each is
   // rewritten from the port pins at every edge, so it is defined one cycle after the
   // pins are.
   always_ff @(posedge clk) begin
     p0_read_issued <= p0_enable && !p0_write;
     p1_read_issued <= p1_enable;
+    p0_selected <= p0_enable;
   end
 
   // Capture read data at the edge after the macro's falling-edge output
@@ -52,4 +80,48 @@
     end
   end
 
+`ifndef SYNTHESIS
+  // Port clock checks
+
+  // Count each gated clock's pulses against the cycles that expect one: a selected
+  // cycle, the cycle after it, reset or scan. The checks keep a history of their own
+  // rather than use p0_selected and p1_read_issued.
+  int unsigned p0_pulses;
+  int unsigned p1_pulses;
+  logic        p0_enabled_before;
+  logic        p1_enabled_before;
+  logic        p0_pulse_expected;
+  logic        p1_pulse_expected;
+  logic [1:0]  edges_seen;
+
+  initial begin
+    p0_pulses = 0;
+    p1_pulses = 0;
+    edges_seen = '0;
+  end
+
+  always @(posedge p0_clock) p0_pulses <= p0_pulses + 1;
+  always @(posedge p1_clock) p1_pulses <= p1_pulses + 1;
+
+  always @(posedge clk) begin
+    p0_pulse_expected <= p0_enable || p0_enabled_before || !rst_n || test_enable;
+    p1_pulse_expected <= p1_enable || p1_enabled_before || !rst_n || test_enable;
+    p0_enabled_before <= p0_enable;
+    p1_enabled_before <= p1_enable;
+    edges_seen <= {edges_seen[0], 1'b1};
+  end
+
+  // Compare at the falling edge, once the rising edge's pulse has been counted.
+  // The enables are unknown only before the first core reset.
+  p0_clock_follows_selection: assert property (
+    @(negedge clk) edges_seen[1] && !$isunknown(p0_pulse_expected)
+      |-> p0_pulses - $past(p0_pulses) == 32'(p0_pulse_expected)
+  ) else $error("u_p0_clock_gate: port 0 clock pulses outside its selected cycles or misses one");
+
+  p1_clock_follows_selection: assert property (
+    @(negedge clk) edges_seen[1] && !$isunknown(p1_pulse_expected)
+      |-> p1_pulses - $past(p1_pulses) == 32'(p1_pulse_expected)
+  ) else $error("u_p1_clock_gate: port 1 clock pulses outside its selected cycles or misses one");
+`endif
+
 endmodule
