--- a/tb/mps_tb.sv
+++ b/tb/mps_tb.sv
@@ -4,7 +4,7 @@
 module mps_tb;
 
   localparam int MaxSlots = 256;
-  localparam int MaxSegments = 48;
+  localparam int MaxSegments = 72;
   localparam int SegmentChips = 384;
   localparam int MaxRecords = 8192;
   localparam int MaxScript = 2048;
@@ -706,7 +706,7 @@
   task automatic load_case();
     string directory;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    directory = {"tests/cases/", test_name, "/"};
+    directory = {"build/eco/src/tests/cases/", test_name, "/"};
     $readmemh({directory, "header.hex"}, header);
     if (header[0] !== 32'h4D50_5301) begin
       $display("BENCH FAIL case %s not found or unreadable", test_name);
