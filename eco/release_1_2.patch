diff -ruN new/rtl/bit_synchronizer.sv src12b/rtl/bit_synchronizer.sv
--- a/rtl/bit_synchronizer.sv	2026-12-23 11:50:38.000000000 +0000
+++ b/rtl/bit_synchronizer.sv	2026-12-23 17:41:38.638975378 +0000
@@ -11,17 +11,20 @@
 
   logic first_stage;
   logic second_stage;
+  logic third_stage;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       first_stage <= RESET_VALUE;
       second_stage <= RESET_VALUE;
+      third_stage <= RESET_VALUE;
     end else begin
       first_stage <= d;
       second_stage <= first_stage;
+      third_stage <= second_stage;
     end
   end
 
-  assign q = second_stage;
+  assign q = third_stage;
 
 endmodule
diff -ruN new/rtl/register_ring.sv src12b/rtl/register_ring.sv
--- a/rtl/register_ring.sv	2026-12-23 15:11:48.013359164 +0000
+++ b/rtl/register_ring.sv	2026-12-23 17:41:38.639414882 +0000
@@ -276,12 +276,13 @@
     busy && !handshake_done |=> $stable(held_clear_status)
   ) else $error("held_clear_status changed in a handshake");
 
-  // The first synchronizer stage saw the request two cycles before the load
+  // The first synchronizer stage saw the request three cycles before the load
   held_stable_at_sample: assert property (
     @(posedge clk) disable iff (!rst_n)
     sample |-> {held_clear_status, held} == $past({held_clear_status, held}, 1)
             && {held_clear_status, held} == $past({held_clear_status, held}, 2)
-  ) else $error("held changed in the two core cycles before the core sampled it");
+            && {held_clear_status, held} == $past({held_clear_status, held}, 3)
+  ) else $error("held changed in the three core cycles before the core sampled it");
 
   // pending takes held only in the first cycle of a request
   pending_loads_on_sample: assert property (
diff -ruN new/rtl/reset_synchronizer.sv src12b/rtl/reset_synchronizer.sv
--- a/rtl/reset_synchronizer.sv	2026-12-23 11:50:38.000000000 +0000
+++ b/rtl/reset_synchronizer.sv	2026-12-23 17:41:38.639473242 +0000
@@ -9,19 +9,22 @@
 
   logic first_stage;
   logic second_stage;
+  logic third_stage;
 
-  // Assert at once, release after two edges
+  // Assert at once, release after three edges
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       first_stage <= 1'b0;
       second_stage <= 1'b0;
+      third_stage <= 1'b0;
     end else begin
       first_stage <= 1'b1;
       second_stage <= first_stage;
+      third_stage <= second_stage;
     end
   end
 
   // Pass the reset pin straight through in test mode
-  assign rst_sync_n = test_mode ? rst_n : second_stage;
+  assign rst_sync_n = test_mode ? rst_n : third_stage;
 
 endmodule
diff -ruN new/tb/cringle_sm_tb.sv src12b/tb/cringle_sm_tb.sv
--- a/tb/cringle_sm_tb.sv	2026-12-23 15:11:48.014604419 +0000
+++ b/tb/cringle_sm_tb.sv	2026-12-23 17:41:38.640237044 +0000
@@ -10,12 +10,21 @@
   localparam int LATENCY_LIMIT = 640;
   localparam int INTERVAL_LIMIT = 300;
   localparam int RING_BITS = 45;
-  localparam real CORE_RESET_NS = 400.0;
-  localparam real RING_RESET_NS = 200.0;
+  localparam real CORE_RESET_NS = 500.0;
+  localparam real RING_RESET_NS = 300.0;
   localparam real SETTLE_NS = 2500.0;
   localparam longint WATCHDOG_CYCLES = 20000;
   localparam int ERROR_LIMIT = 25;
   localparam int CASE_WORDS = 1 << 17;
+  localparam longint HELD_BACK = longint'(1) << 62;
+
+  // Synchronizer timing at the ports, in edges of the receiving clock
+  localparam int CLOSED_EDGES = 4;
+  localparam int IGNORED_EDGES = 4;
+  localparam int STATUS_EDGES = 3;
+  localparam int DROP_FIRST = 2;
+  localparam int DROP_LAST = 8;
+  localparam int CORE_READY_EDGES = 3;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -124,6 +133,12 @@
   longint left_held = 0;
   longint right_held = 0;
 
+  // First beats after a core reset, and the edges of overflowing point beats
+  longint left_first_accept = -1;
+  longint right_first_accept = -1;
+  realtime left_overflow_edge = 0.0;
+  realtime right_overflow_edge = 0.0;
+
   // Output side
   match_beat_t received[$];
   longint last_tready_low_cycle = 0;
@@ -175,6 +190,7 @@
   int ring_reset_index = 0;
   int ring_resets = 0;
   bit ring_ready = 1;
+  bit ring_probing = 0;
 
   // ---------------------------------------------------------------------------
   // Reporting
@@ -297,14 +313,20 @@
     bit match_fire;
     cycle++;
 
-    // reset and the first three edges after its release
-    if ((core_rst_n !== 1'b1 && reset_acted) || (core_rst_n === 1'b1 && edges_since_release < 3)) begin
+    // reset and the closed edges after its release
+    if ((core_rst_n !== 1'b1 && reset_acted) || (core_rst_n === 1'b1 && edges_since_release < CLOSED_EDGES)) begin
       if (s_left_tready !== 1'b0 || s_right_tready !== 1'b0)
-        fail($sformatf("s_left_tready %b s_right_tready %b in core reset or before the third edge after release",
-                       s_left_tready, s_right_tready));
+        fail($sformatf("s_left_tready %b s_right_tready %b in core reset or at edge %0d after its release",
+                       s_left_tready, s_right_tready, edges_since_release + 1));
       if (m_match_tvalid !== 1'b0)
-        fail($sformatf("m_match_tvalid %b in core reset or before the third edge after release", m_match_tvalid));
+        fail($sformatf("m_match_tvalid %b in core reset or at edge %0d after its release", m_match_tvalid,
+                       edges_since_release + 1));
     end else if (core_rst_n === 1'b1) begin
+
+      // an empty block opens both stream ports at the first edge after the closed ones
+      if (edges_since_release == CLOSED_EDGES && reset_acted && (s_left_tready !== 1'b1 || s_right_tready !== 1'b1))
+        fail($sformatf("s_left_tready %b s_right_tready %b at edge %0d after the core reset's release, not open",
+                       s_left_tready, s_right_tready, CLOSED_EDGES + 1));
       if ($isunknown({s_left_tready, s_right_tready, m_match_tvalid}))
         fail("unknown tready or tvalid after reset");
       if (m_match_tvalid === 1'b1 && $isunknown({m_match_tdata, m_match_tuser, m_match_tlast}))
@@ -334,6 +356,18 @@
     if (core_rst_n === 1'b1 && s_right_tvalid === 1'b1 && s_right_tready !== 1'b1)
       right_held++;
 
+    // first beats after a reset, and the edge of a 257th point
+    if (left_fire && left_first_accept < 0)
+      left_first_accept = cycle;
+    if (right_fire && right_first_accept < 0)
+      right_first_accept = cycle;
+    if (left_fire && s_left_tdata[31:21] != 0 && left_rows.current != null &&
+        left_rows.current.points.size() == ROW_POINTS && !left_rows.current.overflow)
+      left_overflow_edge = $realtime + 1.0;
+    if (right_fire && s_right_tdata[31:21] != 0 && right_rows.current != null &&
+        right_rows.current.points.size() == ROW_POINTS && !right_rows.current.overflow)
+      right_overflow_edge = $realtime + 1.0;
+
     // input rows and row pairs
     if (left_fire)
       void'(left_rows.accept(s_left_tdata, s_left_tuser, s_left_tlast, cycle));
@@ -733,6 +767,8 @@
     int index;
     core_rst_n = 1'b1;
     reset_release_cycle = cycle;
+    left_first_accept = -1;
+    right_first_accept = -1;
     index = begin_pending(held_config);
     schedule_settle(index);
   endtask
@@ -771,7 +807,7 @@
     ring_reset_index = begin_pending(RESET_CONFIG);
   endtask
 
-  // Ring operations wait for the fourth edge after the release
+  // Ring operations wait until the ring acts on its controls again
   task automatic ring_reset_pulse(real length_ns = RING_RESET_NS);
     ring_reset_assert();
     ring_resets++;
@@ -782,7 +818,7 @@
     fork
       begin
         automatic int count = ring_resets;
-        repeat (4) @(negedge ring_clk);
+        repeat (IGNORED_EDGES + 1) @(negedge ring_clk);
         if (count == ring_resets)
           ring_ready = 1;
       end
@@ -790,7 +826,7 @@
   endtask
 
   task automatic wait_ring_ready();
-    while (!ring_ready)
+    while (!ring_ready || ring_probing)
       @(negedge ring_clk);
   endtask
 
@@ -836,6 +872,107 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Ring timing
+
+  // ring_clk rises at 50 ns and every 100 ns after
+  function automatic realtime next_ring_edge(realtime after);
+    return 50.0 + 100.0 * ($floor((after - 50.0) / 100.0) + 1.0);
+  endfunction
+
+  task automatic wait_until(realtime moment);
+    if (moment > $realtime)
+      #(moment - $realtime);
+  endtask
+
+  // Drive a control at each of the first ring_clk edges after ring_rst_n rises, then
+  // shift the register out. The ring must ignore IGNORED_EDGES edges and act on the next.
+  // With shift_last the last ignored edge captures and the acting one shifts in a 1,
+  // else the last ignored edge shifts in a 1 and the acting one captures.
+  task automatic probe_ring_release(realtime released, bit shift_last, string label,
+      logic [RING_BITS-1:0] wanted);
+    realtime edge_time = next_ring_edge(released);
+    logic [RING_BITS-1:0] word;
+    ring_probing = 1;
+    if (edge_time - released < 10.0 || $realtime > edge_time - 10.0)
+      fail($sformatf("bench: %s: ring_rst_n released %0.1f ns before a ring_clk edge", label, edge_time - released));
+
+    // capture, update and shift in turn, then the last ignored edge and the acting one
+    for (int n = 1; n <= IGNORED_EDGES + 1; n++) begin
+      int kind = n % 3;
+      if (n == IGNORED_EDGES)
+        kind = shift_last ? 1 : 0;
+      else if (n == IGNORED_EDGES + 1)
+        kind = shift_last ? 0 : 1;
+      wait_until(edge_time - 45.0);
+      ring_capture = (kind == 1);
+      ring_update = (kind == 2);
+      ring_shift = (kind == 0);
+      ring_sdi = 1'b1;
+      edge_time += 100.0;
+    end
+
+    // read the register out
+    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
+      wait_until(edge_time - 45.0);
+      word[bit_index] = ring_sdo;
+      ring_capture = 1'b0;
+      ring_update = 1'b0;
+      ring_shift = (bit_index < RING_BITS - 1);
+      ring_sdi = 1'b0;
+      edge_time += 100.0;
+    end
+    ring_probing = 0;
+
+    if (word !== wanted) begin
+      fail($sformatf("%s: controls at the first %0d ring_clk edges after the release left the shift register at %h, expected %h",
+                     label, IGNORED_EDGES + 1, word, wanted));
+      $display("    expected %s", status_text(wanted));
+      $display("    received %s", status_text(word));
+    end else begin
+      string action = "captured the reset values";
+      if (shift_last)
+        action = "shifted";
+      note($sformatf("%s: ring ignored its controls at %0d ring_clk edges after the release and %s at edge %0d",
+                     label, IGNORED_EDGES, action, IGNORED_EDGES + 1));
+    end
+  endtask
+
+  // Both resets from just after a core_clk edge, placed so that ring_rst_n rises clear
+  // of a ring_clk edge. Returns at the core release with the ring probe still running.
+  task automatic both_resets_probed(bit shift_last, string label, logic [RING_BITS-1:0] wanted);
+    realtime released;
+    do
+      @(posedge core_clk);
+    while (next_ring_edge($realtime + 0.25 + RING_RESET_NS) - ($realtime + 0.25 + RING_RESET_NS) < 20.0);
+    #0.25;
+    released = $realtime + RING_RESET_NS;
+    ring_probing = 1;
+    fork
+      both_resets_now();
+      begin
+        automatic realtime moment = released;
+        automatic string name = label;
+        automatic logic [RING_BITS-1:0] expected_word = wanted;
+        automatic bit shifting = shift_last;
+        wait_until(moment);
+        probe_ring_release(moment, shifting, name, expected_word);
+      end
+    join_any
+  endtask
+
+  // The first beats offered from the core reset's release go in at the first open edge
+  task automatic check_first_beats(string label);
+    longint wanted = reset_release_cycle + CLOSED_EDGES + 1;
+    if (left_first_accept != wanted || right_first_accept != wanted)
+      fail($sformatf("%s: first beats taken at core_clk edges %0d (left) and %0d (right) after the release, expected %0d",
+                     label, left_first_accept - reset_release_cycle, right_first_accept - reset_release_cycle,
+                     CLOSED_EDGES + 1));
+    else
+      note($sformatf("%s: first beats on both streams taken at core_clk edge %0d after the release", label,
+                     CLOSED_EDGES + 1));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Register ring
 
   task automatic ring_shift_in(logic [RING_BITS-1:0] word);
@@ -1348,6 +1485,124 @@
     ready_mode = READY_ALWAYS;
   endtask
 
+  // Two overflowing rows whose last points go in one ring cycle apart. A capture at the
+  // STATUS_EDGES-th ring_clk edge after a flag is set reads the old value and the next
+  // capture reads the flag, so one capture sees the earlier flag and not the later one.
+  task automatic check_status_latency(bit left_first);
+    string first_name = "right";
+    string second_name = "left";
+    logic [31:0] left[$];
+    logic [31:0] right[$];
+    logic [RING_BITS-1:0] word;
+    realtime edge_time;
+    realtime capture_edge;
+    realtime first_edge;
+    realtime second_edge;
+    if (left_first) begin
+      first_name = "left";
+      second_name = "right";
+    end
+    write_configuration(held_config, 1);
+
+    // all but the 257th point of each row
+    row_maker::make_scene(random, ROW_POINTS + 1, ROW_POINTS + 1, 0, 40, 10, left, right);
+    push_pair(left, right, 0, 0);
+    left_queue[left_queue.size() - 1].not_before = HELD_BACK;
+    right_queue[right_queue.size() - 1].not_before = HELD_BACK;
+    while (left_queue.size() > 1 || right_queue.size() > 1 || left_presented || right_presented)
+      @(posedge core_clk);
+    left_overflow_edge = 0.0;
+    right_overflow_edge = 0.0;
+
+    // release the first 257th point just after a ring_clk edge, the second one a cycle later
+    edge_time = next_ring_edge($realtime + 20.0);
+    wait_until(edge_time + 5.0);
+    @(posedge core_clk);
+    if (left_first)
+      left_queue[0].not_before = 0;
+    else
+      right_queue[0].not_before = 0;
+    wait_until(edge_time + 105.0);
+    @(posedge core_clk);
+    if (left_first)
+      right_queue[0].not_before = 0;
+    else
+      left_queue[0].not_before = 0;
+
+    // capture at edge STATUS_EDGES + 1 of the first flag's and STATUS_EDGES of the second's
+    capture_edge = edge_time + 100.0 * (STATUS_EDGES + 1);
+    wait_until(capture_edge - 95.0);
+    ring_read(word);
+    first_edge = left_first ? left_overflow_edge : right_overflow_edge;
+    second_edge = left_first ? right_overflow_edge : left_overflow_edge;
+    if (first_edge < edge_time + 5.0 || first_edge > edge_time + 50.0 || second_edge < edge_time + 105.0 ||
+        second_edge > edge_time + 150.0)
+      fail($sformatf("bench: 257th points taken %0.1f and %0.1f ns after ring_clk edge %0.1f, not in the planned cycles",
+                     first_edge - edge_time, second_edge - edge_time, edge_time));
+    if (word[41] !== left_first || word[42] !== !left_first)
+      fail($sformatf("status latency: a capture %0d ring_clk edges after the %s overflow and %0d after the %s one read left_overflow %b right_overflow %b, expected %b %b",
+                     STATUS_EDGES + 1, first_name, STATUS_EDGES, second_name, word[41], word[42], left_first, !left_first));
+    else
+      note($sformatf("status latency: the %s overflow read at ring_clk edge %0d after it was set, the %s one not yet at edge %0d",
+                     first_name, STATUS_EDGES + 1, second_name, STATUS_EDGES));
+    if (word[39:0] !== held_config || word[44:43] !== {model_update_dropped, 1'b0} || word[40] !== 1'b0)
+      fail($sformatf("status latency: readback %s", status_text(word)));
+    wait_quiet();
+  endtask
+
+  // A second update in each ring cycle after a taken one. It is dropped, and sets
+  // update_dropped, from cycle DROP_FIRST to DROP_LAST; in cycle 1 the request has not
+  // risen yet, so that update is taken and only loads the same value again.
+  task automatic update_window_sweep(match_config_t value);
+    logic [RING_BITS-1:0] first_word = {4'b0000, 1'b1, value};
+    logic [RING_BITS-1:0] second_word = {1'b1, first_word[RING_BITS-1:1]};
+    match_config_t second = second_word[39:0];
+    logic [31:0] left[$];
+    logic [31:0] right[$];
+    for (int offset = 1; offset <= DROP_LAST + 2; offset++) begin
+      bit dropped = (offset >= DROP_FIRST && offset <= DROP_LAST);
+      match_config_t final_value = (dropped || offset == 1) ? value : second;
+      string outcome = dropped ? "dropped" : "taken";
+      int index;
+
+      // the first update clears the flags, so that update_dropped starts at 0
+      wait_quiet();
+      ring_shift_in(first_word);
+      ring_pulse_update(value, index);
+
+      // one shift makes the second value differ, then the second update
+      if (offset > 1) begin
+        ring_shift = 1'b1;
+        ring_sdi = 1'b1;
+        @(negedge ring_clk);
+        ring_shift = 1'b0;
+        ring_sdi = 1'b0;
+        repeat (offset - 2) @(negedge ring_clk);
+      end
+      ring_update = 1'b1;
+      if (!dropped && offset > 1) begin
+        index = begin_pending(second);
+        held_config = second;
+      end
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+      #(SETTLE_NS);
+      settle_pending(index);
+      model_left_overflow = 0;
+      model_right_overflow = 0;
+      model_misaligned = 0;
+      model_update_dropped = dropped;
+      check_ring_word($sformatf("second update %0d ring cycle(s) after the first, %s", offset, outcome),
+                      {dropped, 4'b0000, final_value});
+
+      // a frame that tells the two values apart
+      if (offset > 1) begin
+        make_sensitive_row(40, final_value, (final_value == value) ? second : value, left, right);
+        push_pair(left, right, 1, 1);
+      end
+    end
+  endtask
+
   task automatic test_config();
     match_config_t first = make_config(1, 40, 8, 300, 12);
     match_config_t second = make_config(2, 70, 3, 150, 30);
@@ -1476,17 +1731,29 @@
       push_pair(left, right, row == 0, row == 0);
     end
 
-    // each reset against every ring bit away from its reset value
+    // status flags reach the ring after STATUS_EDGES ring_clk edges
+    note("status flag latency");
+    check_status_latency(1);
+    check_status_latency(0);
+
+    // an update in each ring cycle of another's handshake
+    note("second update in each ring cycle of a handshake");
+    update_window_sweep(make_config(2, 50, 5, 700, 16));
+
+    // each reset against every ring bit away from its reset value. The capture at the
+    // first acting edge after a ring reset reads the reset values and no flag, because
+    // the status synchronizers still hold their reset value then.
     note("every configuration bit and status flag away from its reset value, then each reset");
     set_every_bit(~RESET_CONFIG);
     check_ring_word("every bit away from its reset value", {4'b1111, 1'b0, ~RESET_CONFIG});
     ring_reset_pulse();
+    probe_ring_release($realtime, 0, "ring reset alone, every bit set", {5'b00000, RESET_CONFIG});
     check_ring_word("after a ring reset alone", {1'b0, 3'b111, 1'b0, RESET_CONFIG});
     set_every_bit(~RESET_CONFIG);
     core_reset_pulse();
     check_ring_word("after a core reset alone", {1'b1, 3'b000, 1'b0, ~RESET_CONFIG});
     set_every_bit(~RESET_CONFIG);
-    both_resets_pulse();
+    both_resets_probed(0, "both resets, every bit set", {5'b00000, RESET_CONFIG});
     check_ring_word("after both resets", {5'b00000, RESET_CONFIG});
   endtask
 
@@ -1607,6 +1874,82 @@
     end
   endtask
 
+  // The core reset falls lead ns before ring_clk edge position, counted from an update
+  // at edge 0, and a second update, one shift on, comes at edge 2. The ring sees the
+  // core in reset CORE_READY_EDGES edges late, so its request rises at edge 1 unless
+  // the reset fell before edge 1 - CORE_READY_EDGES. The second update is then taken;
+  // otherwise the request waits for the core to leave reset and the update is dropped.
+  // From position -6 on, the reset is still seen at edge 1 - CORE_READY_EDGES.
+  task automatic core_reset_near_update(int position, realtime lead, match_config_t value);
+    bit taken = (position <= 1 - CORE_READY_EDGES);
+    logic [RING_BITS-1:0] first_word = {5'b00000, value};
+    logic [RING_BITS-1:0] second_word = {1'b1, first_word[RING_BITS-1:1]};
+    match_config_t second = second_word[39:0];
+    match_config_t final_value = taken ? second : value;
+    string outcome = taken ? "taken" : "dropped";
+    string label = $sformatf("core reset %0.0f ns before edge %0d of an update, second update %s", lead, position,
+                             outcome);
+    logic [31:0] left[$];
+    logic [31:0] right[$];
+    realtime edge_time;
+    bit released = 0;
+    int errors;
+    int index;
+
+    if (model_update_dropped)
+      write_configuration(held_config, 1);
+    wait_quiet();
+    ring_shift_in(first_word);
+
+    // the reset, at least 800 ns ahead of the first update
+    edge_time = next_ring_edge($realtime + 800.0);
+    fork
+      begin
+        automatic realtime moment = edge_time + 100.0 * position - lead;
+        wait_until(moment);
+        core_reset_pulse_here();
+        released = 1;
+      end
+    join_none
+
+    // first update at edge 0, a shift at edge 1, the second update at edge 2
+    wait_until(edge_time - 45.0);
+    ring_update = 1'b1;
+    index = begin_pending(value);
+    held_config = value;
+    wait_until(edge_time + 55.0);
+    ring_update = 1'b0;
+    ring_shift = 1'b1;
+    ring_sdi = 1'b1;
+    wait_until(edge_time + 155.0);
+    ring_shift = 1'b0;
+    ring_sdi = 1'b0;
+    ring_update = 1'b1;
+    if (taken) begin
+      index = begin_pending(second);
+      held_config = second;
+    end else begin
+      model_update_dropped = 1;
+    end
+    wait_until(edge_time + 255.0);
+    ring_update = 1'b0;
+
+    while (!released)
+      @(posedge core_clk);
+    #(SETTLE_NS);
+    settle_pending(pending_high);
+    errors = error_count;
+    check_ring_word(label, {!taken, 4'b0000, final_value});
+
+    // write the ring again after a wrong readback, so that the next position starts clean
+    if (error_count != errors)
+      write_configuration(held_config, 1);
+
+    // a frame that tells the two values apart
+    make_sensitive_row(40, final_value, taken ? value : second, left, right);
+    push_pair(left, right, 1, 1);
+  endtask
+
   task automatic test_resets();
     match_config_t held_first = make_config(2, 45, 7, 500, 14);
     match_config_t held_second = make_config(1, 80, 3, 250, 33);
@@ -1617,7 +1960,6 @@
     logic [29:0] separated;
     logic [31:0] left[$];
     logic [31:0] right[$];
-    logic [RING_BITS-1:0] word;
     int index;
     exact_frames = 0;
     power_up();
@@ -1639,13 +1981,14 @@
       push_pair(left, right, 0, 0);
     end
     #(SETTLE_NS);
+    check_first_beats("core reset alone");
     for (int row = 0; row < 3; row++) begin
       make_random_scene(10, 100, 10, 100, 40, 15, left, right);
       push_pair(left, right, row == 0, row == 0);
     end
     check_status("after the core reset");
 
-    // ring reset alone in mid-traffic, with controls in the first three ring cycles
+    // ring reset alone in mid-traffic, with a control at each edge from the release
     note("ring reset alone in mid-traffic");
     for (int row = 0; row < 8; row++) begin
       make_random_scene(60, 256, 60, 256, 40, 15, left, right);
@@ -1654,26 +1997,7 @@
     wait_frame_started();
     @(negedge ring_clk);
     ring_reset_pulse();
-    ring_capture = 1'b1;
-    @(negedge ring_clk);
-    ring_capture = 1'b0;
-    ring_update = 1'b1;
-    @(negedge ring_clk);
-    ring_update = 1'b0;
-    ring_shift = 1'b1;
-    ring_sdi = 1'b1;
-    @(negedge ring_clk);
-    ring_sdi = 1'b0;
-    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
-      word[bit_index] = ring_sdo;
-      ring_shift = (bit_index < RING_BITS - 1);
-      @(negedge ring_clk);
-    end
-    ring_shift = 1'b0;
-    if (word !== '0)
-      fail($sformatf("ring acted on controls in the first three cycles after ring reset: shift register %h", word));
-    else
-      note("ring ignored controls in the first three cycles after its reset");
+    probe_ring_release($realtime, 1, "ring reset alone", {1'b1, 44'd0});
     wait_frame_started();
     #(SETTLE_NS);
     for (int row = 0; row < 3; row++) begin
@@ -1691,12 +2015,13 @@
     end
     wait_pairs(2);
     wait_partial_row();
-    both_resets_pulse();
+    both_resets_probed(1, "both resets", {1'b1, 44'd0});
     for (int row = 0; row < 3; row++) begin
       make_sensitive_row(40, RESET_CONFIG, held_second, left, right, int'(RESET_CONFIG.disparity_max) + 4);
       push_pair(left, right, row == 1, row == 1);
     end
     #(SETTLE_NS);
+    check_first_beats("both resets");
     for (int row = 0; row < 2; row++) begin
       make_random_scene(10, 100, 10, 100, 60, 15, left, right);
       push_pair(left, right, row == 0, row == 0);
@@ -1762,6 +2087,20 @@
       #(SETTLE_NS);
       wait_cycles(200);
     end
+
+    // both resets in each ring cycle of a handshake from the reset values
+    note("both resets in each ring cycle of a handshake");
+    for (int offset = 0; offset < 12; offset++) begin
+      int new_index;
+      wait_cycles(150);
+      ring_shift_in({5'b00000, new_config});
+      ring_pulse_update(new_config, new_index);
+      #(100.0 * offset + ((offset % 2 == 1) ? 45.0 : 95.0) - 50.0);
+      both_resets_now();
+      note($sformatf("both resets %0d ring cycle(s) into the handshake", offset));
+      #(SETTLE_NS);
+      wait_cycles(200);
+    end
     feeder_running = 0;
     wait_quiet();
     begin
@@ -1775,6 +2114,14 @@
     end
     check_status("after the handshake resets");
 
+    // core reset in each ring cycle around an update
+    note("core reset in each ring cycle around an update");
+    for (int position = -6; position <= 9; position++)
+      core_reset_near_update(position, (position % 2 == 0) ? 90.0 : 10.0,
+                             (position % 2 == 0) ? held_first : held_second);
+    core_reset_near_update(-2, 10.0, held_first);
+    core_reset_near_update(-1, 90.0, held_second);
+
     // updates while the core is in reset: the last one wins
     note("updates while the core is in reset");
     @(posedge core_clk);
