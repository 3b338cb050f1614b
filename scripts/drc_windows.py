# ============================================================================
# drc_windows.py
# Windows covered by sign-off DRC runs
# ============================================================================

import argparse
import bisect
import glob
import json
import math
import os
import re
import sys

import klayout.db

WINDOW_UM = 10.0
HALO_UM = 0.6


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def best_slot(lows, highs, pitch, count, name):
    lows.sort()
    highs.sort()
    misses = []
    for index in range(count):
        before = bisect.bisect_left(highs, index * pitch - HALO_UM - 0.001)
        after = len(lows) - bisect.bisect_right(lows, (index + 1) * pitch + HALO_UM + 0.001)
        misses.append((before + after, index))
    misses.sort()
    if misses[0][0] == misses[1][0]:
        fail(f"{name} fits two windows of the grid equally")
    return misses[0][1]


# ----------------------------------------------------------------------------
# Window of one clip
# ----------------------------------------------------------------------------
# Every clip holds the die outline, and the check splits the die into
# ceil(side / 10 um) equal columns and rows (28 x 20 windows of 9.743 x
# 9.626 um on this die). A clip keeps each shape within HALO_UM of its window,
# and each cell that touches it, whole. Its window is the column and row that
# leave out the fewest shapes. A vote by shape count would fail over a macro,
# where the cells just beyond the window outnumber the window's own wires.
def read_clip(path):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)

    lefts, rights, bottoms, tops = [], [], [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            lefts.append(box.left - die.left)
            rights.append(box.right - die.left)
            bottoms.append(box.bottom - die.bottom)
            tops.append(box.top - die.bottom)
            shapes.next()

    column = best_slot(lefts, rights, die.width() / columns, columns, path)
    row = best_slot(bottoms, tops, die.height() / rows, rows, path)
    grid = (round(die.left, 3), round(die.bottom, 3), round(die.width(), 3), round(die.height(), 3), columns, rows)
    return grid, (column, row)


# ----------------------------------------------------------------------------
# Verdict and markers of one run
# ----------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        drc = report["checks"]["drc"]
        status = drc["status"]
        judged = drc["figures"]["drc_violations"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{folder} has no readable drc result in report.json ({error.__class__.__name__}: {error})")
    if status not in ("pass", "fail"):
        fail(f"{folder}: the drc check ended as '{status}'")

    drawn = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn = (int(match.group(1)), int(match.group(2)))
    failed_rules = [item for item in drc.get("items", []) if item["status"] != "pass"]
    return status, judged, drawn, failed_rules


def rule_markers(folder, rule):
    markers = []
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        return markers
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == rule:
                markers.append(" ".join(fields[1:]))
    return markers


def seed_of(folder):
    match = re.fullmatch(r"seed(\d+)", os.path.basename(os.path.normpath(folder)))
    return match.group(1) if match else "default"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off out folders (a folder named seedN is seed N)")
arguments = parser.parse_args()

runs = []
grid = None
for folder in arguments.folders:
    status, judged, drawn, failed_rules = read_report(folder)
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
    if not clips:
        fail(f"{folder} has no drc/window*.gds")

    windows = set()
    for clip in clips:
        clip_grid, window = read_clip(clip)
        if grid is None:
            grid = clip_grid
        if clip_grid != grid:
            fail(f"{clip} has a die of {clip_grid[2]} x {clip_grid[3]} um, not {grid[2]} x {grid[3]} um")
        if window in windows:
            fail(f"{clip} repeats window column {window[0]} row {window[1]}")
        windows.add(window)

    total = grid[4] * grid[5]
    if drawn is not None and drawn != (len(windows), total):
        fail(f"{folder}: the check drew {drawn[0]} of {drawn[1]} windows, the clips give {len(windows)} of {total}")
    runs.append((folder, status, judged, failed_rules, windows))

left, bottom, width, height, columns, rows = grid
pitch_x = width / columns
pitch_y = height / rows
total = columns * rows
print(f"Die {width:.3f} x {height:.3f} um, {columns} columns x {rows} rows = {total} windows of {pitch_x:.3f} x {pitch_y:.4f} um")
print()

# Coverage table
print(f"{'seed':<8} {'drawn':>6} {'new':>6} {'covered':>12} {'judged':>7}  {'drc':<5} folder")
covered = set()
for folder, status, judged, failed_rules, windows in runs:
    new = windows - covered
    covered |= windows
    share = f"{len(covered)}/{total}"
    print(f"{seed_of(folder):<8} {len(windows):>6} {len(new):>6} {share:>12} {judged:>7}  {status.upper():<5} {folder}")
print()

# Failed items and judged markers
print("Failed drc items and judged markers:")
listed = 0
for folder, status, judged, failed_rules, windows in runs:
    for item in failed_rules:
        listed += 1
        print(f"  seed {seed_of(folder)}  {item['name']}  {item.get('text', '')}")
        rule = item["name"].split("/", 1)[-1]
        for marker in rule_markers(folder, rule):
            print(f"    {rule}  {marker}")
if listed == 0:
    print("  none")
print()

# Windows never drawn
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
if not missing:
    print("Windows never drawn: none")
else:
    print(f"Windows never drawn: {len(missing)}")
    for column, row in missing:
        x0 = left + column * pitch_x
        y0 = bottom + row * pitch_y
        print(f"  c{column:02d} r{row:02d}  x {x0:7.3f} to {x0 + pitch_x:7.3f}  y {y0:7.3f} to {y0 + pitch_y:7.3f} um")
