diff -ruN new/rtl/bit_synchronizer.sv src12/rtl/bit_synchronizer.sv
--- a/rtl/bit_synchronizer.sv	2026-12-23 11:50:38.000000000 +0000
+++ b/rtl/bit_synchronizer.sv	2026-12-23 15:15:51.917128784 +0000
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
diff -ruN new/rtl/register_ring.sv src12/rtl/register_ring.sv
--- a/rtl/register_ring.sv	2026-12-23 15:11:48.013359164 +0000
+++ b/rtl/register_ring.sv	2026-12-23 15:15:51.917490041 +0000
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
diff -ruN new/rtl/reset_synchronizer.sv src12/rtl/reset_synchronizer.sv
--- a/rtl/reset_synchronizer.sv	2026-12-23 11:50:38.000000000 +0000
+++ b/rtl/reset_synchronizer.sv	2026-12-23 15:15:51.917360659 +0000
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
