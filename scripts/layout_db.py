# ============================================================================
# layout_db.py
# Loads an OpenROAD database or DEF for the layout scripts
# ============================================================================

import os

import odb

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# A DEF carries no technology, so it is read against the kit's LEFs
DEF_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x256.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
]


def load_block(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: {path} does not exist")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in DEF_LEFS:
            odb.read_lef(database, os.path.join(PLATFORM_DIR, lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def master_area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_physical_only(master):
    """Taps, end caps, fillers and decaps, which carry no logic"""
    name = master.getName()
    return (master.isEndCap() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")
            or name.startswith(("TAPCELL", "FILLER", "DECAP")))
