diff -ru a/rtl/band_array.sv b/rtl/band_array.sv
--- a/rtl/band_array.sv	2026-12-23 23:13:00.827447581 +0000
+++ b/rtl/band_array.sv	2026-12-23 23:13:00.831697026 +0000
@@ -50,6 +50,11 @@
   logic [15:0]        edge_previous;
   logic [15:0]        even_value [PAIRS+1];
   logic [15:0]        even_new_penalty [PAIRS+1];
+  logic [15:0]        even_match_penalty [PAIRS+1];
+  logic [15:0]        even_occlusion_penalty [PAIRS+1];
+  logic [15:0]        even_skip_penalty [PAIRS+1];
+  logic [PAIRS:0]     even_match_wins;
+  logic [PAIRS:0]     even_occlusion_wins;
   logic [15:0]        odd_value [PAIRS];
   logic [15:0]        odd_previous [PAIRS];
   logic [PAIRS:0]     upper_valid;
@@ -143,6 +148,11 @@
   // Read the slots above the band as infinite
   assign even_value[PAIRS] = INFINITY;
   assign even_new_penalty[PAIRS] = INFINITY;
+  assign even_match_penalty[PAIRS] = INFINITY;
+  assign even_occlusion_penalty[PAIRS] = INFINITY;
+  assign even_skip_penalty[PAIRS] = INFINITY;
+  assign even_match_wins[PAIRS] = 1'b1;
+  assign even_occlusion_wins[PAIRS] = 1'b0;
   assign upper_valid = {1'b0, stage_valid};
 
   for (genvar m = 0; m < PAIRS; m++) begin : pair
@@ -160,48 +170,78 @@
     band_cell #(
       .EVEN (1'b1)
     ) u_even_cell (
-      .clk               (gated_clk),
-      .step_valid        (stage_valid[m]),
-      .step_first        (stage_first[m]),
-      .step_advance      (stage_advance[m]),
-      .penalty           (stage_penalty[m]),
-      .pair_valid        (skewed_valid[2*m]),
-      .score             (skewed_score[12*m +: 6]),
-      .score_penalty     (skewed_score_penalty[7*m +: 7]),
-      .lower_value       (lower_value),
-      .lower_new_penalty (INFINITY),
-      .lower_previous    (lower_previous),
-      .upper_valid       (1'b0),
-      .upper_value       (odd_value[m]),
-      .upper_new_penalty (INFINITY),
-      .value             (even_value[m]),
-      .value_previous    (),
-      .new_penalty       (even_new_penalty[m]),
-      .code              (code[4*m +: 2])
+      .clk                     (gated_clk),
+      .step_valid              (stage_valid[m]),
+      .step_first              (stage_first[m]),
+      .step_advance            (stage_advance[m]),
+      .penalty                 (stage_penalty[m]),
+      .pair_valid              (skewed_valid[2*m]),
+      .score                   (skewed_score[12*m +: 6]),
+      .score_penalty           (skewed_score_penalty[7*m +: 7]),
+      .lower_value             (lower_value),
+      .lower_new_penalty       (INFINITY),
+      .lower_match_penalty     (INFINITY),
+      .lower_occlusion_penalty (INFINITY),
+      .lower_skip_penalty      (INFINITY),
+      .lower_match_wins        (1'b1),
+      .lower_occlusion_wins    (1'b0),
+      .lower_previous          (lower_previous),
+      .upper_valid             (1'b0),
+      .upper_value             (odd_value[m]),
+      .upper_new_penalty       (INFINITY),
+      .upper_match_penalty     (INFINITY),
+      .upper_occlusion_penalty (INFINITY),
+      .upper_skip_penalty      (INFINITY),
+      .upper_match_wins        (1'b1),
+      .upper_occlusion_wins    (1'b0),
+      .value                   (even_value[m]),
+      .value_previous          (),
+      .new_penalty             (even_new_penalty[m]),
+      .match_penalty           (even_match_penalty[m]),
+      .occlusion_penalty       (even_occlusion_penalty[m]),
+      .skip_penalty            (even_skip_penalty[m]),
+      .match_wins              (even_match_wins[m]),
+      .occlusion_wins          (even_occlusion_wins[m]),
+      .code                    (code[4*m +: 2])
     );
 
     if (2*m + 1 < BAND) begin : odd
       band_cell #(
         .EVEN (1'b0)
       ) u_odd_cell (
-        .clk               (gated_clk),
-        .step_valid        (stage_valid[m]),
-        .step_first        (stage_first[m]),
-        .step_advance      (stage_advance[m]),
-        .penalty           (stage_penalty[m]),
-        .pair_valid        (skewed_valid[2*m+1]),
-        .score             (skewed_score[12*m+6 +: 6]),
-        .score_penalty     (7'd0),
-        .lower_value       (INFINITY),
-        .lower_new_penalty (even_new_penalty[m]),
-        .lower_previous    (even_value[m]),
-        .upper_valid       (upper_valid[m+1]),
-        .upper_value       (even_value[m+1]),
-        .upper_new_penalty (even_new_penalty[m+1]),
-        .value             (odd_value[m]),
-        .value_previous    (odd_previous[m]),
-        .new_penalty       (),
-        .code              (code[4*m+2 +: 2])
+        .clk                     (gated_clk),
+        .step_valid              (stage_valid[m]),
+        .step_first              (stage_first[m]),
+        .step_advance            (stage_advance[m]),
+        .penalty                 (stage_penalty[m]),
+        .pair_valid              (skewed_valid[2*m+1]),
+        .score                   (skewed_score[12*m+6 +: 6]),
+        .score_penalty           (7'd0),
+        .lower_value             (INFINITY),
+        .lower_new_penalty       (even_new_penalty[m]),
+        .lower_match_penalty     (even_match_penalty[m]),
+        .lower_occlusion_penalty (even_occlusion_penalty[m]),
+        .lower_skip_penalty      (even_skip_penalty[m]),
+        .lower_match_wins        (even_match_wins[m]),
+        .lower_occlusion_wins    (even_occlusion_wins[m]),
+        .lower_previous          (even_value[m]),
+        .upper_valid             (upper_valid[m+1]),
+        .upper_value             (even_value[m+1]),
+        .upper_new_penalty       (even_new_penalty[m+1]),
+        .upper_match_penalty     (even_match_penalty[m+1]),
+        .upper_occlusion_penalty (even_occlusion_penalty[m+1]),
+        .upper_skip_penalty      (even_skip_penalty[m+1]),
+        .upper_match_wins        (even_match_wins[m+1]),
+        .upper_occlusion_wins    (even_occlusion_wins[m+1]),
+        .value                   (odd_value[m]),
+        .value_previous          (odd_previous[m]),
+        .new_penalty             (),
+        .match_penalty           (),
+        .occlusion_penalty       (),
+        .skip_penalty            (),
+        .match_wins              (),
+        .occlusion_wins          (),
+        .code                    (code[4*m+2 +: 2])
       );
     end else begin : no_odd
       assign odd_value[m] = INFINITY;
diff -ru a/rtl/band_cell.sv b/rtl/band_cell.sv
--- a/rtl/band_cell.sv	2026-12-23 23:13:00.827509999 +0000
+++ b/rtl/band_cell.sv	2026-12-23 23:13:00.831795962 +0000
@@ -13,13 +13,28 @@
   input  logic [6:0]  score_penalty,
   input  logic [15:0] lower_value,
   input  logic [15:0] lower_new_penalty,
+  input  logic [15:0] lower_match_penalty,
+  input  logic [15:0] lower_occlusion_penalty,
+  input  logic [15:0] lower_skip_penalty,
+  input  logic        lower_match_wins,
+  input  logic        lower_occlusion_wins,
   input  logic [15:0] lower_previous,
   input  logic        upper_valid,
   input  logic [15:0] upper_value,
   input  logic [15:0] upper_new_penalty,
+  input  logic [15:0] upper_match_penalty,
+  input  logic [15:0] upper_occlusion_penalty,
+  input  logic [15:0] upper_skip_penalty,
+  input  logic        upper_match_wins,
+  input  logic        upper_occlusion_wins,
   output logic [15:0] value,
   output logic [15:0] value_previous,
   output logic [15:0] new_penalty,
+  output logic [15:0] match_penalty,
+  output logic [15:0] occlusion_penalty,
+  output logic [15:0] skip_penalty,
+  output logic        match_wins,
+  output logic        occlusion_wins,
   output logic [1:0]  code
 );
 
@@ -31,17 +46,27 @@
     return sum[16] ? INFINITY : sum[15:0];
   endfunction
 
+  // Take the outcome of the winning candidate
+  function automatic logic pick(input logic match_won, input logic occlusion_won,
+                                input logic if_match, input logic if_occlusion, input logic if_skip);
+    if (match_won) begin
+      return if_match;
+    end
+    if (occlusion_won) begin
+      return if_occlusion;
+    end
+    return if_skip;
+  endfunction
+
   logic [6:0]  double_penalty;
   logic [15:0] match_source;
   logic [15:0] occlusion_source;
   logic [15:0] match;
   logic [15:0] occlusion;
   logic [15:0] skip;
-  logic [15:0] match_penalty;
-  logic [15:0] occlusion_penalty;
-  logic [15:0] skip_penalty;
-  logic        match_wins;
-  logic        occlusion_wins;
+  logic        match_beats_occlusion;
+  logic        match_beats_skip;
+  logic        occlusion_beats_skip;
   logic [15:0] new_value;
 
   assign double_penalty = {penalty, 1'b0};
@@ -61,22 +86,70 @@
     assign match_penalty = saturating_add(match_source, score_penalty);
     assign occlusion_penalty = saturating_add(occlusion_source, double_penalty);
     assign skip_penalty = saturating_add(lower_value, double_penalty);
+
+    // Compare the candidates pairwise
+    assign match_beats_occlusion = match <= occlusion;
+    assign match_beats_skip = match <= skip;
+    assign occlusion_beats_skip = occlusion <= skip;
   end else begin : odd_candidates
-    logic upper_new;
+    logic        upper_new;
+    logic [15:0] own_occlusion;
+    logic        own_occlusion_beats_skip;
+    logic        upper_match_beats_skip;
+    logic        upper_occlusion_beats_skip;
+    logic        upper_skip_beats_skip;
+    logic        upper_new_beats_skip;
 
     // The pair above computes slot k+1 of the previous left point in this same clock.
     // Take its new value then, and its register when that pair is idle.
     assign upper_new = step_advance && upper_valid && !step_first;
-    assign occlusion = upper_new ? upper_new_penalty : saturating_add(occlusion_source, {1'b0, penalty});
+    assign own_occlusion = saturating_add(occlusion_source, {1'b0, penalty});
+    assign occlusion = upper_new ? upper_new_penalty : own_occlusion;
     assign skip = lower_new_penalty;
     assign match_penalty = INFINITY;
     assign occlusion_penalty = INFINITY;
     assign skip_penalty = INFINITY;
+
+    // Compare with each penalty candidate of the even cells while they compare their own,
+    // and let their winners pick the outcome, so that the two selections are not in series.
+    // The occlusion from the pair above and the skip from this pair each wait for an even
+    // cell, so they are compared for all nine pairs of candidates.
+    assign match_beats_skip = pick(lower_match_wins, lower_occlusion_wins,
+                                   match <= lower_match_penalty,
+                                   match <= lower_occlusion_penalty,
+                                   match <= lower_skip_penalty);
+    assign match_beats_occlusion = upper_new ? pick(upper_match_wins, upper_occlusion_wins,
+                                                    match <= upper_match_penalty,
+                                                    match <= upper_occlusion_penalty,
+                                                    match <= upper_skip_penalty)
+                                             : match <= own_occlusion;
+
+    assign own_occlusion_beats_skip = pick(lower_match_wins, lower_occlusion_wins,
+                                           own_occlusion <= lower_match_penalty,
+                                           own_occlusion <= lower_occlusion_penalty,
+                                           own_occlusion <= lower_skip_penalty);
+    assign upper_match_beats_skip = pick(lower_match_wins, lower_occlusion_wins,
+                                         upper_match_penalty <= lower_match_penalty,
+                                         upper_match_penalty <= lower_occlusion_penalty,
+                                         upper_match_penalty <= lower_skip_penalty);
+    assign upper_occlusion_beats_skip = pick(lower_match_wins, lower_occlusion_wins,
+                                             upper_occlusion_penalty <= lower_match_penalty,
+                                             upper_occlusion_penalty <= lower_occlusion_penalty,
+                                             upper_occlusion_penalty <= lower_skip_penalty);
+    assign upper_skip_beats_skip = pick(lower_match_wins, lower_occlusion_wins,
+                                        upper_skip_penalty <= lower_match_penalty,
+                                        upper_skip_penalty <= lower_occlusion_penalty,
+                                        upper_skip_penalty <= lower_skip_penalty);
+    assign upper_new_beats_skip = pick(upper_match_wins, upper_occlusion_wins,
+                                       upper_match_beats_skip,
+                                       upper_occlusion_beats_skip,
+                                       upper_skip_beats_skip);
+    assign occlusion_beats_skip = upper_new ? upper_new_beats_skip : own_occlusion_beats_skip;
   end
 
-  // Compare the candidates pairwise, lower code first on a tie
-  assign match_wins = (match <= occlusion) && (match <= skip);
-  assign occlusion_wins = !match_wins && (occlusion <= skip);
+  // Choose the winner, lower code first on a tie
+  assign match_wins = match_beats_occlusion && match_beats_skip;
+  assign occlusion_wins = !match_wins && occlusion_beats_skip;
 
   always_comb begin
     if (match_wins) begin
diff -ru a/rtl/row_bucketer.sv b/rtl/row_bucketer.sv
--- a/rtl/row_bucketer.sv	2026-12-23 23:13:00.828211264 +0000
+++ b/rtl/row_bucketer.sv	2026-12-23 23:13:00.832414323 +0000
@@ -54,6 +54,11 @@
   logic store;
   logic [8:0] beat;
   logic [8:0] beat_next;
+  logic [8:0] beat_step;
+  logic slot_open;
+  logic slot_open_after_row;
+  logic ready_held;
+  logic ready_continued;
   logic [8:0] stored;
   logic row_frame_start;
   logic [2:0] write_sequence_q;
@@ -101,13 +106,15 @@
   assign store = accept && point && !stored[8];
 
   // Count beats and stored points of the row
+  assign beat_step = (beat != 9'd511) ? beat + 9'd1 : beat;
+
   always_comb begin
     beat_next = beat;
     if (accept) begin
       if (s_tlast)
         beat_next = '0;
-      else if (beat != 9'd511)
-        beat_next = beat + 9'd1;
+      else
+        beat_next = beat_step;
     end
   end
 
@@ -143,7 +150,8 @@
         slot_count_q[s] <= '0;
       slot_frame_start_q <= '0;
     end else if (accept && s_tlast) begin
-      slot_count_q[write_sequence_q[1:0]] <= stored + 9'(store);
+      // Leave the handshake out of the count, because the enable holds it
+      slot_count_q[write_sequence_q[1:0]] <= (point && !stored[8]) ? stored + 9'd1 : stored;
       slot_frame_start_q[write_sequence_q[1:0]] <= (beat == 9'd0) ? s_tuser : row_frame_start;
     end
   end
@@ -152,11 +160,23 @@
   // TREADY is registered, so the limit is sampled a cycle ahead. It must not
   // fall within a row, but it may fall at a new row because beat 0 is always
   // within it.
+  // The outcome is formed for each way the beat can go, so that the late stream
+  // inputs only select it. A closed row restarts at beat 0, which is always within
+  // the limit.
+  assign slot_open = (write_sequence_q - free_sequence_next) < 3'd4;
+  assign slot_open_after_row = (write_sequence_q + 3'd1 - free_sequence_next) < 3'd4;
+  assign ready_held = slot_open && (beat <= pace_limit);
+  assign ready_continued = slot_open && (beat_step <= pace_limit);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       ready <= 1'b0;
+    else if (!accept)
+      ready <= ready_held;
+    else if (!s_tlast)
+      ready <= ready_continued;
     else
-      ready <= ((write_sequence_next - free_sequence_next) < 3'd4) && (beat_next <= pace_limit);
+      ready <= slot_open_after_row;
   end
 
   assign write_sequence = write_sequence_q;
