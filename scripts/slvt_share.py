# ============================================================================
# slvt_share.py
# Share of SLVT cells among the logic cells
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb) or DEF")
parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
arguments = parser.parse_args()

block = layout_db.load_block(arguments.layout)

# ASAP7 names a flavour by suffix: _L, _R, _SL, _SRAM
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or layout_db.is_physical_only(master):
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
if total == 0:
    print("FAIL: no logic cells in the layout")
    sys.exit(1)

for flavour, count in sorted(counts.items()):
    print(f"{flavour:6s} {count:8d}  {100.0 * count / total:5.1f} %")

share = 100.0 * counts.get("SL", 0) / total
print(f"SLVT share {share:.1f}% of {total} cells (limit {arguments.limit:.0f}%)")

if share > arguments.limit:
    print("FAIL: SLVT share over the limit")
    sys.exit(1)
print("PASS")
