--- a/model/bcc_model.py
+++ b/model/bcc_model.py
@@ -81,11 +81,12 @@
 # One channel's arithmetic
 
 class Channel:
-    def __init__(self, map_words=None, coefficients=None, y_shift=0, src_lines=1024):
+    def __init__(self, map_words=None, coefficients=None, y_shift=0, src_lines=1024, blank=False):
         self.map = list(map_words) if map_words is not None else [0] * 256
         self.coefficients = coefficients if coefficients is not None else unit_coefficients()
         self.y_shift = y_shift
         self.src_lines = src_lines
+        self.blank = blank
 
     def warp_row(self, y):
         shift = 6 + (self.y_shift & 7)
@@ -249,6 +250,7 @@
         self.next_line_starts_frame = False
         self.line_starts_frame = False
         self.first_of_line = False
+        self.line_blank = False
         self.releases = {}
         self.reads = {}
         self.outputs = {}
@@ -260,8 +262,8 @@
         for released in self.releases.pop(cycle, []):
             self.release(released)
         self.write(cycle)
-        for x, y, row, sol, sof in self.reads.pop(cycle, []):
-            self.read(cycle, x, y, row, sol, sof)
+        for x, y, row, sol, sof, blank in self.reads.pop(cycle, []):
+            self.read(cycle, x, y, row, sol, sof, blank)
         if token is not None:
             self.enter(cycle, token)
 
@@ -275,13 +277,14 @@
             self.line_starts_frame = self.next_line_starts_frame
             self.next_line_starts_frame = False
             self.first_of_line = True
+            self.line_blank = bool(self.channel.blank)
         elif token.kind == "end":
             self.next_line_starts_frame = True
         else:
             sol = self.first_of_line
             sof = sol and self.line_starts_frame
             self.first_of_line = False
-            entry = (token.x, token.y, self.row, sol, sof)
+            entry = (token.x, token.y, self.row, sol, sof, self.line_blank)
             self.reads.setdefault(cycle + READ_DELAY, []).append(entry)
         self.releases.setdefault(cycle + RELEASE_DELAY, []).append(token)
 
@@ -299,13 +302,17 @@
         done = self.written.get(line)
         return done is not None and done + self.write_delay <= cycle
 
-    def read(self, cycle, x, y, row, sol, sof):
+    def read(self, cycle, x, y, row, sol, sof, blank):
         point = self.channel.source_point(x, y, row)
         if self.available(point.ra, cycle) and self.available(point.rb, cycle):
             sample = self.channel.filter(point, lambda line, col: self.ring[line % RING_LINES][col])
         else:
             sample = 0
             self.underrun = True
+
+        # A blanked line still reads its rows, so its underruns are seen as before
+        if blank:
+            sample = 0
         done = cycle - READ_DELAY + CHANNEL_LATENCY
         self.outputs[done] = Output(sol, sof, sample)
 
--- a/tests/test_model_blank.py
+++ b/tests/test_model_blank.py
@@ -0,0 +1,97 @@
+"""Channel blank in the reference model (python3 -m unittest tests/test_model_blank.py)."""
+
+import sys
+import unittest
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import bcc_model as model  # noqa: E402
+from bcc_model import Channel, Top  # noqa: E402
+
+IMAGE = model.test_image(1, 3, 5, 7)
+FIRST_EDGE = 3000
+
+
+def sweep(actives, blanks, lane=1, feed=True):
+    """One frame of lines at the shortest hsync period, BLANK of one lane set before each line's edge."""
+    channels = [Channel(src_lines=16) for _ in range(4)]
+    feeds = [model.frame_beats(IMAGE(n), 16) if feed else iter(()) for n in range(4)]
+    top = Top(channels, feeds)
+    generator = top.generator
+    generator.lines = len(actives)
+    generator.y_start = 3 * 64
+    generator.y_step = 0
+    generator.enable = True
+
+    # Each edge comes as soon as the line before allows, 68 + ACTIVE cycles
+    edges = [FIRST_EDGE]
+    for active in actives[:-1]:
+        edges.append(edges[-1] + 68 + active)
+    settings = {edge: (active, blank) for edge, active, blank in zip(edges, actives, blanks)}
+
+    outputs = []
+    for cycle in range(edges[-1] + 200):
+        if cycle in settings:
+            generator.active, channels[lane].blank = settings[cycle]
+        hsync = int(any(edge <= cycle < edge + 4 for edge in edges))
+        vsync = int(FIRST_EDGE <= cycle < FIRST_EDGE + 4)
+        outputs.append(top.step(hsync, vsync))
+    return outputs, top
+
+
+class ChannelBlank(unittest.TestCase):
+
+    def check_against_unblanked(self, actives, blanks, lane=1):
+        blanked, _ = sweep(actives, blanks, lane)
+        reference, _ = sweep(actives, [False] * len(actives), lane)
+
+        # Lines that give samples, in order, and whether each is blanked
+        expected_blank = [blank for active, blank in zip(actives, blanks) if active > 0]
+        line = -1
+        seen = 0
+        for cycle, (got, want) in enumerate(zip(blanked, reference)):
+            for n in range(4):
+                if n != lane:
+                    self.assertEqual(got[n], want[n], f"lane {n} cycle {cycle}")
+            if want[lane] is None:
+                self.assertIsNone(got[lane], f"cycle {cycle}")
+                continue
+            if want[lane].sol:
+                line += 1
+            seen += 1
+            self.assertNotEqual(want[lane].sample, 0)
+            self.assertEqual((got[lane].sol, got[lane].sof), (want[lane].sol, want[lane].sof))
+            sample = 0 if expected_blank[line] else want[lane].sample
+            self.assertEqual(got[lane].sample, sample, f"line {line} cycle {cycle}")
+        self.assertEqual(line + 1, len(expected_blank))
+        self.assertEqual(seen, sum(actives))
+
+    def test_blank_toggled_between_tokens_of_short_lines(self):
+        # The next token enters before a short line's first sample leaves
+        pattern = [True, False, True, False, False, True, True, False]
+        for active in (1, 8):
+            with self.subTest(active=active):
+                self.check_against_unblanked([active] * len(pattern), pattern)
+
+    def test_blank_on_long_lines(self):
+        self.check_against_unblanked([40, 40, 40], [False, True, False], lane=3)
+
+    def test_token_without_positions_decides_only_its_own_line(self):
+        self.check_against_unblanked([8, 0, 8, 0, 8], [False, True, False, False, True], lane=0)
+
+    def test_blank_held_over_lines(self):
+        self.check_against_unblanked([8] * 4, [True] * 4, lane=2)
+
+    def test_underrun_in_a_blanked_line(self):
+        outputs, top = sweep([8], [True], lane=0, feed=False)
+        samples = [out for out in outputs if out[0] is not None]
+        self.assertEqual(len(samples), 8)
+        self.assertTrue(all(out.sample == 0 for row in samples for out in row))
+        self.assertTrue(all(lane.underrun for lane in top.lanes))
+        self.assertEqual(outputs.index(samples[0]), FIRST_EDGE + 85)
+
+
+if __name__ == "__main__":
+    unittest.main()
