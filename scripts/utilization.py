# ============================================================================
# utilization.py
# Core utilization of cells, taps and macros
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb) or DEF")
parser.add_argument("--target", type=float, default=53.0, help="percent")
parser.add_argument("--tolerance", type=float, default=3.0, help="percentage points")
arguments = parser.parse_args()

block = layout_db.load_block(arguments.layout)
core_area = layout_db.area_um2(block, block.getCoreArea())

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    area = layout_db.master_area_um2(block, inst.getMaster())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

utilization = 100.0 * (cell_area + macro_area) / core_area

print(f"core area      {core_area:10.1f} um2")
print(f"cell area      {cell_area:10.1f} um2")
print(f"macro area     {macro_area:10.1f} um2")
print(f"utilization    {utilization:10.1f} %  (target {arguments.target:.0f} +/- {arguments.tolerance:.0f})")

if abs(utilization - arguments.target) > arguments.tolerance:
    print(f"FAIL: utilization {utilization:.1f}% is off the {arguments.target:.0f}% target")
    sys.exit(1)
print("PASS")
