# ============================================================================
# bank_swap.py
# Database with two data banks in each other's places
# ============================================================================
#
# Usage: openroad -no_init -no_splash -exit -python tests/cases/bank_swap.py IN.odb OUT.odb [FIRST SECOND]
#
# Banks FIRST and SECOND (3 and 4 by default, in name order) trade location
# and orientation, so every pair still faces its channel and only the order
# of the banks over the columns is wrong.

import re
import sys

import odb

source, output = sys.argv[1:3]
first, second = (int(value) for value in sys.argv[3:5]) if len(sys.argv) > 4 else (3, 4)

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256"),
               key=lambda inst: natural_key(inst.getName()))
if max(first, second) >= len(banks):
    raise SystemExit(f"bank_swap: {source} has {len(banks)} banks")

one, other = banks[first], banks[second]
places = [(inst.getLocation(), inst.getOrient()) for inst in (one, other)]
for inst, (location, orientation) in zip((one, other), reversed(places)):
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setLocation(*location)
    inst.setPlacementStatus("FIRM")

odb.write_db(database, output)
print(f"bank_swap: {one.getName()} and {other.getName()} swapped in {output}")
