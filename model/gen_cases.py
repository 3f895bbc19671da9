#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Testbench cases from the reference model
# =============================================================================

# -----------------------------------------------------------------------------
# Case file
# -----------------------------------------------------------------------------
#
# tests/cases/NAME.hex holds one 128-bit word per line (32 hex digits) for
# $readmemh, after one // comment line.
#
#   word 0            [31:0] panels P, [63:32] band beats NB,
#                     [95:64] expected beats NE, [127:96] LANES
#   per panel         [14:0] PANEL_LINES, [46:32] SOURCE_ROWS,
#                     [70:64] CELL_CHUNKS, [110:96] CELL_LINES,
#                     [127:120] cells M, then for every cell its mesh word
#                     bits [127:0] and then bits [255:128]
#   NB words          band beats of all panels in stream order
#   NE words          expected beats, 64 per scanline, pix_last on beat 63
#   last word         [31:0] 1 when any part has a window error
#
# Every expected beat depends on LANES, so a bench built with another value
# must refuse the file.

import argparse
import pathlib
import random
import re
import sys
from collections import Counter
from math import floor, isqrt

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bwe_model as model                                   # noqa: E402

ROOT     = pathlib.Path(__file__).resolve().parent.parent
TOP_RTL  = ROOT / "rtl" / "bwe.sv"
CASE_DIR = ROOT / "tests" / "cases"
COLUMNS  = model.COLUMNS
WORD     = (1 << 128) - 1


def chunk_count(lanes):
    return model.ceil_divide(COLUMNS, lanes)


# -----------------------------------------------------------------------------
# Source images
# -----------------------------------------------------------------------------

class Canvas:
    """Rows of 2,048 pixels as integers, bit c is column c."""

    def __init__(self, height):
        self.rows = [0] * height

    def span(self, row, left, right, value=1):
        left = max(left, 0)
        right = min(right, COLUMNS)
        if not 0 <= row < len(self.rows) or right <= left:
            return
        mask = ((1 << (right - left)) - 1) << left
        if value:
            self.rows[row] |= mask
        else:
            self.rows[row] &= ~mask

    def rectangle(self, top, bottom, left, right, value=1):
        for row in range(top, bottom):
            self.span(row, left, right, value)

    def disc(self, row, column, radius, value=1):
        for offset in range(-radius, radius + 1):
            half = isqrt(radius * radius - offset * offset)
            self.span(row + offset, column - half, column + half + 1, value)

    def diagonal(self, top, bottom, column, width, step):
        for row in range(top, bottom):
            left = column + step * (row - top)
            self.span(row, left, left + width)

    def noise(self, top, bottom, left, right, generator):
        mask = ((1 << (right - left)) - 1) << left
        for row in range(max(top, 0), min(bottom, len(self.rows))):
            bits = generator.getrandbits(right - left) << left
            self.rows[row] = (self.rows[row] & ~mask) | bits

    def hold(self, top, bottom):
        for row in range(top + 1, min(bottom, len(self.rows))):
            self.rows[row] = self.rows[top]


def board_image(height, seed, dense=(), fine=(), held=()):
    """Copper plane, traces, pads and vias of a board layer."""
    generator = random.Random(seed)
    canvas = Canvas(height)

    # Plane with clearances
    canvas.rectangle(0, height, 1664, COLUMNS)
    for _ in range(height // 5 + 2):
        canvas.disc(generator.randrange(height), generator.randrange(1680, 2040),
                    generator.randrange(3, 7), value=0)

    # Vertical traces
    for _ in range(16):
        left = generator.randrange(0, 1600)
        top = generator.randrange(-20, height)
        canvas.rectangle(top, top + generator.randrange(10, 90),
                         left, left + generator.randrange(3, 9))

    # Horizontal traces
    for _ in range(height // 5 + 2):
        row = generator.randrange(height)
        left = generator.randrange(0, 1500)
        canvas.rectangle(row, row + generator.randrange(2, 4),
                         left, left + generator.randrange(60, 700))

    # Pads and vias
    for _ in range(height // 2 + 6):
        row = generator.randrange(height)
        column = generator.randrange(0, 1640)
        size = generator.randrange(8, 17)
        canvas.rectangle(row, row + size, column, column + size)
    for _ in range(height // 2 + 6):
        canvas.disc(generator.randrange(height), generator.randrange(0, 1640),
                    generator.randrange(2, 5))

    # Diagonal traces
    for _ in range(4):
        top = generator.randrange(0, max(height - 8, 1))
        canvas.diagonal(top, top + generator.randrange(8, 40),
                        generator.randrange(100, 1500), 4,
                        generator.choice((-1, 1)))

    # Fine pitch and dense rows
    for top, bottom in fine:
        canvas.noise(top, bottom, 384, 640, generator)
    for row in dense:
        canvas.noise(row, row + 1, 0, COLUMNS, generator)

    # Held stretches become repeat groups
    for top, bottom in held:
        canvas.hold(top, bottom)
    return canvas.rows


# -----------------------------------------------------------------------------
# Meshes
# -----------------------------------------------------------------------------

def fit_mesh(lanes, lines, cell_chunks, cell_lines, mapping):
    """Bilinear cells through the corners of a mapping (u, v) = f(X, Y)."""
    across = model.ceil_divide(chunk_count(lanes), cell_chunks)
    cell_rows = model.ceil_divide(lines, cell_lines)
    width = cell_chunks * lanes
    height = cell_lines
    cells = []
    for cell_row in range(cell_rows):
        for column in range(across):
            x0 = column * width
            y0 = cell_row * height
            u00, v00 = mapping(x0, y0)
            u10, v10 = mapping(x0 + width, y0)
            u01, v01 = mapping(x0, y0 + height)
            u11, v11 = mapping(x0 + width, y0 + height)
            cells.append(model.make_cell(
                u00, (u10 - u00) / width, (u01 - u00) / height,
                ((u11 - u01) - (u10 - u00)) / (width * height),
                v00, (v10 - v00) / width, (v01 - v00) / height,
                ((v11 - v01) - (v10 - v00)) / (width * height)))
    return tuple(cells)


def shift_rows(cells, rows):
    """Move every cell by a whole number of source rows (exact in Q16.16)."""
    return tuple(cell[:4] + (model.wrap(cell[4] + (rows << 16), 32),) + cell[5:]
                 for cell in cells)


def row_extent(lanes, lines, cell_chunks, cell_lines, cells):
    """Lowest iv of the first scanline, and lowest and highest iv overall."""
    panel = model.Panel(lines, 1, cell_chunks, cell_lines, cells)
    first = None
    lowest = None
    highest = None
    for line, parts in model.scanline_parts(lanes, panel):
        rows = [lane[3] for part in parts for lane in part.lanes]
        if line == 0:
            first = min(rows)
        lowest = min(rows) if lowest is None else min(lowest, min(rows))
        highest = max(rows) if highest is None else max(highest, max(rows))
    return first, lowest, highest


def place_mesh(lanes, lines, cell_chunks, cell_lines, cells, first_row):
    """Shift a mesh so its first scanline starts at band row first_row."""
    first, _, _ = row_extent(lanes, lines, cell_chunks, cell_lines, cells)
    cells = shift_rows(cells, first_row - first)
    _, lowest, highest = row_extent(lanes, lines, cell_chunks, cell_lines, cells)
    return cells, lowest, highest


def triangle(value):
    return 4 * abs(value - floor(value + 0.5)) - 1


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.panels = []
        self.images = []
        self.results = []
        self.band = []
        self.expected = []
        self.window_error = False
        self.checks = []
        self.notes = []

    def add_panel(self, panel, rows):
        self.panels.append(panel)
        self.images.append(rows)

    def check(self, description, passed):
        self.checks.append((description, bool(passed)))


def case_workload(lanes):
    case = Case("workload")
    lines = 80
    cell_chunks = model.ceil_divide(chunk_count(lanes), 8)
    cell_lines = 32

    # Rotation of 0.37 degree, scale 0.9935, keystone and bow
    def mapping(x, y):
        dx = x - 1024
        u = 1031.3 + dx * (0.9935 + 0.00001 * y) - 0.0065 * y
        v = 0.0065 * dx + 0.9935 * y + 0.0000026 * dx * dx + 0.000004 * dx * y
        return u, v

    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, mapping)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    source_rows = highest + 2
    held = ((8, 10), (24, 44), (46, 49), (55, 59), (62, 69), (73, 79),
            (80, 88), (89, 94))
    rows = board_image(source_rows, 101, dense=(17, 18, 19, 52, 71),
                       fine=((5, 12), (60, 68)), held=held)
    case.add_panel(model.Panel(lines, source_rows, cell_chunks, cell_lines, cells), rows)
    return case


def check_workload(case, lanes):
    panel = case.panels[0]
    parts = case.results[0].parts
    forms = band_forms(case.band)
    repeats = Counter(repeat for _, repeat in model.decode_band(case.band))
    case.check("at least 24 scanlines", panel.lines >= 24)
    case.check("band longer than the 64-row window", panel.source_rows > 64)
    case.check("two or more cell rows",
               model.ceil_divide(panel.lines, panel.cell_lines) >= 2)
    case.check("no split", all(part.level == 0 for part in parts))
    case.check("no window error", not case.window_error)
    case.check("all four segment forms", all(forms[form] for form in range(4)))
    case.check("dense rows of 17 beats", dense_rows(case.band) >= 3)
    case.check("every repeat count", all(repeats[repeat] for repeat in range(8)))
    case.notes.append(f"forms {dict(sorted(forms.items()))}, "
                      f"dense rows {dense_rows(case.band)}, "
                      f"repeats {dict(sorted(repeats.items()))}")


def case_split(lanes):
    case = Case("split")
    lines = 8
    cell_lines = 4
    chunks = chunk_count(lanes)
    cell_chunks = model.ceil_divide(chunks, 16)
    across = model.ceil_divide(chunks, cell_chunks)
    width = cell_chunks * lanes

    # u slope at dy = 0 and its step per row, v slope, for every cell column
    first_row = [(1.0, 0.0, 0.0), (2.4, 0.0, 0.0), (-3.1, 0.0, 0.0),
                 (4.6, 0.0, 0.0), (-5.9, 0.0, 0.22), (7.5, 0.0, 0.0),
                 (-9.8, 0.0, 0.0), (13.0, 0.0, -0.27), (-17.5, 0.0, 0.0),
                 (24.0, 0.0, 0.0), (-40.0, 0.0, 0.0), (70.0, 0.0, 0.0),
                 (1.6, 0.0, 0.25), (-2.2, 0.0, 0.0), (3.3, 0.0, 0.0),
                 (-13.5, 0.0, 0.0)]
    second_row = [(1.8, 0.25, 0.0), (-2.0, -0.8, 0.0), (3.0, 1.5, 0.0),
                  (6.0, 2.0, -0.22), (-8.0, -1.0, 0.0), (11.0, 3.0, 0.0),
                  (0.9, 0.0, 0.27), (-4.4, 0.0, 0.0), (2.6, -0.3, 0.0),
                  (5.1, 0.6, 0.0), (-1.2, 0.0, -0.25), (9.3, -1.2, 0.0),
                  (-6.6, 0.0, 0.0), (2.1, 0.1, 0.0), (-3.7, -0.4, 0.0),
                  (70.0, 0.0, 0.0)]

    # The last cell column gets the last entry, so the short chunk splits
    cells = []
    for cell_row, table in enumerate((first_row, second_row)):
        for column in range(across):
            entry = table[column] if column < across - 1 else table[-1]
            slope_u, step_u, slope_v = entry
            centre = column * width + width / 2 + 0.3
            top = 3.25 + cell_row * cell_lines
            cells.append(model.make_cell(
                centre - slope_u * width / 2, slope_u, -0.01 - step_u * width / 2, step_u,
                top - slope_v * width / 2, slope_v, 1.0, 0.0))
    cells = tuple(cells)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    source_rows = highest + 2
    rows = board_image(source_rows, 202, dense=(9,), fine=((2, 30),))
    case.add_panel(model.Panel(lines, source_rows, cell_chunks, cell_lines, cells), rows)
    return case


def check_split(case, lanes):
    parts = case.results[0].parts
    levels = split_levels(parts)
    for level in (1, 2, 3):
        case.check(f"chunks split at k = {level}", levels[level] > 0)
    case.check("no window error", not case.window_error)
    last = chunk_count(lanes) - 1
    crossing = [part for part in parts if part.level > 0 and crosses_beat(part)]
    if COLUMNS % lanes:
        case.check("short last chunk split",
                   any(part.chunk == last and part.level > 0 for part in parts))
        case.check("split parts crossing a beat boundary", crossing)
        case.notes.append(f"split parts crossing a beat boundary {len(crossing)}")
    else:
        case.notes.append(f"no short last chunk and no part crossing a beat "
                          f"boundary exist at LANES {lanes}")


def case_split_first(lanes):
    case = Case("split_first")
    lines = 8
    cell_lines = 2
    chunks = chunk_count(lanes)
    cell_chunks = model.ceil_divide(chunks, 16)
    across = model.ceil_divide(chunks, cell_chunks)
    width = cell_chunks * lanes

    # u offset, slope at dy = 0 and slope step of cell column 0, by cell row.
    # At 24 lanes the first chunks split at k = 1, 1, 2, 3, 3, 2, 0, 1.
    first_column = [(392.3, 3.5, 0.0), (392.3, 8.0, 6.0), (1900.3, -20.0, 11.0),
                    (392.3, 1.0, 3.0)]

    cells = []
    for cell_row, (offset_u, slope_u, step_u) in enumerate(first_column):
        top = 3.25 + cell_row * cell_lines
        for column in range(across):
            if column == 0:
                cells.append(model.make_cell(offset_u, slope_u, 0.0, step_u,
                                             top, 0.0, 1.0, 0.0))
            else:
                cells.append(model.make_cell(column * width + 0.3, 1.0, -0.02, 0.0,
                                             top, 0.0, 1.0, 0.0))
    cells = tuple(cells)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    source_rows = highest + 2

    # Noise in every row, so the part that completes beat 0 has ink
    rows = board_image(source_rows, 808, dense=range(source_rows))
    case.add_panel(model.Panel(lines, source_rows, cell_chunks, cell_lines, cells), rows)
    return case


def check_split_first(case, lanes):
    parts = case.results[0].parts
    first = first_chunk_levels(parts)
    levels = [first[line] for line in sorted(first)]
    for level in (1, 2, 3):
        case.check(f"first chunks split at k = {level}", level in levels)
    case.check("first chunk not split in some scanline", 0 in levels)
    case.check("chunks 0 and 1 split alike",
               all(part.level == first[part.line] for part in parts if part.chunk == 1))
    case.check("no window error", not case.window_error)

    # Beat 0 must have ink in the pixels of its last part
    last_part = [part for part in parts
                 if part.first <= (model.BEAT_PIXELS - 1) % lanes < part.end
                 and part.chunk == (model.BEAT_PIXELS - 1) // lanes]
    inked = [part.line for part in last_part
             if any(case.expected[model.LINE_BEATS * part.line] >> (4 * column) & 0xF
                    for column, _, _, _, _ in part.lanes if column < model.BEAT_PIXELS)]
    case.check("ink in the part that completes beat 0 of every scanline",
               sorted(inked) == sorted(first))
    case.notes.append("first chunk split levels by scanline "
                      + " ".join(str(level) for level in levels))


def case_window(lanes):
    case = Case("window")
    lines = 16
    cell_lines = 2
    chunks = chunk_count(lanes)
    cell_chunks = model.ceil_divide(chunks, 4)
    across = model.ceil_divide(chunks, cell_chunks)
    width = cell_chunks * lanes
    source_rows = 100

    # Cell kinds by cell row. The main trend reads band row 4 + line, so
    # row_release after a line with a main cell is 4 + line. Kinds are placed
    # against the release that the previous line leaves.
    plan = [("main", "main", "main", "main"),
            ("main", "top", "over", "main"),
            ("main", "under", "main", "ramp"),
            ("drop", "drop", "drop", "drop"),
            ("main", "main", "top", "main"),
            ("high", "high", "high", "high"),
            ("main", "over", "top", "main"),
            ("main", "ramp", "main", "under")]
    half_chunk = model.ceil_divide(lanes, 2)
    ramp_slope = 0.3
    cells = []
    release = 0
    for cell_row, kinds in enumerate(plan):
        line = cell_row * cell_lines
        trend = 4.5 + line
        for column in range(across):
            kind = kinds[min(column, len(kinds) - 1)]
            slope_v = 0.0
            if kind == "main":
                offset_v = trend
            elif kind == "top":
                offset_v = release + 54.5
            elif kind == "over":
                offset_v = release + 55.5
            elif kind == "under":
                offset_v = release - 0.5
            elif kind == "drop":
                offset_v = trend - 3
            elif kind == "high":
                offset_v = trend + 60
            else:
                # The second part of chunk 1 crosses the window top
                slope_v = ramp_slope
                offset_v = release + 54.5 - ramp_slope * (lanes + half_chunk - 1)
            cells.append(model.make_cell(0.97 * column * width + 0.25, 0.97, 0.0, 0.0,
                                         offset_v, slope_v, 1.0, 0.0))
        for dy in range(cell_lines):
            if "main" in kinds:
                release = 4 + line + dy

    # Groups of 8 rows from row 3, so groups straddle bank 0 and the top
    pattern = board_image(source_rows // 8 + 2, 303)
    canvas = Canvas(source_rows)
    for row in range(source_rows):
        group = 0 if row < 3 else (row - 3) // 8 + 1
        canvas.rows[row] = pattern[group]
        canvas.span(row, 16 * group, 16 * group + 9)
    panel = model.Panel(lines, source_rows, cell_chunks, cell_lines, tuple(cells))
    case.add_panel(panel, canvas.rows)
    return case


def check_window(case, lanes):
    result = case.results[0]
    parts = result.parts
    errors = [part for part in parts if part.status == "error"]
    reads = [part for part in parts if part.status == "read"]
    case.check("window errors", errors)
    case.check("read at row_release + 55",
               any(part.high_margin == model.WINDOW_TOP for part in reads))
    case.check("error at row_release + 56",
               any(part.high_margin == model.WINDOW_TOP + 1 for part in errors))
    case.check("error below row_release",
               any(part.low_margin < 0 for part in errors))
    case.check("scanline with every part in error",
               any(all(part.status != "read" for part in parts if part.line == line)
                   for line in range(case.panels[0].lines)))
    by_chunk = {}
    for part in parts:
        by_chunk.setdefault((part.line, part.chunk), set()).add(part.status)
    case.check("chunk with read and error parts",
               any({"read", "error"} <= statuses for statuses in by_chunk.values()))

    # Group that holds the row read at the window top
    groups = model.decode_band(case.band)
    starts = []
    row = 0
    for _, repeat in groups:
        starts.append((row, repeat))
        row += repeat + 1
    tops = []
    for part in reads:
        if part.high_margin != model.WINDOW_TOP:
            continue
        release = result.releases[part.line]
        top = release + model.WINDOW_TOP
        for start, repeat in starts:
            if start <= top <= start + repeat:
                tops.append((release, start, repeat))
    case.check("repeat group of 8 holding the top row",
               any(repeat == 7 and start + repeat - release > model.WINDOW_TOP
                   for release, start, repeat in tops))
    if tops:
        reach = sorted({start + repeat - release for release, start, repeat in tops})
        case.notes.append(f"rows read at row_release + 55 lie in groups reaching "
                          f"row_release + {reach[0]} to {reach[-1]}, the next group "
                          f"ends at + {reach[0] + 8} to {reach[-1] + 8}")


def case_panels(lanes):
    case = Case("panels")
    chunks = chunk_count(lanes)

    # Panel 0 ends exactly where its last scanline's lower rows fall off
    lines = 10
    cell_chunks = model.ceil_divide(chunks, 2)
    cell_lines = 5

    def first_mapping(x, y):
        return 0.3125 + 1.002 * x - 0.01 * y, 0.5 + y + 0.0015 * x

    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, first_mapping)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    first_rows = highest + 1
    first_image = board_image(first_rows, 404, dense=(4,))
    first = model.Panel(lines, first_rows, cell_chunks, cell_lines, cells)

    # Panel 1 is mirrored, starts at band row 24 and also ends short
    lines = 12
    cell_chunks = model.ceil_divide(chunks, 3)
    cell_lines = 4

    def second_mapping(x, y):
        return 2040.25 - 0.998 * x + 0.004 * y, 0.75 + 0.99 * y - 0.003 * x

    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, second_mapping)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 24)
    second_rows = highest + 1
    second_image = board_image(second_rows, 505, held=((0, 6),))

    # Last row of panel 0 repeats into panel 1, across the panel boundary
    second_image[0] = first_image[-1]
    second_image[1] = first_image[-1]
    second = model.Panel(lines, second_rows, cell_chunks, cell_lines, cells)

    case.add_panel(first, first_image)
    case.add_panel(second, second_image)
    return case


def check_panels(case, lanes):
    first, second = case.panels
    case.check("two panels", len(case.panels) == 2)
    case.check("geometry differs between panels",
               (first.cell_chunks, first.cell_lines) != (second.cell_chunks,
                                                        second.cell_lines))
    second_parts = case.results[1].parts
    start = min(part.row0 for part in second_parts if part.line == 0)
    case.check("panel 1 starts away from band row 0", start >= 16)
    for index, (panel, result) in enumerate(zip(case.panels, case.results)):
        last = [lane for part in result.parts if part.line == panel.lines - 1
                and part.status == "read" for lane in part.lanes]
        reaching = [lane for lane in last
                    if lane[3] == panel.source_rows - 1 and lane[4] > 0]
        case.check(f"panel {index} last scanline reads row SOURCE_ROWS", reaching)
    case.check("no window error", not case.window_error)

    # Reading past SOURCE_ROWS into the next panel must change the output
    engine = model.Engine(lanes)
    overrun = model.Panel(first.lines, first.source_rows + 1, first.cell_chunks,
                          first.cell_lines, first.cells)
    wrong = engine.run_panel(overrun, case.images[0] + [case.images[1][0]])
    differing = sum(a != b for a, b in zip(wrong.beats, case.results[0].beats))
    case.check("band end visible in the output", differing > 0)

    groups = model.decode_band(case.band)
    row = 0
    straddle = False
    for _, repeat in groups:
        if row < first.source_rows <= row + repeat:
            straddle = True
        row += repeat + 1
    case.check("row group across the panel boundary", straddle)
    case.notes.append(f"panel 1 first row read {start}, beats changed by an "
                      f"overrun {differing}")


def case_small(lanes):
    case = Case("small")
    lines = 6
    cell_chunks = model.ceil_divide(chunk_count(lanes), 2)
    cell_lines = 3

    def mapping(x, y):
        return 0.1875 + 1.003 * x - 0.008 * y, 0.625 + 0.998 * y + 0.004 * x

    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, mapping)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    source_rows = highest + 2
    rows = board_image(source_rows, 606, dense=(3,))
    case.add_panel(model.Panel(lines, source_rows, cell_chunks, cell_lines, cells), rows)
    return case


def check_small(case, lanes):
    case.check("no window error", not case.window_error)
    case.check("at most 8 scanlines", case.panels[0].lines <= 8)


def case_mesh16(lanes):
    case = Case("mesh16")
    lines = 12
    cell_lines = 3
    cell_chunks = model.ceil_divide(chunk_count(lanes), 16)

    def mapping(x, y):
        u = 0.3 + x + 3.0 * triangle(x / 256) - 0.005 * y
        v = 0.004 * x + 1.02 * y + 1.2 * triangle(x / 192 + y / 10)
        return u, v

    cells = fit_mesh(lanes, lines, cell_chunks, cell_lines, mapping)
    cells, _, highest = place_mesh(lanes, lines, cell_chunks, cell_lines, cells, 0)
    source_rows = highest + 2
    rows = board_image(source_rows, 707, dense=(6,), fine=((10, 14),))
    case.add_panel(model.Panel(lines, source_rows, cell_chunks, cell_lines, cells), rows)
    return case


def check_mesh16(case, lanes):
    panel = case.panels[0]
    across = model.ceil_divide(chunk_count(lanes), panel.cell_chunks)
    narrower = panel.cell_chunks - 1
    case.check("widest mesh that fits", narrower == 0
               or model.ceil_divide(chunk_count(lanes), narrower) > model.MAX_CELLS_ACROSS)
    case.check("16 cells across at 32 lanes", lanes != 32 or across == 16)
    case.check("several cell rows",
               model.ceil_divide(panel.lines, panel.cell_lines) >= 3)
    case.check("slope steps in use", any(cell[3] or cell[7] for cell in panel.cells))
    case.check("no window error", not case.window_error)
    case.notes.append(f"{across} cells across, {len(panel.cells)} cells")


CASES = [("workload", case_workload, check_workload),
         ("split",    case_split,    check_split),
         ("split_first", case_split_first, check_split_first),
         ("window",   case_window,   check_window),
         ("panels",   case_panels,   check_panels),
         ("small",    case_small,    check_small),
         ("mesh16",   case_mesh16,   check_mesh16)]


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------

def band_forms(band):
    forms = Counter()
    position = 0
    while position < len(band):
        header = band[position]
        codes = [(header >> (2 * segment)) & 3 for segment in range(model.SEGMENTS)]
        forms.update(codes)
        position += 1 + sum(code >= model.FORM_RUNS for code in codes)
    return forms


def dense_rows(band):
    count = 0
    position = 0
    while position < len(band):
        header = band[position]
        beats = sum(((header >> (2 * segment)) & 3) >= model.FORM_RUNS
                    for segment in range(model.SEGMENTS))
        count += beats == model.SEGMENTS
        position += 1 + beats
    return count


def split_levels(parts):
    levels = Counter()
    for part in parts:
        if part.first == 0:
            levels[part.level] += 1
    return levels


def first_chunk_levels(parts):
    return {part.line: part.level for part in parts if part.chunk == 0}


def crosses_beat(part):
    first = part.lanes[0][0] // model.BEAT_PIXELS
    last = part.lanes[-1][0] // model.BEAT_PIXELS
    return first != last


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def case_words(case, lanes):
    words = [len(case.panels) | (len(case.band) << 32)
             | (len(case.expected) << 64) | (lanes << 96)]
    for panel in case.panels:
        words.append(panel.lines | (panel.source_rows << 32)
                     | (panel.cell_chunks << 64) | (panel.cell_lines << 96)
                     | (len(panel.cells) << 120))
        for cell in panel.cells:
            word = model.pack_cell(cell)
            words += [word & WORD, word >> 128]
    words += case.band
    words += case.expected
    words.append(int(case.window_error))
    return words


def write_case(path, words):
    for word in words:
        if not 0 <= word <= WORD:
            raise model.ModelError(f"{path.name}: word wider than 128 bits")
    text = "// Generated by model/gen_cases.py from the reference model, do not edit\n"
    text += "".join(f"{word:032x}\n" for word in words)
    path.write_text(text)


def read_case(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            if not re.fullmatch(r"[0-9a-f]{32}", line):
                raise model.ModelError(f"{path.name}: bad line {line!r}")
            words.append(int(line, 16))
    return words


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

def rtl_lanes():
    if not TOP_RTL.exists():
        sys.exit(f"gen_cases.py: {TOP_RTL.relative_to(ROOT)} not found, so LANES "
                 f"is unknown (give --lanes N until the top level exists)")
    found = re.findall(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)", TOP_RTL.read_text())
    if len(found) != 1:
        sys.exit(f"gen_cases.py: expected one 'parameter int LANES = N' in "
                 f"{TOP_RTL.relative_to(ROOT)}, found {len(found)}")
    return int(found[0])


def build_case(make, check, lanes):
    case = make(lanes)

    # Band of all panels as one stream
    rows = [row for image in case.images for row in image]
    case.band = model.encode_band(rows)
    decoded = model.expand_groups(model.decode_band(case.band))
    if decoded != rows:
        raise model.ModelError(f"{case.name}: band does not decode to its image")

    # Model run, panel after panel
    engine = model.Engine(lanes)
    start = 0
    for panel in case.panels:
        result = engine.run_panel(panel, decoded[start:start + panel.source_rows])
        start += panel.source_rows
        case.results.append(result)
        case.expected += result.beats
    case.window_error = engine.window_error
    check(case, lanes)
    return case


def summary(case):
    parts = [part for result in case.results for part in result.parts]
    levels = split_levels(parts)
    chunks = sum(levels.values())
    split = sum(count for level, count in levels.items() if level > 0)
    by_level = ", ".join(f"k{level} {levels[level]}"
                         for level in sorted(levels) if level > 0) or "none"
    errors = sum(part.status == "error" for part in parts)
    scanlines = sum(panel.lines for panel in case.panels)
    return (f"{case.name:11s} scanlines {scanlines:3d}  band beats {len(case.band):5d}"
            f"  expected beats {len(case.expected):5d}  split chunks {split:4d} of "
            f"{chunks:5d} ({by_level}), parts {len(parts):5d}"
            f"  window errors {errors:4d}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--lanes", type=int,
                        help="lane count when rtl/bwe.sv is not there yet")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR,
                        help="case folder (default tests/cases)")
    arguments = parser.parse_args()

    lanes = arguments.lanes if arguments.lanes is not None else rtl_lanes()
    if not model.MIN_LANES <= lanes <= model.MAX_LANES:
        sys.exit(f"gen_cases.py: LANES {lanes} outside 24..32")
    arguments.out.mkdir(parents=True, exist_ok=True)
    print(f"LANES {lanes}, {chunk_count(lanes)} chunks per scanline")

    failed = []
    for name, make, check in CASES:
        case = build_case(make, check, lanes)
        path = arguments.out / f"{name}.hex"
        words = case_words(case, lanes)
        write_case(path, words)
        if read_case(path) != words:
            raise model.ModelError(f"{path.name}: file does not read back")
        print(summary(case))
        for note in case.notes:
            print(f"            {note}")
        for description, passed in case.checks:
            if not passed:
                failed.append(f"{name}: {description}")

    if failed:
        for item in failed:
            print(f"gen_cases.py: case goal missed, {item}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
