# ============================================================================
# signal_wire_m8.py
# Database with one signal net routed on M8
# ============================================================================
#
# Usage: openroad -no_init -no_splash -exit -python tests/cases/signal_wire_m8.py IN.odb OUT.odb
#
# The net of wr_valid gets a single M8 segment from its pin into the core.
# M8 and M9 carry only the supply straps, so the floorplan check must reject it.

import sys

import odb

source, output = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M8")

net = block.findBTerm("wr_valid").getNet()
if net.getWire() is not None:
    odb.dbWire.destroy(net.getWire())

box = block.findBTerm("wr_valid").getBBox()
y = (box.yMin() + box.yMax()) // 2
y = y - y % 80 + 40

encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(layer, "ROUTED")
encoder.addPoint(box.xMax() + 4000, y)
encoder.addPoint(box.xMax() + 20000, y)
encoder.end()

odb.write_db(database, output)
print(f"signal_wire_m8: {net.getName()} routed on M8 in {output}")
