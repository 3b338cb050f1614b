# ============================================================================
# floorplan_check.py
# Floorplan, pin, grid and scan rules of the placed block
# ============================================================================

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 3.0
# About 1.5:1 is read as within 0.1. The outline at RTL freeze is 1.43:1,
# since the height is fixed by the bank rows and the die area by its limit.
ASPECT_RANGE = (1.40, 1.60)
HALO_MINIMUM = 1.0

BANK_COUNTS = (6, 7, 8)
CHANNEL_WIDTH = 22.0
SPINE_MINIMUM = 12.0
REGION_MINIMUM = 40.0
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
# A configuration names its own folder by this value, and its includes by
# that variable (FLOW_DIR, NB8_FLOW_DIR)
OWN_FOLDER = "$(abspath $(dir $(lastword $(MAKEFILE_LIST))))"


def read_settings(path, folders=None):
    """Assignments of a flow configuration and of the files it includes"""
    settings = {}
    folders = {} if folders is None else folders
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*-?include\s+(.*?)\s*$", line)
            if included:
                names = re.sub(r"\$\((\w+)\)", lambda variable: folders.get(variable.group(1), variable.group(0)),
                               included.group(1))
                for name in names.split():
                    if not os.path.exists(name):
                        fail(f"{path} includes {name}, which does not exist")
                        continue
                    settings.update(read_settings(name, folders))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
                if match.group(2) == OWN_FOLDER:
                    folders[match.group(1)] = folder
    return settings


def check_settings(path, lowest_layer):
    settings = read_settings(path)
    accepted = dict(SETTINGS)
    if lowest_layer:
        accepted["MIN_ROUTING_LAYER"] = lambda value: value == lowest_layer
    for name, accept in accepted.items():
        if name not in settings:
            fail(f"setting {name} missing from {path}")
        elif not accept(settings[name]):
            fail(f"setting {name} = {settings[name]} breaks the floorplan rules")

    # The outline is given either as a core box or as utilization and aspect
    if "CORE_AREA" in settings:
        left, bottom, right, top = (float(value) for value in settings["CORE_AREA"].split())
        aspect = (right - left) / (top - bottom)
        if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
            fail(f"setting CORE_AREA gives aspect {aspect:.2f}, not about 1.5 with west and east edges short")
    elif "CORE_UTILIZATION" in settings and "CORE_ASPECT_RATIO" in settings:
        if float(settings["CORE_UTILIZATION"]) != UTILIZATION_TARGET:
            fail(f"setting CORE_UTILIZATION = {settings['CORE_UTILIZATION']} breaks the floorplan rules")
        if not ASPECT_RANGE[0] <= 1.0 / float(settings["CORE_ASPECT_RATIO"]) <= ASPECT_RANGE[1]:
            fail(f"setting CORE_ASPECT_RATIO = {settings['CORE_ASPECT_RATIO']} breaks the floorplan rules")
    else:
        fail(f"{path} sets neither CORE_AREA nor CORE_UTILIZATION with CORE_ASPECT_RATIO")
    return settings


def check_design(block, settings, path):
    """The database is the level that the configuration builds"""
    if "DESIGN_NAME" not in settings:
        fail(f"setting DESIGN_NAME missing from {path}")
    elif block.getName() != settings["DESIGN_NAME"]:
        fail(f"the database holds {block.getName()}, but {path} builds {settings['DESIGN_NAME']}")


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


def pin_side(inst):
    """Side of the placed macro that holds its pins: the kit puts every pin on the master's x = 0 edge"""
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient())


def facing_gap(boxes, name, side):
    """Nearest macro in front of one side of a macro, over the same rows, and its distance"""
    left, bottom, right, top = boxes[name]
    nearest = (None, None)
    for other, (other_left, other_bottom, other_right, other_top) in boxes.items():
        if other == name or other_top <= bottom or top <= other_bottom:
            continue
        gap = other_left - right if side == "east" else left - other_right
        if gap >= -POSITION_TOLERANCE and (nearest[1] is None or gap < nearest[1]):
            nearest = (other, gap)
    return nearest


def check_bank_columns(banks, boxes, south, columns):
    """Each column holds two banks facing across a channel in each row, and
    the columns take the banks in order from west to east"""
    names = [inst.getName() for inst in banks]
    orientations = {inst.getName(): inst.getOrient() for inst in banks}
    pairs = []
    for name in names:
        if orientations[name] != "MY":
            continue
        other, gap = facing_gap(boxes, name, "east")
        if (other not in names or orientations[other] != "R0"
                or abs(gap - CHANNEL_WIDTH) > POSITION_TOLERANCE):
            fail(f"{name} has no R0 bank facing it across a {CHANNEL_WIDTH:.0f} um channel")
            continue
        pairs.append((name, other))
    paired = [name for pair in pairs for name in pair]
    for name in names:
        if name not in paired:
            fail(f"{name} is in no facing pair")

    found = []
    for pair in sorted(pairs, key=lambda pair: boxes[pair[0]][0]):
        if found and abs(boxes[found[-1][0][0]][0] - boxes[pair[0]][0]) <= POSITION_TOLERANCE:
            found[-1].append(pair)
        else:
            found.append([pair])
    notes.append(f"facing pairs by bank column: {', '.join(str(len(column)) for column in found)}")
    if len(found) != columns:
        fail(f"the banks form {len(found)} columns of facing pairs, expected {columns}")
        return

    per_column = len(names) // columns
    for index, column in enumerate(found):
        members = [name for pair in column for name in pair]
        rows = sorted("south" if pair[0] in south else "north" for pair in column)
        if rows != ["north", "south"]:
            fail(f"bank column {index} holds pairs in the {' and '.join(rows)} rows, expected one in each row")
        expected = names[index * per_column:(index + 1) * per_column]
        extra = [name for name in names if name in members and name not in expected]
        missing = [name for name in expected if name not in members]
        if extra or missing:
            fail(f"bank column {index} holds {', '.join(extra) or 'no other bank'} "
                 f"in place of {', '.join(missing) or 'none'}")


def check_macros(block, bank_count, columns, spine_minimum):
    core_left, core_bottom, core_right, core_top = box_um(block, block.getCoreArea())
    banks = macros_of(block, "fakeram7_256x256")
    scale_tables = macros_of(block, "fakeram_256x64")
    block_tables = macros_of(block, "fakeram7_256x32")
    bank_counts = (bank_count,) if bank_count else BANK_COUNTS
    if len(banks) not in bank_counts or len(scale_tables) != 1 or len(block_tables) != 1:
        expected = bank_count if bank_count else "6 to 8"
        fail(f"expected {expected} banks, 1 side table and 1 block table, found "
             f"{len(banks)}, {len(scale_tables)}, {len(block_tables)}")
        return
    macros = {inst.getName(): inst for inst in banks + scale_tables + block_tables}
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}

    for name, inst in macros.items():
        left, bottom, right, top = boxes[name]
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        overhang = {"west": core_left - left, "south": core_bottom - bottom,
                    "east": right - core_right, "north": top - core_top}
        for edge, distance in overhang.items():
            if distance > 0:
                fail(f"{name} leaves the core by {distance:.3f} um at the {edge} edge")

    # Two bank rows, flush with the south and the north edge, with the spine between
    south = [name for name in boxes if abs(boxes[name][1] - core_bottom) <= POSITION_TOLERANCE]
    north = [name for name in boxes if abs(boxes[name][3] - core_top) <= POSITION_TOLERANCE]
    for inst in banks:
        if inst.getName() not in south + north:
            fail(f"{inst.getName()} is flush with neither the south nor the north edge")
    south_banks = [inst.getName() for inst in banks if inst.getName() in south]
    north_banks = [inst.getName() for inst in banks if inst.getName() in north]
    if south_banks and north_banks:
        spine = min(boxes[name][1] for name in north_banks) - max(boxes[name][3] for name in south_banks)
        notes.append(f"{len(south_banks)} banks in the south row, {len(north_banks)} in the north row, "
                     f"spine {spine:.2f} um")
        if spine < spine_minimum:
            fail(f"the spine between the bank rows is {spine:.2f} um, less than {spine_minimum:.0f} um")
    else:
        fail("the banks do not form a south and a north row")

    # Each bank's pin edge faces a 22 um channel: a bank facing back, or open logic
    for inst in banks:
        name = inst.getName()
        side = pin_side(inst)
        if inst.getOrient() not in ("MY", "R0"):
            fail(f"{name} is {inst.getOrient()}, expected MY or R0")
            continue
        other, gap = facing_gap(boxes, name, side)
        if other is None or gap >= CHANNEL_WIDTH + POSITION_TOLERANCE:
            continue
        facing_back = other in [bank.getName() for bank in banks] and pin_side(macros[other]) != side
        if not facing_back or abs(gap - CHANNEL_WIDTH) > POSITION_TOLERANCE:
            fail(f"{name} has its pins {gap:.2f} um from {other}, not across a {CHANNEL_WIDTH:.0f} um channel")
    if columns:
        check_bank_columns(banks, boxes, south, columns)

    # The side table flush with the south edge, the block table north of the
    # spine, both in the center column with their backs to a bank column
    west_edge = min(boxes[inst.getName()][0] for inst in banks)
    east_edge = max(boxes[inst.getName()][2] for inst in banks)
    north_row = min(boxes[name][1] for name in north_banks) if north_banks else core_top
    if scale_tables[0].getName() not in south:
        fail(f"{scale_tables[0].getName()} is not flush with the south edge")
    if boxes[block_tables[0].getName()][1] < north_row - POSITION_TOLERANCE:
        fail(f"{block_tables[0].getName()} is south of the north bank row")
    for inst in (scale_tables[0], block_tables[0]):
        name = inst.getName()
        back = "west" if pin_side(inst) == "east" else "east"
        other, gap = facing_gap(boxes, name, back)
        if other is None or gap > POSITION_TOLERANCE or other not in [bank.getName() for bank in banks]:
            fail(f"{name} does not stand with its back to a bank column")
        if not (west_edge < boxes[name][0] and boxes[name][2] < east_edge):
            fail(f"{name} is outside the center column")

    # West and east regions
    west_width = west_edge - core_left
    east_width = core_right - east_edge
    notes.append(f"west region {west_width:.1f} um, east region {east_width:.1f} um")
    for edge, width in (("west", west_width), ("east", east_width)):
        if width < REGION_MINIMUM:
            fail(f"the {edge} region is {width:.1f} um wide, less than {REGION_MINIMUM:.0f} um")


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


def wire_layers(wire):
    """Every layer that a routed wire touches, vias' landing layers included."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        opcode = decoder.next()
    return layers


def check_routing_layers(block):
    technology = block.getDataBase().getTech()
    top = technology.findRoutingLayer(block.getMaxRoutingLayer())
    if top is None or top.getName() != "M7":
        fail(f"top routing layer of the database is {top.getName() if top else 'unset'}, expected M7")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(wire)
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
parser.add_argument("--banks", type=int, help="bank count of the level (default: any of 6 to 8)")
parser.add_argument("--bank-columns", type=int, help="bank columns, each of a facing pair in each row")
parser.add_argument("--spine-minimum", type=float, default=SPINE_MINIMUM, help="um")
parser.add_argument("--lowest-layer", help="the only MIN_ROUTING_LAYER accepted (default: M1 or M2)")
arguments = parser.parse_args()

settings = check_settings(arguments.config, arguments.lowest_layer)
if arguments.floorplan:
    floorplan = layout_db.load_block(arguments.floorplan)
    check_design(floorplan, settings, arguments.config)
    check_utilization(floorplan)
placed = layout_db.load_block(arguments.odb)
check_design(placed, settings, arguments.config)
check_outline(placed)
check_macros(placed, arguments.banks, arguments.bank_columns, arguments.spine_minimum)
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
