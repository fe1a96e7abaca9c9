# ------------------------------------------------------------------
# floorplan.py    die, rows, macros and pins of the beamformer
# ------------------------------------------------------------------
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import Settings, outline, snap_down, snap_up

if len(sys.argv) != 3:
    raise SystemExit("usage: openroad -python -exit floorplan.py NETLIST DATABASE")
netlist, output = sys.argv[1:3]
settings = Settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
for lib in os.environ["LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(netlist)
design.link("beamformer")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return round(value * dbu)


# ------------------------------------------------------------------
# Die, core, rows and tracks
# ------------------------------------------------------------------
site = None
for lib in design.getDb().getLibs():
    site = site or lib.findSite(settings.word("site"))
if site is None:
    raise SystemExit(f"site {settings.word('site')} not found")

sram_master = settings.word("sram_master")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
die, core = outline(settings, macro_area, site.getWidth(), site.getHeight(), dbu)

design.evalTclString(
    "initialize_floorplan -site {} -die_area {{{}}} -core_area {{{}}}".format(
        settings.word("site"), " ".join(str(v / dbu) for v in die), " ".join(str(v / dbu) for v in core)))

# The platform's tracks miss the cell pins, so the signal layers get the
# site width and a ninth of the row height as their pitches.
pitch_x = to_dbu(settings.number("track_pitch_x_um"))
pitch_y = to_dbu(settings.number("track_pitch_y_um"))
for layer in settings.words("track_layers"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x / dbu} "
                         f"-y_offset 0 -y_pitch {pitch_y / dbu}")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Each row sits at one long edge of its bank; the outer rows touch the
# core edge and the inner rows stand one channel further in.
core_x0, core_y0, core_x1, core_y1 = core
channel = to_dbu(settings.number("channel_um"))


def plain_name(inst):
    return inst.getName().replace("\\", "")


def find_macro(fragment):
    found = [inst for inst in macros if fragment + "." in plain_name(inst) + "."]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} macros of {sram_master} match {fragment}: "
                         + " ".join(plain_name(inst) for inst in macros))
    return found[0]


def place_row(fragments, orientation, bottom, inset=0):
    west, east = (find_macro(fragment) for fragment in fragments)
    width = west.getMaster().getWidth()
    for inst, x in ((west, core_x0 + inset), (east, snap_down(core_x1 - width - inset, pitch_x))):
        inst.setOrient(orientation)
        inst.setLocation(x, bottom)
        inst.setPlacementStatus("FIRM")
    return west, east


# Macro bottoms sit on row boundaries, which are on the track grid too,
# so that no row is cut part way up.
height = macros[0].getMaster().getHeight()
row_height = site.getHeight()


def on_row(y, snap):
    return core_y0 + snap(y - core_y0, row_height)


north_outer_y = on_row(core_y1 - height, snap_down)
north_inner_y = on_row(north_outer_y - channel - height, snap_down)
south_outer_y = core_y0
south_inner_y = on_row(south_outer_y + height + channel, snap_up)

# The inner rows stand back from the west and east core edges, so that
# each channel opens at its outer end as well as into the central gap.
# Wires to the far half of an outer macro's pins then take the side
# passage instead of running the channel's whole length.
inset = snap_up(to_dbu(settings.number("side_passage_um")), pitch_x)
rows = {
    "north_outer": place_row(settings.words("north_outer"), settings.word("north_orientation"), north_outer_y),
    "north_inner": place_row(settings.words("north_inner"), settings.word("north_orientation"), north_inner_y, inset),
    "south_outer": place_row(settings.words("south_outer"), settings.word("south_orientation"), south_outer_y),
    "south_inner": place_row(settings.words("south_inner"), settings.word("south_orientation"), south_inner_y, inset),
}
if sum(len(row) for row in rows.values()) != len(macros):
    raise SystemExit(f"{len(macros)} macros of {sram_master}, but the rows hold 8")

for row in rows.values():
    for inst in row:
        box = inst.getBBox()
        if box.xMin() % pitch_x or box.yMin() % pitch_y:
            raise SystemExit(f"{inst.getName()} is off the track grid")
        if box.xMin() < core_x0 or box.xMax() > core_x1 or box.yMin() < core_y0 or box.yMax() > core_y1:
            raise SystemExit(f"{inst.getName()} lies outside the core")

# ------------------------------------------------------------------
# Rows at the macros
# ------------------------------------------------------------------
# Rows under a macro would carry their Metal1 rails across its own
# Metal1, so every row is cut at the macros, with a halo of one row
# above and below, since a shared rail reaches into the next row.
design.evalTclString("cut_rows -halo_width_x {} -halo_width_y {}".format(
    settings.number("row_halo_x_um"), row_height / dbu))

# ------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------
# Wrapper logic stays in a strip against the outer row's pins, and soft
# blockages keep the placer out of the rest of each channel and out of
# the side passages.
strip = to_dbu(settings.number("channel_logic_um"))
for outer, inner, pins_up in (("north_outer", "north_inner", False), ("south_outer", "south_inner", True)):
    for outer_inst, inner_inst in zip(rows[outer], rows[inner]):
        outer_box, inner_box = outer_inst.getBBox(), inner_inst.getBBox()
        x0, x1 = outer_box.xMin(), outer_box.xMax()
        if pins_up:
            y0, y1 = outer_box.yMax() + strip, inner_box.yMin()
        else:
            y0, y1 = inner_box.yMax(), outer_box.yMin() - strip
        blockage = odb.dbBlockage_create(block, x0, y0, x1, y1)
        blockage.setSoft()

for inner in ("north_inner", "south_inner"):
    west, east = rows[inner]
    for x0, x1, box in ((core_x0, west.getBBox().xMin(), west.getBBox()), (east.getBBox().xMax(), core_x1, east.getBBox())):
        blockage = odb.dbBlockage_create(block, x0, box.yMin(), x1, box.yMax())
        blockage.setSoft()

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# West and east pins span the middle band, north and south pins the
# central gap between the outer macros.
middle_band = (rows["south_inner"][0].getBBox().yMax(), rows["north_inner"][0].getBBox().yMin())
north_gap = (rows["north_outer"][0].getBBox().xMax(), rows["north_outer"][1].getBBox().xMin())
south_gap = (rows["south_outer"][0].getBBox().xMax(), rows["south_outer"][1].getBBox().xMin())


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def ports_in_order(bases):
    ordered = []
    for base in bases:
        bits = [term for term in block.getBTerms()
                if term.getName() == base or term.getName().startswith(base + "[")]
        if not bits:
            raise SystemExit(f"port {base} not found")
        ordered += sorted(bits, key=lambda term: bit_index(term.getName()))
    return ordered


def place_pins(side, span, layer_name):
    layer = tech.getTech().findLayer(layer_name)
    terms = ports_in_order(settings.words(f"pins_{side}"))
    vertical_edge = side in ("west", "east")
    pitch = pitch_y if vertical_edge else pitch_x
    low, high = snap_up(span[0], pitch), snap_down(span[1], pitch)
    step = snap_down((high - low) // (len(terms) + 1), pitch)
    if step < 2 * pitch:
        raise SystemExit(f"{len(terms)} pins do not fit the {side} edge")
    start = low + snap_down((high - low - step * (len(terms) - 1)) // 2, pitch)
    if side in ("west", "east"):
        terms = list(reversed(terms))
    width = layer.getWidth()
    length = to_dbu(settings.number("pin_length_um"))
    for number, term in enumerate(terms):
        place = start + number * step
        pin = odb.dbBPin_create(term)
        if side == "west":
            box = (die[0], place - width // 2, die[0] + length, place + width // 2)
        elif side == "east":
            box = (die[2] - length, place - width // 2, die[2], place + width // 2)
        elif side == "north":
            box = (place - width // 2, die[3] - length, place + width // 2, die[3])
        else:
            box = (place - width // 2, die[1], place + width // 2, die[1] + length)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


place_pins("west", middle_band, settings.word("pin_layer_vertical"))
place_pins("east", middle_band, settings.word("pin_layer_vertical"))
place_pins("north", north_gap, settings.word("pin_layer_horizontal"))
place_pins("south", south_gap, settings.word("pin_layer_horizontal"))

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    raise SystemExit(f"ports on no edge: {' '.join(unplaced)}")

# ------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------
print(f"die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, core {(core_x1 - core_x0) / dbu:.2f} x "
      f"{(core_y1 - core_y0) / dbu:.2f} um")
print(f"middle band {(middle_band[1] - middle_band[0]) / dbu:.2f} um high, central gap "
      f"{(north_gap[1] - north_gap[0]) / dbu:.2f} um wide")
for name, row in rows.items():
    print(f"{name:12s} " + "  ".join(f"{plain_name(inst)} {inst.getOrient()} "
                                     f"({inst.getBBox().xMin() / dbu:.2f}, {inst.getBBox().yMin() / dbu:.2f})"
                                     for inst in row))
design.writeDb(output)
