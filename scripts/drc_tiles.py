# ============================================================================
# drc_tiles.py
# The platform's DRC deck over every window of the die, one clip a window
# ============================================================================
#
# clip:  writes each 10 um window of the GDS, with a margin, as a GDS of its own
#        and a list of the deck's runs
# judge: reads the deck's reports, keeps the markers inside each window (the
#        margin only gives the deck the shapes around it) and counts them by
#        rule; a marker of a rule that the sign-off runs do not leave unjudged
#        fails

import argparse
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db

WINDOW_UM = 10.0
MARGIN_UM = 1.0
# ACTIVE.LUP.1 asks for a substrate or well tap within 30 um of each device,
# so the tap cells are kept that far beyond the margin
TAP_REACH_UM = 31.0
TAP_CELLS = "TAPCELL_"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# The sign-off check splits the die into ceil(side / 10 um) equal columns and
# rows; the windows here are the same
def grid(layout):
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    return die, columns, rows, die.width() / columns, die.height() / rows


def window_box(die, width, height, column, row):
    return klayout.db.DBox(die.left + column * width, die.bottom + row * height,
                           die.left + (column + 1) * width, die.bottom + (row + 1) * height)


# A window's clip: every cell instance that touches the margin, whole, so
# that no cell is cut, and the top cell's own shapes cut at the margin's edge.
# The supply grid's via arrays run over several windows (44 um of M1 to M2
# cuts), and are cut like the top cell's shapes. Tap cells come from further
# out (TAP_REACH_UM), for the latch-up rule.
def clip_window(layout, top, box, name):
    clipped = layout.create_cell(name)
    area = klayout.db.Region(box.to_itype(layout.dbu))
    whole = box.enlarged(MARGIN_UM, MARGIN_UM)
    arrays = []
    for instance in top.each_touching_inst(box):
        if instance.dbbox().inside(whole):
            clipped.insert(instance.cell_inst)
        elif not instance.cell.name.startswith(TAP_CELLS):
            arrays.append(instance)
    reach = box.enlarged(TAP_REACH_UM - MARGIN_UM, TAP_REACH_UM - MARGIN_UM)
    for instance in top.each_touching_inst(reach):
        if instance.cell.name.startswith(TAP_CELLS) and not instance.dbbox().inside(whole):
            clipped.insert(instance.cell_inst)
    for layer in layout.layer_indexes():
        own = top.begin_shapes_rec_touching(layer, box)
        own.max_depth = 0
        shapes = klayout.db.Region(own)
        for instance in arrays:
            cut = klayout.db.RecursiveShapeIterator(layout, instance.cell, layer)
            shapes += klayout.db.Region(cut).transformed(instance.cplx_trans)
        if not shapes.is_empty():
            clipped.shapes(layer).insert(shapes & area)
    # The deck runs in deep mode, which reports a marker inside a cell once, in
    # the cell's own coordinates: a flat clip gives every marker its place
    layout.flatten(clipped.cell_index(), -1, False)
    return clipped


def clip(args):
    layout = klayout.db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    die, columns, rows, width, height = grid(layout)
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "windows.txt"), "w") as listing:
        listing.write(f"die {die.left:.4f} {die.bottom:.4f} {die.right:.4f} {die.top:.4f} "
                      f"columns {columns} rows {rows}\n")
        for column in range(columns):
            for row in range(rows):
                box = window_box(die, width, height, column, row)
                name = f"c{column:02d}_r{row:02d}"
                if args.windows and name not in args.windows:
                    continue
                clipped = clip_window(layout, top, box.enlarged(MARGIN_UM, MARGIN_UM), f"{top.name}_{name}")
                options = klayout.db.SaveLayoutOptions()
                options.select_cell(clipped.cell_index())
                layout.write(os.path.join(args.folder, f"{name}.gds"), options)
                layout.delete_cell(clipped.cell_index())
                listing.write(f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
    count = len(args.windows) if args.windows else columns * rows
    print(f"clip: {count} windows of {width:.3f} x {height:.3f} um in {args.folder}")


# Rules named in a sign-off run's drc/violations.txt (RULE x1 y1 x2 y2 a line):
# the rules that the check leaves unjudged because stock blocks break them too
def unjudged_rules(paths):
    rules = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: not RULE x1 y1 x2 y2: {line!r}")
            rules.add(fields[0])
    if not rules:
        fail("the sign-off runs read name no unjudged rule")
    return rules


# Markers of one report: rule and centre of each item. Every value kind that
# the deck writes (edge pair, polygon, box, edge) is a list of coordinates.
# The deck joins one rule's name and description into the name
# ("LIG.LISD.S.7" "LIG.LISD.S.7 : ..." in Ruby): the rule is the part before
# " : ", halved where it is the name twice
def rule_name(text):
    head = text.split(" : ")[0].strip()
    half = len(head) // 2
    if text != head and len(head) % 2 == 0 and head[:half] == head[half:]:
        return head[:half]
    return head


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    # The deck writes one rule (M1.S.2) under a blank name: its description
    # starts with the rule's name
    names = {}
    categories = root.find("categories")
    for category in (categories if categories is not None else []):
        name = category.findtext("name", "").strip()
        if not name:
            description = category.findtext("description", "")
            names[""] = description.split(" : ")[0].strip()
    markers = []
    top = None
    cells = root.find("cells")
    if cells is not None and cells.find("cell") is not None:
        top = cells.find("cell").findtext("name", "")
    for item in items.findall("item"):
        cell = item.findtext("cell", "")
        if cell != top:
            fail(f"{path}: a marker in cell {cell!r}, not in the flat clip {top!r}")
        rule = rule_name(names.get(*[item.findtext("category", "").strip().strip("'").strip()] * 2))
        texts = [value.text or "" for value in item.iter("value")]
        numbers = [float(text) for text in NUMBER.findall(" ".join(text.split(":", 1)[-1] for text in texts))]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            fail(f"{path}: a marker whose rule or place cannot be read: {texts!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return markers


def judge(args):
    listing = os.path.join(args.folder, "windows.txt")
    try:
        lines = open(listing).read().splitlines()
    except OSError as error:
        fail(f"cannot read {listing}: {error}")
    windows = [line.split() for line in lines[1:]]
    unjudged = unjudged_rules(args.unjudged)

    by_rule, judged, missing, rules_run = {}, [], [], set()
    for name, left, bottom, right, top in windows:
        box = klayout.db.DBox(float(left), float(bottom), float(right), float(top))
        report = os.path.join(args.folder, f"{name}.lyrdb")
        log = os.path.join(args.folder, f"{name}.log")
        if not os.path.exists(report) or not os.path.exists(log):
            missing.append(name)
            continue
        text = open(log).read()
        if "ERROR" in text or "Total elapsed" not in text:
            missing.append(name)
            continue
        rules_run.add(len(re.findall(r'\.output\(|"output" in:', text)))
        for rule, x, y in read_markers(report):
            if not box.contains(klayout.db.DPoint(x, y)):
                continue
            by_rule[rule] = by_rule.get(rule, 0) + 1
            if rule not in unjudged:
                judged.append((name, rule, x, y))

    with open(args.report, "w") as out:
        out.write(f"# Generated by scripts/drc_tiles.py from the deck's reports in {args.folder}\n")
        out.write(f"{lines[0]}\n")
        out.write(f"windows: {len(windows)}, with a finished run {len(windows) - len(missing)}\n")
        out.write(f"deck outputs a window: {' '.join(str(count) for count in sorted(rules_run))}\n")
        out.write(f"rules left unjudged by the sign-off runs read: {' '.join(sorted(unjudged))}\n")
        total = sum(by_rule.values())
        out.write(f"markers inside their window: {total}, of judged rules {len(judged)}\n")
        for rule in sorted(by_rule):
            out.write(f"rule {rule:<28} {by_rule[rule]:>8}  {'unjudged' if rule in unjudged else 'JUDGED'}\n")
        for name in missing:
            out.write(f"window {name}: the deck's run did not finish\n")
        for name, rule, x, y in judged:
            out.write(f"judged marker {name} {rule} {x:.4f} {y:.4f}\n")
    print(open(args.report).read(), end="")
    if not windows:
        fail(f"{listing} lists no window")
    if missing:
        fail(f"{len(missing)} windows without a finished run of the deck")
    if judged:
        fail(f"{len(judged)} markers of judged rules")
    print(f"PASS: {len(windows)} windows, no marker of a judged rule")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    clip_parser = commands.add_parser("clip")
    clip_parser.add_argument("--gds", required=True)
    clip_parser.add_argument("--folder", required=True)
    clip_parser.add_argument("--windows", nargs="+", help="only these windows (cNN_rNN); default all")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--folder", required=True)
    judge_parser.add_argument("--unjudged", required=True, nargs="+", help="drc/violations.txt of sign-off runs")
    judge_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    clip(args) if args.command == "clip" else judge(args)


if __name__ == "__main__":
    main()
