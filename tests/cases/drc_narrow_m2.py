# ============================================================================
# drc_narrow_m2.py
# Bad input of make drc-tiles-test: the GDS with a 10 nm wide M2 bar
# ============================================================================
# Usage: python3 tests/cases/drc_narrow_m2.py IN.gds OUT.gds
# The bar, 10 nm by 1 um on M2 (20/0), lies in the middle of window c05 r05,
# which is over a macro; M2.W.1 asks for 18 nm.

import sys

import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.dbbox()
width, height = die.width() / 28, die.height() / 20
x, y = die.left + 5.5 * width, die.bottom + 5.5 * height
top.shapes(layout.layer(20, 0)).insert(klayout.db.DBox(x, y - 0.5, x + 0.010, y + 0.5))
layout.write(sys.argv[2])
print(f"drc_narrow_m2: a 10 nm M2 bar at {x:.3f} {y:.3f} in {sys.argv[2]}")
