# ============================================================================
# floorplan_check.py
# Floorplan, pin, grid and scan rules of the placed block
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_RANGE = (1.45, 1.55)
HALO_MINIMUM = 1.0

CHANNEL_WIDTH = 22.0
SPINE_HEIGHT = 16.0
CENTER_WIDTH = 30.0
POSITION_TOLERANCE = 0.2

SCAN_CHAINS = 16
APB_CHAIN = 15

PIN_EDGES = [
    ("wr_", "west"),
    ("rd_", "east"),
    ("dma_", "north"),
    ("apb_", "north"),
    ("scan_", "south"),
    ("clk", "north"),
    ("rst_n", "north"),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
CLOCK_PIN_SPREAD = 10.0

SETTINGS = {
    "CORE_UTILIZATION": lambda value: float(value) == UTILIZATION_TARGET,
    "CORE_ASPECT_RATIO": lambda value: ASPECT_RANGE[0] <= 1.0 / float(value) <= ASPECT_RANGE[1],
    "MIN_ROUTING_LAYER": lambda value: value in ("M1", "M2"),
    "MAX_ROUTING_LAYER": lambda value: value == "M7",
    "IO_PLACER_H": lambda value: value.split() == ["M4", "M6"],
    "IO_PLACER_V": lambda value: value.split() == ["M5", "M7"],
    "MACRO_ROWS_HALO_X": lambda value: float(value) >= HALO_MINIMUM,
    "MACRO_ROWS_HALO_Y": lambda value: float(value) >= HALO_MINIMUM,
}

failures = []
notes = []


def fail(message):
    failures.append(message)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(path):
    settings = read_settings(path)
    for name, accept in SETTINGS.items():
        if name not in settings:
            fail(f"setting {name} missing from {path}")
        elif not accept(settings[name]):
            fail(f"setting {name} = {settings[name]} breaks the floorplan rules")


# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
def check_utilization(block):
    core_area = layout_db.area_um2(block, block.getCoreArea())
    used = sum(layout_db.master_area_um2(block, inst.getMaster())
               for inst in block.getInsts() if not inst.getMaster().isFiller())
    utilization = 100.0 * used / core_area
    notes.append(f"floorplan utilization {utilization:.1f}%")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        fail(f"floorplan utilization {utilization:.1f}% is off the {UTILIZATION_TARGET:.0f}% target")


# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
def box_um(block, box):
    return [layout_db.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def check_outline(block):
    left, bottom, right, top = box_um(block, block.getCoreArea())
    aspect = (right - left) / (top - bottom)
    notes.append(f"core {right - left:.2f} x {top - bottom:.2f} um, aspect {aspect:.2f}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"core aspect {aspect:.2f} is not about 1.5 with west and east edges short")


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def check_macro(block, inst, x, y, orientation):
    left, bottom, _, _ = box_um(block, inst.getBBox())
    if inst.getOrient() != orientation:
        fail(f"{inst.getName()} is {inst.getOrient()}, expected {orientation}")
    if abs(left - x) > POSITION_TOLERANCE or abs(bottom - y) > POSITION_TOLERANCE:
        fail(f"{inst.getName()} at ({left:.2f}, {bottom:.2f}), expected ({x:.2f}, {y:.2f})")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")


def check_macros(block):
    core_left, core_bottom, core_right, _ = box_um(block, block.getCoreArea())
    banks = macros_of(block, "fakeram7_256x256")
    scale_tables = macros_of(block, "fakeram_256x64")
    block_tables = macros_of(block, "fakeram7_256x32")
    if (len(banks), len(scale_tables), len(block_tables)) != (8, 1, 1):
        fail(f"expected 8 banks, 1 side table and 1 block table, found "
             f"{len(banks)}, {len(scale_tables)}, {len(block_tables)}")
        return

    bank_width = layout_db.microns(block, banks[0].getMaster().getWidth())
    bank_height = layout_db.microns(block, banks[0].getMaster().getHeight())
    column_width = 2 * bank_width + CHANNEL_WIDTH
    west_width = (core_right - core_left - 2 * column_width - CENTER_WIDTH) / 2
    column_a = core_left + west_width
    center_left = column_a + column_width
    column_b = center_left + CENTER_WIDTH
    north_row = core_bottom + bank_height + SPINE_HEIGHT
    notes.append(f"west and east regions {west_width:.1f} um")

    slots = []
    for column in (column_a, column_b):
        for row in (core_bottom, north_row):
            slots.append((column, row, "MY"))
            slots.append((column + bank_width + CHANNEL_WIDTH, row, "R0"))
    for inst, (x, y, orientation) in zip(banks, slots):
        check_macro(block, inst, x, y, orientation)

    check_macro(block, scale_tables[0], center_left, core_bottom, "MY")
    block_table_width = layout_db.microns(block, block_tables[0].getMaster().getWidth())
    check_macro(block, block_tables[0], column_b - block_table_width, north_row, "R0")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(block):
    macro_boxes = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = HALO_MINIMUM - 0.01
    halos = [[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in macro_boxes]

    rows_in_halo = sum(1 for row in block.getRows()
                       if any(overlaps(box_um(block, row.getBBox()), halo) for halo in halos))
    if rows_in_halo:
        fail(f"{rows_in_halo} rows reach into a macro halo")

    cells_in_halo = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if any(overlaps(box_um(block, inst.getBBox()), halo) for halo in halos):
            cells_in_halo += 1
    if cells_in_halo:
        fail(f"{cells_in_halo} cells sit inside a macro halo")

    partial = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
    notes.append(f"{len(partial)} partial placement blockages")
    if not partial:
        fail("no placement blockage over the spine or the bank channels")


# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------
def pin_edge(block, box):
    die_left, die_bottom, die_right, die_top = box_um(block, block.getDieArea())
    left, bottom, right, top = box_um(block, box)
    distances = {"west": left - die_left, "east": die_right - right,
                 "south": bottom - die_bottom, "north": die_top - top}
    return min(distances, key=distances.get)


def check_pins(block):
    die_left, _, die_right, _ = box_um(block, block.getDieArea())
    die_middle = (die_left + die_right) / 2
    wrong_edge = collections.Counter()
    wrong_layer = collections.Counter()
    unplaced = 0

    for bterm in block.getBTerms():
        name = bterm.getName()
        kind = bterm.getSigType()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if kind in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {"M9"}:
                fail(f"supply pin {name} on {sorted(layers) or 'no layer'}, expected M9 only")
            continue
        if not boxes:
            unplaced += 1
            continue
        expected = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if expected is None:
            fail(f"pin {name} belongs to no interface")
            continue
        edge = pin_edge(block, boxes[0])
        if edge != expected:
            wrong_edge[expected] += 1
        if boxes[0].getTechLayer().getName() not in EDGE_LAYERS[edge]:
            wrong_layer[edge] += 1
        if name in ("clk", "rst_n"):
            centre = layout_db.microns(block, (boxes[0].xMin() + boxes[0].xMax()) / 2)
            if abs(centre - die_middle) > CLOCK_PIN_SPREAD:
                fail(f"pin {name} is {centre - die_middle:+.1f} um off the middle of the north edge")

    if unplaced:
        fail(f"{unplaced} signal pins are not placed")
    for edge, count in wrong_edge.items():
        fail(f"{count} pins of the {edge} interfaces are on another edge")
    for edge, count in wrong_layer.items():
        fail(f"{count} pins on the {edge} edge use a layer other than {sorted(EDGE_LAYERS[edge])}")


def check_routing_layers(block):
    technology = block.getDataBase().getTech()
    top = technology.findRoutingLayer(block.getMaxRoutingLayer())
    if top is None or top.getName() != "M7":
        fail(f"top routing layer of the database is {top.getName() if top else 'unset'}, expected M7")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {shape.getTechLayer().getName() for shape in wire.getShapes() if not shape.isVia()}
        if layers & {"M8", "M9"}:
            fail(f"signal net {net.getName()} is routed on {sorted(layers & {'M8', 'M9'})}")
            break


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "HB"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def successors(net):
    """Scan inputs and scan_out ports reached through repeaters"""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_scan_flop(master) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_repeater(master):
                pending.append(output_net(inst))
    return found


def clock_source(block, inst, cache):
    """Name of the clock port behind a flop, through buffers and clock gates"""
    clock_pin = inst.findITerm("CLK")
    net = clock_pin.getNet() if clock_pin else None
    path = []
    while net is not None:
        if net.getName() in cache:
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            cache[net.getName()] = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            cache[net.getName()] = None
            break
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    result = cache.get(net.getName()) if net is not None else None
    for name in path:
        cache[name] = result
    return result


def check_scan(block):
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    if not scan_flops:
        notes.append("no scan flops yet: chains not checked")
        return
    inputs = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")}
    stitched = [name for name, bterm in inputs.items()
                if bterm.getNet() is not None and successors(bterm.getNet())]
    if not stitched:
        notes.append(f"{len(scan_flops)} scan flops, chains not stitched yet")
        return

    cache = {}
    lengths = {}
    chained = set()
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        expected_clock = "apb_clk" if chain == APB_CHAIN else "clk"
        while True:
            found = successors(net) if net is not None else []
            if len(found) != 1:
                fail(f"chain {chain} breaks after {length} flops ({len(found)} successors)")
                break
            kind, item = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {item}")
                break
            if item.getName() in chained:
                fail(f"chain {chain} loops back at {item.getName()}")
                break
            chained.add(item.getName())
            length += 1
            if clock_source(block, item, cache) != expected_clock:
                fail(f"chain {chain} holds {item.getName()}, clocked from "
                     f"{clock_source(block, item, cache)} instead of {expected_clock}")
                break
            net = output_net(item)
        lengths[chain] = length

    core_lengths = [lengths[chain] for chain in range(SCAN_CHAINS) if chain != APB_CHAIN]
    notes.append(f"chains 0-14 hold {min(core_lengths)} to {max(core_lengths)} flops, "
                 f"chain 15 holds {lengths[APB_CHAIN]}")
    if max(core_lengths) - min(core_lengths) > 1:
        fail("chains 0 to 14 are not balanced by count")
    if len(chained) != len(scan_flops):
        fail(f"{len(scan_flops) - len(chained)} scan flops are in no chain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed database or DEF")
parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
parser.add_argument("--config", required=True, help="flow configuration (config.mk)")
arguments = parser.parse_args()

check_settings(arguments.config)
if arguments.floorplan:
    check_utilization(layout_db.load_block(arguments.floorplan))
placed = layout_db.load_block(arguments.odb)
check_outline(placed)
check_macros(placed)
check_keepouts(placed)
check_pins(placed)
check_routing_layers(placed)
check_scan(placed)

for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"floorplan check: {len(failures)} failures")
sys.exit(1 if failures else 0)
