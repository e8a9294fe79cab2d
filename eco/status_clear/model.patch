diff --git a/model/fb_model.py b/model/fb_model.py
index 363bb64..db107ac 100644
--- a/model/fb_model.py
+++ b/model/fb_model.py
@@ -26,6 +26,7 @@ OP_WORD = 0x0
 OP_STEP = 0x1
 OP_BURST = 0x2
 OP_WAIT = 0x3
+OP_READ = 0x4
 OP_END = 0xF
 
 MISS_LIMIT = (1 << 24) - 1
@@ -288,6 +289,7 @@ class Result:
     step_errors: int
     packet_errors: int
     script: list = field(default_factory=list)
+    reads: list = field(default_factory=list)
 
     @property
     def beat_count(self):
@@ -343,6 +345,7 @@ class Block:
         self.misses = 0
         self.step_errors = 0
         self.packet_errors = 0
+        self.reads = []
 
     # Ingest
 
@@ -529,6 +532,13 @@ class Block:
         while self.held:
             self._complete_issuing()
 
+    def _read_status(self):
+        """Counts since the previous read, saturated within the interval, then cleared."""
+        self.reads.append((self.misses, self.step_errors, self.packet_errors))
+        self.misses = 0
+        self.step_errors = 0
+        self.packet_errors = 0
+
     def next_frame_threshold(self):
         """Beats to wait for so that every earlier frame has started."""
         return max(0, (len(self.frames) - 1) * SEGMENTS + 1)
@@ -543,8 +553,10 @@ class Block:
         """Run a list of (op, value) items and return the expected output.
 
         A step or burst value of None or "idle" is resolved to the beat
-        threshold for back-to-back or idle operation, and the resolved
-        script is returned with the result.
+        threshold for back-to-back or idle operation, a read to the beats
+        of every frame so far, and the resolved script is returned with the
+        result. Each read clears the counters, so the final counts are
+        those since the last read.
         """
         resolved = []
         for op, value in script:
@@ -569,6 +581,10 @@ class Block:
                 value = (count, threshold)
             elif op == OP_WAIT:
                 self._wait_words()
+            elif op == OP_READ:
+                self._drain()
+                self._read_status()
+                value = self.idle_threshold()
             elif op == OP_END:
                 self._drain()
             else:
@@ -580,7 +596,7 @@ class Block:
             raise ScriptError("script has no end")
 
         return Result(self.frames, self.misses, self.step_errors,
-                      self.packet_errors, resolved)
+                      self.packet_errors, resolved, self.reads)
 
     def _threshold(self, value):
         if value is None:
@@ -604,7 +620,7 @@ def encode_item(op, value):
     elif op == OP_BURST:
         count, threshold = value
         payload = (count & 0xFFFF) | ((threshold & 0xFFFFFFFF) << 16)
-    elif op == OP_WAIT:
+    elif op in (OP_WAIT, OP_READ):
         payload = value & 0xFFFFFFFF
     else:
         payload = 0
@@ -618,7 +634,7 @@ def decode_item(line):
         return op, payload
     if op == OP_BURST:
         return op, (payload & 0xFFFF, (payload >> 16) & 0xFFFFFFFF)
-    if op in (OP_STEP, OP_WAIT):
+    if op in (OP_STEP, OP_WAIT, OP_READ):
         return op, payload & 0xFFFFFFFF
     return op, None
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9e9b3f1..13c8d39 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -59,6 +59,9 @@ class Script:
     def pause(self, cycles):
         self.items.append((fb.OP_WAIT, cycles))
 
+    def read(self):
+        self.items.append((fb.OP_READ, None))
+
     def end(self):
         self.items.append((fb.OP_END, None))
 
@@ -671,6 +674,41 @@ def case_error_strip():
     return script, "A STRIP, with new registers, grid and row length, sent right after the last step of a strip whose two frames are still held; it must wait, and those frames keep the old configuration."
 
 
+def case_status_reads():
+    script = Script()
+    strip = _span_strip(_span_limit() + 8)
+    strip.place_rows(1)
+    strip.place_windows([0, 1])
+    rng = random.Random(1111)
+
+    # Errors in short intervals, read back to back
+    for _ in range(3):
+        script.word(0x80 << 56)
+    script.read()
+    script.read()
+
+    # Both 8-bit counters saturate within one interval
+    for _ in range(260):
+        script.word(0x00)
+    script.burst(300)
+    script.read()
+    script.word(0x00)
+    script.burst(2)
+    script.read()
+
+    # One read after each frame, whose lanes past the window miss
+    strip.send_setup(script, 2)
+    strip.send_rows(script, rng, strip.reach(0).row_high)
+    script.step()
+    script.read()
+    strip.feed(script, rng, 1)
+    script.step()
+    script.read()
+    script.word(0x00)
+    script.end()
+    return script, "BLOCK_STATUS read between the events: three malformed headers, a read back to back, 260 malformed headers and 300 steps with no strip (both counters saturate in one interval), one header and two steps, then one read after each of two frames whose lanes past the window miss, and a header after the last read."
+
+
 # Name, builder and the misses expected: 0, "some", or a list by LANES
 CASES = [
     ("workload", case_workload, 0),
@@ -688,6 +726,7 @@ CASES = [
     ("error_headers", case_error_headers, 0),
     ("error_steps", case_error_steps, 0),
     ("error_strip", case_error_strip, 0),
+    ("status_reads", case_status_reads, "some"),
 ]
 
 
@@ -707,7 +746,7 @@ def render(case, lanes, description, result):
     summary = "\n".join(
         f"frame {f.index}: strip {f.strip}, position {f.position}, {f.misses} misses"
         for f in result.frames)
-    return {
+    files = {
         "generated.txt": (
             f"Generated by {COMMAND}; do not edit.\n"
             f"Case {case} for LANES = {lanes}.\n{description}\n\n"
@@ -719,20 +758,30 @@ def render(case, lanes, description, result):
         "frames.hex": "".join(beat + "\n" for beat in frames),
         "expect.hex": "".join(f"{value:08x}\n" for value in counts),
     }
+    if result.reads:
+        files["reads.hex"] = "".join(f"{misses:08x}{steps:08x}{packets:08x}\n"
+                                     for misses, steps, packets in result.reads)
+        files["generated.txt"] += "".join(
+            f"read {k}: {misses} misses, {steps} step errors, {packets} packet errors\n"
+            for k, (misses, steps, packets) in enumerate(result.reads))
+    return files
 
 
 def check_misses(lanes, expected, result):
     if isinstance(expected, dict):
         expected = expected[lanes]
+    misses = result.misses + sum(read[0] for read in result.reads)
     if expected == "some":
-        return result.misses > 0
-    return result.misses == expected
+        return misses > 0
+    return misses == expected
 
 
 def same_result(first, second):
     if (first.misses, first.step_errors, first.packet_errors) != \
             (second.misses, second.step_errors, second.packet_errors):
         return False
+    if first.reads != second.reads:
+        return False
     if len(first.frames) != len(second.frames):
         return False
     return all(a.misses == b.misses and np.array_equal(a.slices, b.slices)
diff --git a/model/README.rst b/model/README.rst
index 450861c..ccb537a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -3,7 +3,8 @@ Aurochs-FB reference model
 
 The reference model computes, bit for bit, the frames that Aurochs-FB sends
 for an ordered script of ingest words and step strobes, and the final values
-of its miss, step error and packet error counters. It works at transaction
+of its miss, step error and packet error counters at every BLOCK_STATUS read
+that the script asks for. It works at transaction
 level, so it has no cycle timing. Every lane is computed as *Aurochs-FB
 interface* (sections Segment base and step, and Lanes, window and ring)
 defines it, with two's complement wrap at the stated widths, arithmetic shifts
@@ -64,6 +65,9 @@ file                contents
                     is lane ``i`` of partition ``p``
 ``expect.hex``      five lines: frame count, beat count, misses, step errors
                     and packet errors, each as 8 hex digits
+``reads.hex``       only in a case that reads BLOCK_STATUS, one line a read:
+                    misses, step errors and packet errors, each as 8 hex
+                    digits
 ``lanes.txt``       the ``LANES`` value of the case, in decimal
 ``generated.txt``   the generating command, what the case covers, and the
                     step position and miss count of each frame
@@ -83,6 +87,10 @@ op   name      what the testbench does
                payload bits 47:16, then pulses ``stage_step`` on N
                consecutive cycles, N in bits 15:0
 3    wait      waits the number of ``clk`` cycles in bits 31:0
+4    read      waits until it has received the number of beats in bits
+               31:0, which is every beat of the frames so far, then reads
+               BLOCK_STATUS and compares it with the next line of
+               ``reads.hex``
 F    end       the script ends, and the testbench waits for the remaining
                beats and then reads the counters
 ==== ========= ===============================================================
@@ -97,9 +105,12 @@ threshold is the beat count of every earlier frame. A burst always waits for
 an idle block. The expected beats hold for any pattern of ``frame_ready``,
 and the frames are compared in order from beat 0 of the script.
 
-The counters in ``expect.hex`` are the values that BLOCK_STATUS gives once
-the last beat has left. They saturate as BLOCK_STATUS does, although no case
-comes near that.
+Each BLOCK_STATUS snapshot clears the counters, so a read gives the events
+since the read before it, each counter saturated within that interval. The
+counters in ``expect.hex`` are the values that BLOCK_STATUS gives once the
+last beat has left, counted from the last read of the script, or from the
+start where it has none. Only ``status_reads`` drives a counter to
+saturation.
 
 Cases
 -----
@@ -201,6 +212,15 @@ case               frames misses    step   packet   what it covers
                                                     grid and row length sent
                                                     while both frames of the
                                                     previous strip are held
+``status_reads``   2      8         302    265      six reads: after three
+                                                    malformed headers, back to
+                                                    back, after 260 headers and
+                                                    300 steps with no strip
+                                                    (255 and 255), after one
+                                                    header and two steps, and
+                                                    after each of two frames
+                                                    with 4 misses. A header
+                                                    follows the last read
 ================== ====== ========= ====== ======== ==============================
 
 At 64 lanes the cases need at least 644,000 ``clk`` cycles in all (one cycle
@@ -251,6 +271,7 @@ The model also settles these points, which the interface leaves open:
 * ``GRID_SHIFT`` above 8, ``ROW_WORDS`` of 0 or above 64, and rows sent
   before the first STRIP are not used by any case.
 
-The model leaves out memory BIST, both resets and the test port, because the
-script has no op for them. It does not model cycle timing, throughput,
+The model leaves out memory BIST, both resets and the test port but for the
+BLOCK_STATUS read, because the script has no op for them. A read waits for
+every frame to leave, so no event falls near the load. It does not model cycle timing, throughput,
 latency or ``in_ready``, which the testbench measures on its own.
diff --git a/tests/unit/model/test_fb_model.py b/tests/unit/model/test_fb_model.py
index e138615..a89c6f3 100644
--- a/tests/unit/model/test_fb_model.py
+++ b/tests/unit/model/test_fb_model.py
@@ -258,6 +258,31 @@ class Protocol(unittest.TestCase):
             self.assertTrue(np.array_equal(a.slices, b.slices))
         self.assertEqual(held.misses, first.misses + second.misses)
 
+    def test_reads_clear(self):
+        bad = (fb.OP_WORD, 0x80 << 56)
+        script = [bad] * 3 + [(fb.OP_READ, None), (fb.OP_READ, None)]
+        script += [bad] * 300 + [(fb.OP_BURST, (260, "idle")), (fb.OP_READ, None)]
+        script += [bad, (fb.OP_STEP, None), (fb.OP_READ, None), bad, (fb.OP_END, None)]
+        result = fb.run_script(script)
+
+        # Each read counts from the one before, saturating within its interval
+        self.assertEqual(result.reads, [(0, 0, 3), (0, 0, 0), (0, 255, 255), (0, 1, 1)])
+        self.assertEqual((result.misses, result.step_errors, result.packet_errors), (0, 0, 1))
+        items = [fb.decode_item(fb.encode_item(op, value)) for op, value in result.script]
+        self.assertEqual(items, result.script)
+
+    def test_read_after_frames(self):
+        script = [(fb.OP_STEP, None)] + self.strip_script(2, rows=40)
+        script += [(fb.OP_STEP, None), (fb.OP_STEP, None), (fb.OP_READ, None), (fb.OP_END, None)]
+        result = fb.run_script(script)
+        whole = fb.run_script(script[:-2] + [(fb.OP_END, None)])
+
+        # A read waits for every frame, so it holds all their misses
+        self.assertGreater(whole.misses, 0)
+        self.assertEqual(result.reads, [(whole.misses, 1, 0)])
+        self.assertEqual((result.misses, result.step_errors, result.packet_errors), (0, 0, 0))
+        self.assertEqual(result.script[-2], (fb.OP_READ, 2 * fb.SEGMENTS))
+
     def test_deadlock_reported(self):
         script = self.strip_script(1, rows=411) + [(fb.OP_STEP, None), (fb.OP_END, None)]
         with self.assertRaises(fb.ScriptError):
