# ------------------------------------------------------------------
# check_floorplan.py    placed beamformer against its floorplan targets
# ------------------------------------------------------------------
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import Settings, outline

if len(sys.argv) < 3:
    raise SystemExit("usage: openroad -python -exit check_floorplan.py DB SETTINGS [OVERRIDE...]")
database, settings_files = sys.argv[1], sys.argv[2:]
if not os.path.isfile(database):
    raise SystemExit(f"FAIL database {database} not found")
settings = Settings(*settings_files)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:12s} {detail}")
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def plain_name(inst):
    return inst.getName().replace("\\", "")


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
aspect = die.dx() / die.dy()
target_aspect = settings.number("aspect_ratio")
report("aspect", abs(aspect - target_aspect) < 1e-3 * target_aspect,
       f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, width/height {aspect:.4f} (target {target_aspect})")

sram_master = settings.word("sram_master")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
site = block.getRows()[0].getSite()
die_plan, core_plan = outline(settings, macro_area, site.getWidth(), site.getHeight(), dbu)
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
report("outline", core_box == core_plan and (die.xMax(), die.yMax()) == die_plan[2:],
       f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, derived from the settings "
       f"{um(core_plan[2] - core_plan[0]):.2f} x {um(core_plan[3] - core_plan[1]):.2f} um")

# ------------------------------------------------------------------
# Utilization and scan
# ------------------------------------------------------------------
# Cells that placement added carry the source type TIMING; the rest is
# the netlist that entered placement.
scan_cell = settings.word("scan_cell")
scan_master = db.findMaster(scan_cell)
if scan_master is None:
    raise SystemExit(f"FAIL scan cell {scan_cell} not in the database")
scan_area = scan_master.getWidth() * scan_master.getHeight()
flop = re.compile(r"^sg13g2_s?df")
scan_type = re.compile(r"^sg13g2_sdf")

netlist_area = placed_area = 0
flops = scan_flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    area = master.getWidth() * master.getHeight()
    if flop.match(master.getName()):
        flops += 1
        scan_flops += bool(scan_type.match(master.getName()))
        area = max(area, scan_area)
    placed_area += area
    if inst.getSourceType() != "TIMING":
        netlist_area += area

core_area = core.dx() * core.dy()
utilization = (netlist_area + macro_area * dbu**2) / core_area
placed_utilization = (placed_area + macro_area * dbu**2) / core_area
target = settings.number("target_utilization")
window = settings.number("utilization_window")
needed_core = (netlist_area / dbu**2 + macro_area) / target
report("utilization", abs(utilization - target) <= window,
       f"{100 * utilization:.1f}% of the core entering placement (target {100 * target:.0f} +/- "
       f"{100 * window:.0f}%), {100 * placed_utilization:.1f}% placed; the netlist holds "
       f"{netlist_area / dbu**2:.0f} um2 of cells against {settings.number('cell_area_um2'):.0f} in the "
       f"settings, so {100 * target:.0f}% needs a core of {needed_core / 1e6:.3f} mm2")
report("scan", flops > 0 and scan_flops == flops,
       f"{scan_flops} of {flops} flip-flops are scan flip-flops")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
grid = tech.getManufacturingGrid()
pitch_x = round(settings.number("track_pitch_x_um") * dbu)
pitch_y = round(settings.number("track_pitch_y_um") * dbu)
channel = settings.number("channel_um")
rows = {}
for row in ("north_outer", "north_inner", "south_outer", "south_inner"):
    found = []
    for fragment in settings.words(row):
        matches = [inst for inst in macros if fragment + "." in plain_name(inst) + "."]
        if len(matches) != 1:
            raise SystemExit(f"FAIL {len(matches)} macros match {fragment}")
        found.append(matches[0])
    rows[row] = found

report("macro count", len(macros) == 8 and sum(len(row) for row in rows.values()) == 8,
       f"{len(macros)} {sram_master}")

problems = []
for row, insts in rows.items():
    orientation = settings.word("north_orientation" if row.startswith("north") else "south_orientation")
    west, east = insts
    inset = -(-round(settings.number("side_passage_um") * dbu) // pitch_x) * pitch_x if row.endswith("inner") else 0
    if west.getBBox().xMin() != core.xMin() + inset or not 0 <= core.xMax() - inset - east.getBBox().xMax() < pitch_x:
        problems.append(f"{row} does not stand {um(inset):.2f} um from the west and east core edges")
    for inst in insts:
        box = inst.getBBox()
        if inst.getOrient() != orientation:
            problems.append(f"{plain_name(inst)} is {inst.getOrient()}, not {orientation}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{plain_name(inst)} is off the manufacturing grid")
        if box.xMin() % pitch_x or box.yMin() % pitch_y:
            problems.append(f"{plain_name(inst)} is off the track grid")
        if not inst.isFixed():
            problems.append(f"{plain_name(inst)} is not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{plain_name(inst)} lies outside the core")
    if west.getBBox().yMin() != east.getBBox().yMin():
        problems.append(f"{row} is not level")

for bank, outer, inner in (("north", "north_outer", "north_inner"), ("south", "south_outer", "south_inner")):
    outer_box, inner_box = rows[outer][0].getBBox(), rows[inner][0].getBBox()
    gap = outer_box.yMin() - inner_box.yMax() if bank == "north" else inner_box.yMin() - outer_box.yMax()
    if abs(um(gap) - channel) > 1.0:
        problems.append(f"{bank} channel is {um(gap):.2f} um, not {channel}")
if core.yMax() - rows["north_outer"][0].getBBox().yMax() >= site.getHeight():
    problems.append("north outer row is not at the core's north edge")
if rows["south_outer"][0].getBBox().yMin() != core.yMin():
    problems.append("south outer row is not at the core's south edge")

for number, first in enumerate(macros):
    for second in macros[number + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append(f"{plain_name(first)} overlaps {plain_name(second)}")

north_gap = rows["north_outer"][1].getBBox().xMin() - rows["north_outer"][0].getBBox().xMax()
report("macros", not problems,
       "; ".join(problems) if problems else
       f"rows as set, north R0 and south MX, channels {channel} um, central gap {um(north_gap):.1f} um")

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
strip = round(settings.number("channel_logic_um") * dbu)
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
missing = []
for outer, inner in (("north_outer", "north_inner"), ("south_outer", "south_inner")):
    for outer_inst, inner_inst in zip(rows[outer], rows[inner]):
        outer_box, inner_box = outer_inst.getBBox(), inner_inst.getBBox()
        low = min(outer_box.yMax(), inner_box.yMax())
        high = max(outer_box.yMin(), inner_box.yMin())
        covered = [box for box in soft
                   if box.xMin() <= outer_box.xMin() and box.xMax() >= outer_box.xMax()
                   and box.yMin() >= low and box.yMax() <= high
                   and box.yMax() - box.yMin() >= (high - low) - strip - pitch_y]
        if not covered:
            missing.append(f"channel of {plain_name(outer_inst)}")
for inner in ("north_inner", "south_inner"):
    west, east = (inst.getBBox() for inst in rows[inner])
    for name, x0, x1, box in (("west", core.xMin(), west.xMin(), west), ("east", east.xMax(), core.xMax(), east)):
        if x1 - x0 < pitch_x:
            missing.append(f"{inner} {name} side passage, which is closed")
        elif not any(blockage.xMin() <= x0 and blockage.xMax() >= x1 and blockage.yMin() <= box.yMin()
                     and blockage.yMax() >= box.yMax() for blockage in soft):
            missing.append(f"{inner} {name} side passage")
report("keep-outs", not missing,
       "; ".join(f"no soft blockage over the {name}" for name in missing) if missing else
       f"{len(soft)} soft blockages cover the four channel halves and the four side passages")

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
middle_band = (rows["south_inner"][0].getBBox().yMax(), rows["north_inner"][0].getBBox().yMin())
spans = {
    "west": middle_band,
    "east": middle_band,
    "north": (rows["north_outer"][0].getBBox().xMax(), rows["north_outer"][1].getBBox().xMin()),
    "south": (rows["south_outer"][0].getBBox().xMax(), rows["south_outer"][1].getBBox().xMin()),
}
groups = {side: settings.words(f"pins_{side}") for side in spans}
max_layer = tech.findLayer(settings.word("max_signal_layer")).getRoutingLevel()

wrong = []
counts = {side: 0 for side in spans}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    base = name.split("[")[0]
    sides = [side for side, bases in groups.items() if base in bases]
    pins = term.getBPins()
    if len(sides) != 1 or not pins:
        wrong.append(f"{name} has {len(sides)} sides and {len(pins)} pins")
        continue
    side = sides[0]
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[side]
            place = (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2
            if not on_edge or not spans[side][0] <= place <= spans[side][1]:
                wrong.append(f"{name} is not on its {side} span")
            if layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > max_layer:
                wrong.append(f"{name} is on {layer.getName()}")
    counts[side] += 1
report("pins", not wrong,
       "; ".join(wrong[:10]) if wrong else
       ", ".join(f"{side} {count}" for side, count in counts.items()))

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
supply_layer = settings.word("supply_pin_layer")
forbidden = settings.word("forbidden_layer")
problems = []
for grid_tracks in block.getTrackGrids():
    if grid_tracks.getTechLayer().getRoutingLevel() > max_layer:
        problems.append(f"tracks on {grid_tracks.getTechLayer().getName()}")
for net in block.getNets():
    special = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getName() == forbidden:
                problems.append(f"{net.getName()} has a wire on {forbidden}")
            if layer is not None and not special and layer.getRoutingLevel() > max_layer:
                problems.append(f"{net.getName()} has a wire on {layer.getName()}")
    wire = net.getWire()
    if wire is not None and not special:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > max_layer:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
supply_terms = [term for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
for term in supply_terms:
    layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
    if layers != {supply_layer}:
        problems.append(f"supply pin {term.getName()} is on {' '.join(sorted(layers)) or 'no layer'}")
if len(supply_terms) != 2:
    problems.append(f"{len(supply_terms)} supply ports")
report("layers", not problems,
       "; ".join(problems[:10]) if problems else
       f"signals up to {settings.word('max_signal_layer')}, supply pins on {supply_layer}, {forbidden} empty")

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------
open_pins = [f"{plain_name(inst)}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
             for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
report("supplies", not open_pins, "; ".join(open_pins[:10]) if open_pins else "every supply pin is on a net")

if failures:
    print(f"check_floorplan: {len(failures)} failed: {' '.join(failures)}")
    sys.exit(1)
print("check_floorplan: all passed")
