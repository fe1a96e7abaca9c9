# ------------------------------------------------------------------
# density_fill_bound.py    fill redrawn as grounded metal
# ------------------------------------------------------------------
# OpenRCX reads no fill, so the timing of the density release leaves floating
# fill out. This copy turns every fill shape on Metal1 to Metal5 into
# VSS metal, which the extractor does read. Grounded metal takes more
# charge from a neighbour than floating metal of the same shape, so the
# copy's timing bounds the fill's effect from the pessimistic side.
import sys

import odb

FILL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

if len(sys.argv) != 3:
    sys.exit("usage: density_fill_bound.py DB OUTPUT")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
swire = odb.dbSWire_create(block.findNet("VSS"), "ROUTED")

moved = 0
for fill in list(block.getFills()):
    layer = fill.getTechLayer()
    if layer.getName() not in FILL_LAYERS:
        continue
    rect = fill.getRect()
    odb.dbSBox_create(swire, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "STRIPE")
    odb.dbFill.destroy(fill)
    moved += 1

if moved == 0:
    sys.exit(f"{sys.argv[1]}: no fill on {', '.join(FILL_LAYERS)}")
odb.write_db(database, sys.argv[2])
print(f"density_fill_bound: {moved} fill shapes drawn as VSS metal; wrote {sys.argv[2]}")
