--- a/rtl/mps.sv
+++ b/rtl/mps.sv
@@ -56,6 +56,7 @@
   logic                          window_start;
   logic                          segment_accept;
   logic                          segment_drop;
+  logic                          cancel_clip;
   logic                          segment_last;
   logic                          segment_buffer;
   logic [5:0]                    segment_position;
@@ -193,6 +194,7 @@
     .user_write   (user_write),
     .aligned      (aligned),
     .overrun      (segment_drop),
+    .clipped      (cancel_clip),
     .searching    (searching),
     .tail_valid   (tail_valid),
     .tail_write   (tail_write),
@@ -378,6 +380,7 @@
     .record_push       (search_push),
     .record            (search_record),
     .dumping           (search_claim),
+    .clip_take         (cancel_clip),
     .host_tail_valid   (tail_valid),
     .host_tail_write   (tail_write),
     .host_tail_address (tail_address),
--- a/rtl/mps_cancel.sv
+++ b/rtl/mps_cancel.sv
@@ -36,6 +36,7 @@
   output logic        record_push,
   output record_t     record,
   output logic        dumping,
+  output logic        clip_take,
 
   // tail memory, shared with the register file
   input  logic        host_tail_valid,
@@ -97,7 +98,6 @@
   logic        compare_window;
   logic [7:0]  compare_hypothesis;
   logic        peak_take;
-  logic        clip_take;
   logic [23:0] peak_next_power;
   logic [7:0]  peak_next_hypothesis;
   logic        path_last;
--- a/rtl/mps_regs.sv
+++ b/rtl/mps_regs.sv
@@ -31,6 +31,7 @@
   // status
   input  logic [USERS-1:0]      aligned,
   input  logic                  overrun,
+  input  logic                  clipped,
   input  logic                  searching,
 
   // tail memory
@@ -49,6 +50,7 @@
 
   logic        gclk;
   logic        overrun_flag;
+  logic        clipped_flag;
   logic [2:0]  tail_wait;
 
   logic        select_id;
@@ -172,6 +174,16 @@
     end
   end
 
+  // sticky clipped flag, set when pass 0 reads a profile value of 2^24 - 1,
+  // cleared by writing 1 to bit 2; a set wins over a clear in the same cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped_flag <= 1'b0;
+    end else begin
+      clipped_flag <= clipped | (clipped_flag & ~(write_enable & select_status & host_wdata[2]));
+    end
+  end
+
   // read data
   always_comb begin
     read_value = '0;
@@ -191,7 +203,7 @@
       read_value[23:0] = threshold;
     end
     if (select_status) begin
-      read_value[1:0] = {searching, overrun_flag};
+      read_value[2:0] = {clipped_flag, searching, overrun_flag};
     end
     if (select_code_number) begin
       read_value[23:0] = code_number[user_index];
