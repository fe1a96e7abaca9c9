# ------------------------------------------------------------------
# gds_view.py    hand-off layout checked against its abstract
# ------------------------------------------------------------------
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import Settings

if len(sys.argv) != 6:
    raise SystemExit("usage: gds_view.py DESIGN GDS LAYER_MAP ABSTRACT_LEF OUTPUT")
design, source, layer_map, abstract, output = sys.argv[1:6]
for path in (source, layer_map, abstract):
    if not os.path.isfile(path):
        raise SystemExit(f"gds_view: {path} not found")
settings = Settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
chip_layer = settings.word("forbidden_layer")

# ------------------------------------------------------------------
# Layer numbers and outline
# ------------------------------------------------------------------
numbers = set()
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == chip_layer:
            numbers.add(int(fields[2]))
if not numbers:
    raise SystemExit(f"gds_view: {layer_map} maps no {chip_layer}")

with open(abstract) as handle:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.MULTILINE)
if size is None:
    raise SystemExit(f"gds_view: {abstract} gives no SIZE")

layout = kdb.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    raise SystemExit(f"gds_view: top cells {tops}, not {design}")
top = layout.top_cell()
expected = kdb.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
if top.bbox() != expected:
    raise SystemExit(f"gds_view: {design} spans {top.bbox()}, the abstract {expected}")

# ------------------------------------------------------------------
# Chip's layer
# ------------------------------------------------------------------
# TopMetal2 carries the chip's supply straps across the block, so the
# block draws nothing on it, fill included.
drawn = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in numbers:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            drawn += 1
            shapes.next()
if drawn:
    raise SystemExit(f"gds_view: {drawn} {chip_layer} shapes in {source}")

layout.write(output)
print(f"gds_view: {design} {top.bbox()}, no {chip_layer} shapes, written to {output}")
