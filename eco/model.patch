diff -ruN a/model/bwe_model.py b/model/bwe_model.py
--- a/model/bwe_model.py	2026-12-23 02:24:18.104893130 +0000
+++ b/model/bwe_model.py	2026-12-23 02:24:18.108120303 +0000
@@ -14,6 +14,9 @@
 
 Timing does not enter the model. Waits never change a value, and a window
 error depends only on row_release, which moves at scanline and panel ends.
+A panel armed with PANEL_MODE.INVERT leaves every pixel as 15 - g, window
+errors and background included, and its row handling is that of a normal
+panel.
 """
 
 from dataclasses import dataclass
@@ -23,6 +26,7 @@
 # -----------------------------------------------------------------------------
 
 COLUMNS          = 2048
+GREY_MAX         = 15
 SEGMENTS         = 16
 SEGMENT_PIXELS   = 128
 BEAT_PIXELS      = 32
@@ -120,6 +124,7 @@
     cell_chunks: int
     cell_lines:  int
     cells:       tuple
+    invert:      bool = False
 
 
 class Layout:
@@ -489,6 +494,8 @@
 
             if lowest is not None:
                 release = wrap(base + lowest, 16)
+            if panel.invert:
+                greys = [GREY_MAX - grey for grey in greys]
             result.parts += parts
             result.beats += pack_line(greys)
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 02:24:18.111361644 +0000
+++ b/model/gen_cases.py	2026-12-23 02:27:42.500558200 +0000
@@ -15,8 +15,9 @@
 #                     [95:64] expected beats NE, [127:96] LANES
 #   per panel         [14:0] PANEL_LINES, [46:32] SOURCE_ROWS,
 #                     [70:64] CELL_CHUNKS, [110:96] CELL_LINES,
-#                     [127:120] cells M, then for every cell its mesh word
-#                     bits [127:0] and then bits [255:128]
+#                     [112] PANEL_MODE.INVERT, [127:120] cells M, then for
+#                     every cell its mesh word bits [127:0] and then bits
+#                     [255:128]
 #   NB words          band beats of all panels in stream order
 #   NE words          expected beats, 64 per scanline, pix_last on beat 63
 #   last word         [31:0] 1 when any part has a window error
@@ -25,6 +26,7 @@
 # must refuse the file.
 
 import argparse
+import dataclasses
 import pathlib
 import random
 import re
@@ -637,13 +639,107 @@
     case.notes.append(f"{across} cells across, {len(panel.cells)} cells")
 
 
+# Panel order of the invert run, by INVERT setting
+INVERT_PLAN = (False, True, False, True, True, False)
+
+
+def invert_panel(lanes, invert, lines, across, cell_lines, seed, mirrored, under):
+    """Small panel. With under set, the last cell column of the second cell
+    row reads band rows 0 and 1, below row_release, so its parts err."""
+    cell_chunks = model.ceil_divide(chunk_count(lanes), across)
+
+    def forward(x, y):
+        return 0.1875 + 1.003 * x - 0.008 * y, 0.625 + 0.998 * y + 0.004 * x
+
+    def backward(x, y):
+        return 2040.25 - 0.998 * x + 0.004 * y, 0.75 + 0.99 * y - 0.003 * x
+
+    mapping = backward if mirrored else forward
+    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, mapping)
+    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
+    if under:
+        columns = model.ceil_divide(chunk_count(lanes), cell_chunks)
+        index = 2 * columns - 1
+        low = cells[index][:4] + (model.q16_16(0.5), 0, 0, 0)
+        cells = cells[:index] + (low,) + cells[index + 1:]
+    source_rows = highest + 2
+    rows = board_image(source_rows, seed, dense=(2,))
+    panel = model.Panel(lines, source_rows, cell_chunks, cell_lines, cells, invert)
+    return panel, rows
+
+
+def case_invert(lanes):
+    case = Case("invert")
+    layouts = [(5, 2, 3, 911, False, False),
+               (6, 3, 3, 922, True, True),
+               (5, 1, 5, 933, False, False),
+               (6, 4, 2, 944, True, False),
+               (5, 2, 3, 955, False, True),
+               (4, 3, 2, 966, True, False)]
+    for invert, layout in zip(INVERT_PLAN, layouts):
+        case.add_panel(*invert_panel(lanes, invert, *layout))
+    return case
+
+
+def check_invert(case, lanes):
+    flags = tuple(panel.invert for panel in case.panels)
+    case.check("INVERT settings in the order of the run", flags == INVERT_PLAN)
+    case.check("normal, inverted, normal back to back",
+               any(flags[index:index + 3] == (False, True, False)
+                   for index in range(len(flags) - 2)))
+
+    # Inverted panels against the same panel at INVERT 0
+    background = []
+    for panel, rows, result in zip(case.panels, case.images, case.results):
+        if not panel.invert:
+            continue
+        normal = model.Engine(lanes).run_panel(dataclasses.replace(panel, invert=False), rows)
+        complement = [beat ^ ((1 << 128) - 1) for beat in normal.beats]
+        case.check("inverted beats are 15 - g of the normal panel",
+                   result.beats == complement)
+        background.append(any((beat >> (4 * pixel)) & 0xF == 0
+                              for beat in normal.beats for pixel in range(32)))
+    case.check("background pixels in every inverted panel", background and all(background))
+
+    # Window errors in inverted panels only
+    errors = [any(part.status == "error" for part in result.parts)
+              for result in case.results]
+    case.check("window errors in two inverted panels",
+               sum(errors) == 2 and all(panel.invert for panel, error
+                                         in zip(case.panels, errors) if error))
+
+    # The bench restarts the band at a panel after a core reset
+    starts = set()
+    row = 0
+    for _, repeat in model.decode_band(case.band):
+        starts.add(row)
+        row += repeat + 1
+    boundary = 0
+    aligned = True
+    for panel in case.panels:
+        aligned &= boundary in starts
+        boundary += panel.source_rows
+    case.check("every panel's band starts at a row header", aligned)
+    fresh = [model.Engine(lanes).run_panel(panel, rows).beats
+             for panel, rows in zip(case.panels, case.images)]
+    case.check("panel output independent of its base",
+               fresh == [result.beats for result in case.results])
+    case.check("geometry differs between neighbouring panels",
+               all((first.cell_chunks, first.cell_lines) != (second.cell_chunks, second.cell_lines)
+                   for first, second in zip(case.panels, case.panels[1:])))
+    case.notes.append("INVERT by panel " + " ".join(str(int(flag)) for flag in flags)
+                      + ", window errors in panels "
+                      + " ".join(str(index) for index, error in enumerate(errors) if error))
+
+
 CASES = [("workload", case_workload, check_workload),
          ("split",    case_split,    check_split),
          ("split_first", case_split_first, check_split_first),
          ("window",   case_window,   check_window),
          ("panels",   case_panels,   check_panels),
          ("small",    case_small,    check_small),
-         ("mesh16",   case_mesh16,   check_mesh16)]
+         ("mesh16",   case_mesh16,   check_mesh16),
+         ("invert",   case_invert,   check_invert)]
 
 
 # -----------------------------------------------------------------------------
@@ -701,7 +797,7 @@
     for panel in case.panels:
         words.append(panel.lines | (panel.source_rows << 32)
                      | (panel.cell_chunks << 64) | (panel.cell_lines << 96)
-                     | (len(panel.cells) << 120))
+                     | (int(panel.invert) << 112) | (len(panel.cells) << 120))
         for cell in panel.cells:
             word = model.pack_cell(cell)
             words += [word & WORD, word >> 128]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 02:24:18.117155572 +0000
+++ b/model/test_model.py	2026-12-23 02:24:18.119574480 +0000
@@ -4,6 +4,7 @@
 # Self-checks of the reference model
 # =============================================================================
 
+import dataclasses
 import pathlib
 import random
 import sys
@@ -314,5 +315,110 @@
         self.assertEqual(engine.base, 12)
 
 
+# -----------------------------------------------------------------------------
+# Inverted panels
+# -----------------------------------------------------------------------------
+
+def greys_of(beats):
+    return [(beat >> (4 * pixel)) & 15 for beat in beats for pixel in range(model.BEAT_PIXELS)]
+
+
+def inverted(panel):
+    return dataclasses.replace(panel, invert=True)
+
+
+class InvertedPanels(unittest.TestCase):
+
+    # Long lists are compared here without unittest's diff, which is slow on them
+    def assert_same(self, got, expected, what=""):
+        self.assertEqual(len(got), len(expected), what)
+        wrong = [index for index, (first, second) in enumerate(zip(got, expected))
+                 if first != second]
+        self.assertFalse(wrong, f"{what} first difference at {wrong[:1]}")
+
+    def test_normal_by_default(self):
+        rows = [0, 0, 1 << 10, (1 << 10) | (1 << 11)]
+        cell = model.make_cell(10.25, 0.0, 0.0, 0.0, 2.5, 0.0, 0.0, 0.0)
+        panel = constant_panel(32, 1, 4, cell)
+        self.assertFalse(panel.invert)
+        explicit = model.Panel(1, 4, panel.cell_chunks, 1, (cell,), False)
+        result = model.Engine(32).run_panel(explicit, rows)
+        self.assert_same(result.beats, [int("d" * 32, 16)] * model.LINE_BEATS)
+
+    def test_hand_values(self):
+        # Grey 13 of the lane example leaves as 2
+        rows = [0, 0, 1 << 10, (1 << 10) | (1 << 11)]
+        cell = model.make_cell(10.25, 0.0, 0.0, 0.0, 2.5, 0.0, 0.0, 0.0)
+        panel = inverted(constant_panel(32, 1, 4, cell))
+        result = model.Engine(32).run_panel(panel, rows)
+        self.assert_same(result.beats, [int("2" * 32, 16)] * model.LINE_BEATS)
+
+    def test_every_pixel_complemented(self):
+        generator = random.Random(6)
+        for lanes in (24, 29, 32):
+            chunks = model.ceil_divide(model.COLUMNS, lanes)
+            cell_chunks = model.ceil_divide(chunks, 4)
+            across = model.ceil_divide(chunks, cell_chunks)
+            cells = tuple(model.make_cell(0.3 + column * cell_chunks * lanes, 1.01, -0.02, 0.0,
+                                          1.25 + row * 2, 0.002, 1.0, 0.0)
+                          for row in range(3) for column in range(across))
+            panel = model.Panel(6, 12, cell_chunks, 2, cells)
+            rows = [random_row(generator) & random_row(generator) for _ in range(12)]
+            normal = model.Engine(lanes).run_panel(panel, rows)
+            flipped = model.Engine(lanes).run_panel(inverted(panel), rows)
+            self.assert_same(greys_of(flipped.beats), [15 - grey for grey in greys_of(normal.beats)],
+                             f"LANES {lanes}")
+            self.assertTrue({0, 15} <= set(greys_of(normal.beats)))
+            self.assertTrue(set(greys_of(normal.beats)) - {0, 15}, f"LANES {lanes} no partial grey")
+
+    def test_background_and_window_errors(self):
+        # Line 0 reads ones (grey 15, inverted 0), lines 1 and 2 err (inverted 15)
+        rows = [(1 << model.COLUMNS) - 1] * 20
+        cell = model.make_cell(0.0, 1.0, 0.0, 0.0, 10.5, 0.0, -1.0, 0.0)
+        result = model.Engine(32).run_panel(inverted(constant_panel(32, 3, 20, cell)), rows)
+        self.assertTrue(result.window_error)
+        self.assertEqual(set(result.beats[:64]), {0})
+        self.assertEqual(set(result.beats[64:]), {int("f" * 32, 16)})
+
+        # Rows past SOURCE_ROWS are background, inverted to 15
+        rows = [(1 << model.COLUMNS) - 1] * 4
+        cell = model.make_cell(0.0, 1.0, 0.0, 0.0, 30.0, 0.0, 0.0, 0.0)
+        result = model.Engine(32).run_panel(inverted(constant_panel(32, 2, 4, cell)), rows)
+        self.assertEqual(set(result.beats), {int("f" * 32, 16)})
+
+    def test_row_handling_unchanged(self):
+        rows = [(1 << model.COLUMNS) - 1] * 20
+        high = model.make_cell(0.0, 1.0, 0.0, 0.0, 9.0, 0.0, 1.0, 0.0)
+        low = model.make_cell(1024.0, 1.0, 0.0, 0.0, 4.0, 0.0, -1.0, 0.0)
+        panel = model.Panel(3, 20, 32, 3, (high, low))
+        outcomes = []
+        for candidate in (panel, inverted(panel)):
+            engine = model.Engine(32)
+            result = engine.run_panel(candidate, rows)
+            outcomes.append((result.releases, result.window_error,
+                             [(part.status, part.low_margin, part.high_margin) for part in result.parts],
+                             engine.base, engine.row_release))
+        self.assert_same(outcomes[1], outcomes[0])
+
+    def test_panels_back_to_back(self):
+        # Normal, inverted, normal in one engine, each beat by its own panel
+        generator = random.Random(7)
+        rows = [random_row(generator) for _ in range(6)]
+        cell = model.make_cell(0.5, 1.0, 0.0, 0.0, 1.25, 0.0, 1.0, 0.0)
+        panel = constant_panel(32, 3, 6, cell)
+        reference = model.Engine(32).run_panel(panel, rows).beats
+        engine = model.Engine(32)
+        beats = []
+        for candidate in (panel, inverted(panel), panel):
+            beats += engine.run_panel(candidate, rows).beats
+        lines = [beats[index:index + model.LINE_BEATS]
+                 for index in range(0, len(beats), model.LINE_BEATS)]
+        complement = [beat ^ ((1 << 128) - 1) for beat in reference]
+        self.assert_same(sum(lines[0:3], []), reference, "first normal panel")
+        self.assert_same(sum(lines[3:6], []), complement, "inverted panel")
+        self.assert_same(sum(lines[6:9], []), reference, "second normal panel")
+        self.assertEqual(engine.base, 18)
+
+
 if __name__ == "__main__":
     unittest.main()
