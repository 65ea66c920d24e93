--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -314,9 +314,9 @@
     return warm
 
 
-def finish(case, overrun=False):
+def finish(case, overrun=False, clipped=False):
     case.op(WAIT_SECTION)
-    case.read(m.STATUS, 1 if overrun else 0, mask=0x3)
+    case.read(m.STATUS, (1 if overrun else 0) | (4 if clipped else 0), mask=0x7)
 
 
 # Runs
@@ -521,12 +521,14 @@
     """Thirty-three full-scale slots in one window: the profile saturates at 2^24 - 1.
 
     After a core reset, a second clipped window with the dump is followed by
-    a search with no segment.
+    a search with no segment. STATUS.CLIPPED is read before the first clip,
+    after each clipped search and after the core reset.
     """
     case = Case("saturation", lanes, seed=505)
     offsets = [0, 123, 0, 0]
     codes = [0, 0x0C0FFE, 0, 0]
     configure(case, [1], offsets, codes, seg_offset=16, threshold=0, warm_chips=600, nc_slots=33)
+    case.read(m.STATUS, 0, mask=0x7)
 
     def full_scale(captures):
         # Matched chips at full scale; -1 is sent as -128 so that the clamp matters
@@ -545,7 +547,29 @@
         case.slot_signals[index] = full_scale
     case.slot_rows[-1]["gap"] += 9 * 264 + 2000
     case.at(index, 419)
-    finish(case)
+
+    # Pass 0 clips hypotheses 120 and 121 in consecutive cycles. The wait puts
+    # the core's take of this clearing write in the cycle of 121, where the set
+    # must win. The second section's write, one cycle after its last clip,
+    # shows that this one is not early. Both timings hold only for L = 8, the
+    # run's ring phase of 29.1 ns and the ring frames before them, and keep the
+    # ring node's request at least 3 ns from a clk edge.
+    case.wait_records(33)
+    case.wait_cycles(91)
+    case.write(m.STATUS, 4)
+    finish(case, clipped=True)
+
+    # Writes of 0 to bit 2, a read with bit 2 set in its data bytes and a
+    # write of bit 2 to another register
+    case.write(m.STATUS, 1)
+    case.read(m.STATUS, 4, mask=0x7)
+    case.write(m.STATUS, 0xFFFFFFFB)
+    case.read(m.STATUS, 4, mask=0x7)
+    case.op(RAW_FRAME, a=m.STATUS, b=0x01, c=0, d=0x00000004, status=OK)
+    case.ring_frames += 1
+    case.read(m.STATUS, 4, mask=0x7)
+    case.write(m.THRESHOLD, 4)
+    case.read(m.STATUS, 4, mask=0x7)
 
     # Second section, after a core reset: the count against the search after it
     case.op(CORE_RESET, a=m.THRESHOLD, b=4, c=3, status=NOT_READY)
@@ -563,6 +587,7 @@
     # Tail entry 129 at 0 leaves hypothesis 121 at 2^24 - 1 after pass 1, so
     # a count taken in every pass would give 3.
     case.write(m.TAIL_BASE + 129, 0)
+    case.read(m.STATUS, 0, mask=0x7)
     case.slot(400)
     case.slot(400, sof=True)
     case.slot(400)
@@ -588,7 +613,16 @@
     case.slot_rows[-1]["gap"] = 0
     empty = case.slot(400, accept=False)
     case.at(empty, 300)
+
+    # The wait before rpt_ready rises sets the search's phase against the ring
+    # clock, so that the clearing write below lands in the cycle after the last
+    # clip. Pass 1 finds 2^24 - 1 at hypothesis 121 again, which must not set
+    # CLIPPED.
+    case.wait_cycles(10)
     case.ready(READY_HIGH)
+    case.wait_records(33 + 256)
+    case.wait_cycles(77)
+    case.write(m.STATUS, 4)
 
     # Paths 3 to 7 fill the port and the queue, so the clipped search end waits
     case.wait_records(33 + 256 + 3)
@@ -721,7 +755,7 @@
     case.notes.append("one path in slot %d, the event queue full at slot %d" % (one_path, full))
     finish(case, overrun=True)
     case.write(m.STATUS, 1)
-    case.read(m.STATUS, 0, mask=0x3)
+    case.read(m.STATUS, 0, mask=0x7)
     return case
 
 
