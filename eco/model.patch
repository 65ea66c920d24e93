--- a/model/mps_model.py
+++ b/model/mps_model.py
@@ -417,4 +417,5 @@
             paths = search(profile, self.tail, window.threshold)
             for n, (delay, power) in enumerate(paths):
                 records.append((record(PATH, user, count, n, delay, power), 0))
-            records.append((record(SEARCH_END, user, count, len(paths)), 0))
+            clipped = int(np.count_nonzero(profile == PROFILE_MAX))
+            records.append((record(SEARCH_END, user, count, len(paths), 0, clipped), 0))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -518,7 +518,11 @@
 
 
 def case_saturation(lanes):
-    """Thirty-three full-scale slots in one window: the profile saturates at 2^24 - 1."""
+    """Thirty-three full-scale slots in one window: the profile saturates at 2^24 - 1.
+
+    After a core reset, a second clipped window with the dump is followed by
+    a search with no segment.
+    """
     case = Case("saturation", lanes, seed=505)
     offsets = [0, 123, 0, 0]
     codes = [0, 0x0C0FFE, 0, 0]
@@ -542,6 +546,56 @@
     case.slot_rows[-1]["gap"] += 9 * 264 + 2000
     case.at(index, 419)
     finish(case)
+
+    # Second section, after a core reset: the count against the search after it
+    case.op(CORE_RESET, a=m.THRESHOLD, b=4, c=3, status=NOT_READY)
+    case.ring_frames += 2
+    case.new_section()
+
+    # Reset window of four slots, in which user 1 is set up and aligned again
+    first = case.slot(400, sof=True, gap=600)
+    case.at(first, 399)
+    case.write(m.code_num_addr(1), codes[1], retry=True)
+    case.write(m.user_offset_addr(1), offsets[1])
+    case.write(m.NC_SLOTS, 33)
+    case.write(m.SEG_OFFSET, 16)
+    case.write(m.CTRL, 0x12)
+    # Tail entry 129 at 0 leaves hypothesis 121 at 2^24 - 1 after pass 1, so
+    # a count taken in every pass would give 3.
+    case.write(m.TAIL_BASE + 129, 0)
+    case.slot(400)
+    case.slot(400, sof=True)
+    case.slot(400)
+
+    # Clipped window with the dump
+    period = user_cycles(lanes) + 200
+    clipped = []
+    for _ in range(33):
+        index = case.slot(400, gap=period - 400)
+        case.slot_signals[index] = full_scale
+        clipped.append(index)
+    case.at(clipped[1], 100)
+    case.write(m.NC_SLOTS, 1)
+    # rpt_ready drops after 26 correlation done records. The next five fill
+    # the port and the queue, so the engine holds the second last segment,
+    # and the last one waits in the other buffer.
+    case.wait_records(26)
+    case.ready(READY_LOW)
+
+    # The next window's only slot comes at once and finds both buffers full.
+    # Its search has no segment and follows the clipped search, so its count
+    # must be 0.
+    case.slot_rows[-1]["gap"] = 0
+    empty = case.slot(400, accept=False)
+    case.at(empty, 300)
+    case.ready(READY_HIGH)
+
+    # Paths 3 to 7 fill the port and the queue, so the clipped search end waits
+    case.wait_records(33 + 256 + 3)
+    case.ready(READY_LOW)
+    case.wait_cycles(1600)
+    case.ready(READY_HIGH)
+    finish(case, overrun=True)
     return case
 
 
