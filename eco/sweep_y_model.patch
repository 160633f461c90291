--- a/model/bcc_model.py
+++ b/model/bcc_model.py
@@ -161,6 +161,7 @@
         self.in_frame = False
         self.index = 0
         self.y = 0
+        self.frame_y = 0
         self.line_end = -1
 
     def step(self, hsync=0, vsync=0):
@@ -181,12 +182,24 @@
             self.hsync_edge(cycle)
         self.hsync_before = hsync
 
-        return self.schedule.pop(cycle, None)
+        token = self.schedule.pop(cycle, None)
+        if token is None:
+            return None
+
+        # A frame end token takes Y_START in the cycle that it is sent, and
+        # the first line of the next frame starts at that y
+        if token.kind == "end":
+            self.frame_y = self.y_start & 0xFFFF
+            token = token._replace(y=self.frame_y)
+        elif token.y is None:
+            self.y = self.frame_y
+            token = token._replace(y=self.y)
+        return token
 
     def send_end(self, cycle):
         pending = [t for c, t in self.schedule.items() if c >= cycle and t.kind == "end"]
         if not pending:
-            self.schedule[cycle] = Token("end", 0, self.y_start & 0xFFFF)
+            self.schedule[cycle] = Token("end", 0, None)
 
     def hsync_edge(self, cycle):
         if cycle <= self.line_end:
@@ -201,10 +214,12 @@
             if self.in_frame:
                 self.send_end(cycle + TOKEN_DELAY - 1)
             self.index = 0
-            self.y = self.y_start & 0xFFFF
+            # Filled in when the line token is sent, because the frame end token that
+            # sets y can still be two cycles away
+            self.y = None
         elif self.in_frame and self.index < lines - 1:
             self.index += 1
-            self.y = (self.y + min(self.y_step & 0x7F, 64)) & 0xFFFF
+            self.y = min(self.y + min(self.y_step & 0x7F, 64), 0xFFFF)
         else:
             return
         self.start_line(cycle, lines)
@@ -219,7 +234,7 @@
         self.line_end = first + active
         self.in_frame = True
         if self.index == lines - 1:
-            self.schedule[self.line_end] = Token("end", 0, self.y_start & 0xFFFF)
+            self.schedule[self.line_end] = Token("end", 0, None)
             self.in_frame = False
 
 
--- /dev/null
+++ b/tests/test_model_sweep_y.py
@@ -0,0 +1,146 @@
+"""Sweep y in the reference model (python3 -m unittest tests/test_model_sweep_y.py)."""
+
+import sys
+import unittest
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import bcc_model as model  # noqa: E402
+from bcc_model import Channel, Generator, Token, Top  # noqa: E402
+
+IMAGE = model.test_image(1, 3, 5, 7)
+
+
+class TokenLog(Generator):
+    """Generator that keeps every line and frame end token it sends."""
+
+    def __init__(self):
+        super().__init__()
+        self.sent = []
+
+    def step(self, hsync=0, vsync=0):
+        token = super().step(hsync, vsync)
+        if token is not None and token.kind != "pos":
+            self.sent.append(token)
+        return token
+
+
+def sweep_top(src_lines, y_start, lines, active):
+    channels = [Channel(src_lines=src_lines) for _ in range(4)]
+    feeds = [model.frame_beats(IMAGE(lane), src_lines) for lane in range(4)]
+    top = Top(channels, feeds)
+    top.generator = TokenLog()
+    generator = top.generator
+    generator.active = active
+    generator.lines = lines
+    generator.y_start = y_start
+    generator.y_step = 0x40
+    generator.enable = True
+    return top
+
+
+def run_frame(top, lead, period, lines, writes=None):
+    """One frame whose first edge comes `lead` cycles from now, run past its last sample.
+
+    `writes` maps a cycle, counted from the frame's first edge, to a Y_START value.
+    """
+    writes = writes or {}
+    start = top.cycle + lead
+    high = {start + n * period + k for n in range(lines) for k in range(4)}
+    stop = start + (lines - 1) * period + 68 + top.generator.active + 40
+    outputs = []
+    while top.cycle < stop:
+        cycle = top.cycle
+        if cycle - start in writes:
+            top.generator.y_start = writes[cycle - start]
+        outputs.append(top.step(int(cycle in high), int(start <= cycle < start + 4)))
+    return outputs
+
+
+def line_samples(outputs, lane):
+    lines = []
+    for row in outputs:
+        if row[lane] is None:
+            continue
+        if row[lane].sol:
+            lines.append([])
+        lines[-1].append(row[lane].sample)
+    return lines
+
+
+class FrameStart(unittest.TestCase):
+    # Y_START 31 lines, three lines a frame, 48-line source frames
+    PERIOD = 300
+    LINES = 3
+    ACTIVE = 200
+
+    # Lead of a frame, long enough for the writers to fill lines 0 to 35
+    LEAD = 12500
+
+    def sweep(self, writes):
+        top = sweep_top(48, 0x07C0, self.LINES, self.ACTIVE)
+        run_frame(top, self.LEAD, self.PERIOD, self.LINES, writes)
+        first_tokens = len(top.generator.sent)
+        outputs = run_frame(top, self.LEAD, self.PERIOD, self.LINES)
+        return top, top.generator.sent[first_tokens:], outputs
+
+    def check_frame(self, top, tokens, outputs, y_first):
+        ys = [y_first + 0x40 * n for n in range(self.LINES)]
+        self.assertEqual([t for t in tokens if t.kind == "line"], [Token("line", 0, y) for y in ys])
+        for lane in range(4):
+            expected = [[IMAGE(lane)(y >> 6, i) for i in range(self.ACTIVE)] for y in ys]
+            self.assertEqual(line_samples(outputs, lane), expected, f"lane {lane}")
+            self.assertFalse(top.lanes[lane].underrun, f"lane {lane}")
+
+    def test_write_after_frame_end_waits_a_frame(self):
+        last_sample = (self.LINES - 1) * self.PERIOD + 85 + self.ACTIVE
+        top, tokens, outputs = self.sweep({last_sample + 5: 0x0162})
+        self.check_frame(top, tokens, outputs, 0x07C0)
+        self.assertEqual(tokens[-1], Token("end", 0, 0x0162))
+
+    def test_write_before_frame_end_moves_next_frame(self):
+        last_edge = (self.LINES - 1) * self.PERIOD
+        top, tokens, outputs = self.sweep({last_edge + 100: 0x0162})
+        self.check_frame(top, tokens, outputs, 0x0162)
+
+    def test_frame_start_in_open_frame_takes_y_start_as_sent(self):
+        # The frame end goes out two cycles after the edge, the line token one cycle later
+        for offset, y_first in ((2, 0x0300), (3, 0x0100)):
+            with self.subTest(offset=offset):
+                generator = Generator()
+                generator.active = 8
+                generator.lines = 4
+                generator.y_start = 0x0100
+                generator.enable = True
+                edges = (100, 200)
+                tokens = []
+                for cycle in range(300):
+                    if cycle == edges[1] + offset:
+                        generator.y_start = 0x0300
+                    sync = int(any(edge <= cycle < edge + 4 for edge in edges))
+                    tokens.append(generator.step(sync, sync))
+                self.assertEqual(tokens[edges[1] + 2], Token("end", 0, y_first))
+                self.assertEqual(tokens[edges[1] + 3], Token("line", 0, y_first))
+
+
+class TopOfRange(unittest.TestCase):
+
+    def test_y_stops_at_last_code(self):
+        # Y_START 1021 lines, so the writers must fill lines 0 to 1025 of a 1032-line frame first
+        top = sweep_top(1032, 0xFF40, 10, 64)
+        outputs = run_frame(top, 1026 * model.LINE_BEATS + 2000, 200, 10)
+
+        ys = [t.y for t in top.generator.sent if t.kind == "line"]
+        self.assertEqual(ys, [0xFF40, 0xFF80, 0xFFC0] + [0xFFFF] * 7)
+
+        # Unit coefficients take row a alone, so y 0xFFFF shows line 1023
+        for lane in range(4):
+            expected = [[IMAGE(lane)(y >> 6, i) for i in range(64)] for y in ys]
+            self.assertEqual(line_samples(outputs, lane), expected, f"lane {lane}")
+            self.assertFalse(top.lanes[lane].underrun, f"lane {lane}")
+
+
+if __name__ == "__main__":
+    unittest.main()
