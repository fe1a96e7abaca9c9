# ------------------------------------------------------------------
# drop_straps.py    floorplan database without its TopMetal1 straps
# ------------------------------------------------------------------
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    raise SystemExit("usage: openroad -python -exit -no_init drop_straps.py DATABASE OUTPUT")
database, output = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Boxes are collected first, because destroying one ends the iteration.
straps = []
for net_name in ("VDD", "VSS"):
    for wire in block.findNet(net_name).getSWires():
        straps += [box for box in wire.getWires()
                   if not box.isVia() and box.getTechLayer().getName() == "TopMetal1"]
if not straps:
    raise SystemExit(f"{database} has no TopMetal1 straps to drop")
for box in straps:
    odb.dbSBox.destroy(box)

design.writeDb(output)
print(f"drop_straps: {len(straps)} straps dropped")
