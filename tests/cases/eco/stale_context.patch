--- a/rtl/mps_cancel.sv
+++ b/rtl/mps_cancel.sv
@@ -69,6 +69,7 @@
   logic [3:0]  path_count;
   logic [2:0]  read_stage;
   logic [2:0]  tail_stages;
+  logic [8:0]  clip_count;
 
   logic [23:0] multiply_value;
   logic [23:0] multiply_low;
@@ -96,6 +97,7 @@
   logic        compare_window;
   logic [7:0]  compare_hypothesis;
   logic        peak_take;
+  logic        clip_take;
   logic [23:0] peak_next_power;
   logic [7:0]  peak_next_hypothesis;
   logic        path_last;
@@ -201,6 +203,9 @@
     end
   end
 
+  // pass 0 compares the profile itself, so it counts the clipped hypotheses
+  assign clip_take = compare_window & ~subtracting & (result == 24'hFFFFFF);
+
   // Pass 0 multiplies the path power by zero, which must not be unknown. The
   // threshold test is registered with the peak to keep it off the push path.
   always_ff @(posedge gclk or negedge rst_n) begin
@@ -226,12 +231,14 @@
       sweep_count <= '0;
       dump_hypothesis <= '0;
       path_count <= '0;
+      clip_count <= '0;
     end else begin
       unique case (state)
         IDLE: begin
           sweep_count <= '0;
           dump_hypothesis <= '0;
           path_count <= '0;
+          clip_count <= '0;
           if (start) begin
             if (slots == 7'd0) begin
               state <= FINISH;
@@ -255,6 +262,9 @@
           end
         end
         PASS: begin
+          if (clip_take) begin
+            clip_count <= clip_count + 9'd1;
+          end
           if (sweep_count == COMPARE_LAST) begin
             state <= DECIDE;
             sweep_count <= '0;
@@ -304,6 +314,7 @@
     end else begin
       record.kind = RECORD_SEARCH_END;
       record.index = path_count;
+      record.power = 24'(clip_count);
     end
   end
 
