--- a/rtl/mps_cancel.sv
+++ b/rtl/mps_cancel.sv
@@ -69,7 +69,7 @@
   logic [3:0]  path_count;
   logic [2:0]  read_stage;
   logic [2:0]  tail_stage;
-  logic [8:0]  clip_count;
+  logic [7:0]  clip_count;
 
   logic [23:0] multiply_value;
   logic [23:0] multiply_low;
@@ -263,7 +263,7 @@
         end
         PASS: begin
           if (clip_take) begin
-            clip_count <= clip_count + 9'd1;
+            clip_count <= clip_count + 8'd1;
           end
           if (sweep_count == COMPARE_LAST) begin
             state <= DECIDE;
