# ------------------------------------------------------------------
# density_cause.py    free area and fill reach in low windows
# ------------------------------------------------------------------
import os
import sys
import time
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 3:
    raise SystemExit("usage: density_cause.py GDS OUT_DIR")
source, out_dir = sys.argv[1:3]
if not os.path.isfile(source):
    raise SystemExit(f"density_cause: {source} not found")
os.makedirs(out_dir, exist_ok=True)
started = time.time()

# ------------------------------------------------------------------
# Layers, windows and rules
# ------------------------------------------------------------------
# Lengths are in database units of 1 nm.
METALS = {
    "Metal2": {"layer": 10, "vertical": True,  "pitch": 480},
    "Metal3": {"layer": 30, "vertical": False, "pitch": 420},
    "Metal4": {"layer": 50, "vertical": True,  "pitch": 480},
    "Metal5": {"layer": 67, "vertical": False, "pitch": 420},
}
TOP_METAL1 = (126, 0)
FILL_DATATYPE = 22

# Lowest windows of the kit's density deck, with its figure in percent
WINDOWS = [
    ("Metal2", kdb.Box(800000, 400000, 1600000, 1200000), 12.1),
    ("Metal3", kdb.Box(1200000, 400000, 2000000, 1200000), 17.3),
    ("Metal4", kdb.Box(1200000, 400000, 2000000, 1200000), 16.4),
    ("Metal5", kdb.Box(1200000, 400000, 2000000, 1200000), 20.0),
]
MARGIN = 10000

SPACE_TO_METAL  = 420
FLOW_RULE       = {"clearance": 1000, "space": 1200}
WIDE_RULE       = {"width": 2000, "space": 600}
NARROW_RULE     = {"width": 1000, "space": 420}
WIDE_SHAPES     = [(5000, 5000), (5000, 2000), (2000, 5000), (2000, 2000)]
NARROW_SHAPES   = WIDE_SHAPES + [(5000, 1000), (1000, 5000), (2000, 1000), (1000, 2000), (1000, 1000)]
WIRE_HALF_WIDTH = 100
WIRE_SPACE      = 280
POWER_MIN_WIDTH = 300
PACK_CALLS      = 20

SRAM_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"

CLASSES = ["signal wires", "signal vias", "power stacks", "cell pins and obstructions", "SRAM macros", "other"]

# ------------------------------------------------------------------
# Layout, SRAM boxes and TopMetal1
# ------------------------------------------------------------------
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

sram_boxes = kdb.Region()
for inst in top.each_inst():
    if inst.cell.name == SRAM_CELL:
        sram_boxes.insert(inst.bbox())
sram_boxes.merge()

top_metal1 = kdb.Region(top.begin_shapes_rec(layout.find_layer(*TOP_METAL1)))
top_metal1.merge()
print(f"read {source} in {time.time() - started:.0f} s, {sram_boxes.count()} SRAM boxes, "
      f"{top_metal1.count()} TopMetal1 shapes")


# Drawn metal by owning cell
def gather(layer, box):
    parts = {name: kdb.Region() for name in CLASSES}
    wide_top = kdb.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                polygon = polygon.transformed(shapes.trans())
                path = shapes.path()
                owner = layout.cell(path[0].cell_inst().cell_index).name if path else ""
                if owner == "":
                    bounds = polygon.bbox()
                    if min(bounds.width(), bounds.height()) >= POWER_MIN_WIDTH:
                        wide_top.insert(polygon)
                    else:
                        parts["signal wires"].insert(polygon)
                elif owner.startswith("VIA_Via"):
                    parts["signal vias"].insert(polygon)
                elif owner.startswith("VIA_via"):
                    parts["power stacks"].insert(polygon)
                elif owner.startswith("sg13g2_"):
                    parts["cell pins and obstructions"].insert(polygon)
                elif owner == SRAM_CELL:
                    parts["SRAM macros"].insert(polygon)
                else:
                    parts["other"].insert(polygon)
            shapes.next()

    # Wide top-level shapes under a TopMetal1 strap are the patches of
    # the supply stacks, and any other wide shape is kept as a signal.
    parts["power stacks"] += wide_top.interacting(top_metal1)
    parts["signal wires"] += wide_top.not_interacting(top_metal1)
    for region in parts.values():
        region.merge()
    return parts


def fill_shapes(layer, box):
    region = kdb.Region(top.begin_shapes_rec_touching(layout.find_layer(layer, FILL_DATATYPE), box))
    region.merge()
    return region


def opened(region, width):
    return region.sized(-width // 2).sized(width // 2)


# Fill packed largest first
def pack(free, shapes, space, tag):
    scratch = layout.create_cell(f"PACK_{tag}")
    fill_layer = layout.layer(1000, 0)
    placed = kdb.Region()
    remaining = free.dup()
    for width, height in shapes:
        shape = kdb.Box(0, 0, width, height)
        cell = layout.create_cell(f"PACK_{tag}_{width}x{height}")
        cell.shapes(fill_layer).insert(shape)

        # With a free origin the tool left some shapes 0.44 um apart at a
        # 0.6 um step, so each call drops both shapes of any such pair and
        # the next call fills around the rest.
        for _ in range(PACK_CALLS):
            scratch.fill_region(remaining, cell.cell_index(), shape,
                                kdb.Vector(width + space, 0), kdb.Vector(0, height + space), None)
            added = kdb.Region()
            added.insert(scratch.begin_shapes_rec(fill_layer))
            scratch.clear_insts()
            clashes = added.space_check(space).polygons(1)
            added = added.not_interacting(clashes)
            if added.is_empty():
                break
            placed += added
            remaining = free - placed.sized(space)
    count = placed.count()
    placed.merge()

    # Rule checks on the packing itself
    outside = (placed - free).area() / 1e6
    crowded = placed.space_check(space).count()
    narrow = placed.width_check(min(min(size) for size in shapes)).count()
    return placed, count, outside, crowded, narrow


# Open track centreline
def free_track_share(metal, vertical, pitch, window):
    blocked = metal.sized(WIRE_HALF_WIDTH + WIRE_SPACE)
    tracks = kdb.Edges()
    if vertical:
        for k in range(-(-window.left // pitch), window.right // pitch + 1):
            tracks.insert(kdb.Edge(k * pitch, window.bottom, k * pitch, window.top))
    else:
        for k in range(-(-window.bottom // pitch), window.top // pitch + 1):
            tracks.insert(kdb.Edge(window.left, k * pitch, window.right, k * pitch))
    return tracks.count(), 100.0 * tracks.outside_part(blocked).length() / tracks.length()


# ------------------------------------------------------------------
# Measurements per window
# ------------------------------------------------------------------
results = []
picture = None
for metal_name, window, deck_figure in WINDOWS:
    metal = METALS[metal_name]
    layer = metal["layer"]
    extended = window.enlarged(kdb.Vector(MARGIN, MARGIN))
    frame = kdb.Region(extended)
    inside = kdb.Region(window)
    window_area = window.area()

    def percent(region):
        return 100.0 * (region & inside).area() / window_area

    parts = gather(layer, extended)
    drawn = kdb.Region()
    for region in parts.values():
        drawn += region
    drawn.merge()
    fill = fill_shapes(layer, extended)
    macros = sram_boxes & frame
    power_off_strap = parts["power stacks"].not_interacting(top_metal1).count()

    def free_without(absent):
        kept = kdb.Region()
        for name, region in parts.items():
            if name not in absent:
                kept += region
        free = frame - kept.sized(SPACE_TO_METAL)
        if "SRAM macros" not in absent:
            free -= macros
        return free

    free = free_without(())
    narrow_fillable = opened(free, NARROW_RULE["width"])
    wide_fillable = opened(free, WIDE_RULE["width"])

    # Best packed fill by both rule sets
    tag = metal_name.lower()
    wide_fill, wide_count, *wide_checks = pack(free, WIDE_SHAPES, WIDE_RULE["space"], f"{tag}_wide")
    narrow_fill, narrow_count, *narrow_checks = pack(free, NARROW_SHAPES, NARROW_RULE["space"], f"{tag}_narrow")

    # The finish stage's rules, with its one fill shape as found here
    sizes = Counter((polygon.bbox().width(), polygon.bbox().height()) for polygon in fill.each())
    flow_shape = sizes.most_common(1)[0][0]
    flow_free = frame - drawn.sized(FLOW_RULE["clearance"]) - macros
    flow_fill, flow_count, _, flow_crowded, _ = pack(flow_free, [flow_shape], FLOW_RULE["space"], f"{tag}_flow")

    # Fillable area with one class of metal taken away
    classes = []
    for name in CLASSES:
        if name == "other" and parts[name].is_empty():
            continue
        area = percent(macros if name == "SRAM macros" else parts[name])
        if area == 0.0:
            classes.append((name, area, percent(narrow_fillable), percent(wide_fillable)))
            continue
        without = free_without((name,))
        classes.append((name, area, percent(opened(without, NARROW_RULE["width"])),
                        percent(opened(without, WIDE_RULE["width"]))))
    signal = parts["signal wires"] + parts["signal vias"]
    signal.merge()
    without = free_without(("signal wires", "signal vias"))
    classes.append(("signal wires and vias", percent(signal), percent(opened(without, NARROW_RULE["width"])),
                    percent(opened(without, WIDE_RULE["width"]))))

    # Room left beside the existing fill
    beside_narrow = opened(free - fill.sized(NARROW_RULE["space"]), NARROW_RULE["width"])
    beside_wide = opened(free - fill.sized(WIDE_RULE["space"]), WIDE_RULE["width"])

    track_count, track_free = free_track_share(drawn + macros, metal["vertical"], metal["pitch"], window)
    _, track_free_filled = free_track_share(drawn + fill + macros, metal["vertical"], metal["pitch"], window)

    free_area = percent(free)
    results.append({
        "metal": metal_name, "window": window, "deck": deck_figure,
        "drawn": percent(drawn), "fill": percent(fill), "free": free_area,
        "narrow fillable": percent(narrow_fillable), "wide fillable": percent(wide_fillable),
        "narrow lost": 100.0 * (1.0 - percent(narrow_fillable) / free_area),
        "wide lost": 100.0 * (1.0 - percent(wide_fillable) / free_area),
        "wide packed": percent(wide_fill), "wide count": wide_count,
        "wide checks": tuple(wide_checks),
        "narrow packed": percent(narrow_fill), "narrow count": narrow_count,
        "narrow checks": tuple(narrow_checks),
        "flow shape": flow_shape, "flow packed": percent(flow_fill), "flow count": flow_count,
        "flow crowded": flow_crowded, "existing count": fill.count(),
        "beside narrow": percent(beside_narrow), "beside wide": percent(beside_wide),
        "classes": classes, "power off strap": power_off_strap,
        "tracks": track_count, "track free": track_free, "track free filled": track_free_filled,
    })
    print(f"{metal_name} window done at {time.time() - started:.0f} s")

    if metal_name == "Metal2":
        picture = {"drawn": drawn, "fill": fill, "room": beside_narrow, "center": window.center()}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
lines = []


def um(value):
    return f"{value / 1000:g}"


lines.append(f"Layout {source}")
lines.append("Areas are percent of the 800 um x 800 um window. Drawn metal is datatypes 0 and 2 merged.")
lines.append("Free area is the window less drawn metal sized by 0.42 um and less the SRAM boxes.")
lines.append("")
lines.append("Density and free area")
header = f"{'Layer':8}{'Window (um)':26}{'Deck':>7}{'Drawn':>8}{'Fill':>7}{'Sum':>7}{'Free':>7}" \
         f"{'Open 1.0':>10}{'Open 2.0':>10}{'Narrow 1.0':>12}{'Narrow 2.0':>12}"
lines.append(header)
lines.append("-" * len(header))
for row in results:
    box = row["window"]
    window_text = f"({um(box.left)},{um(box.bottom)})-({um(box.right)},{um(box.top)})"
    lines.append(f"{row['metal']:8}{window_text:26}{row['deck']:7.1f}{row['drawn']:8.2f}{row['fill']:7.2f}"
                 f"{row['drawn'] + row['fill']:7.2f}{row['free']:7.2f}{row['narrow fillable']:10.2f}"
                 f"{row['wide fillable']:10.2f}{row['narrow lost']:12.1f}{row['wide lost']:12.1f}")
lines.append("Open w is free area opened by a w um filler.")
lines.append("Narrow w is the share of free area in gaps too narrow for it.")
lines.append("")

lines.append("Fill reach")
header = f"{'Layer':8}{'Existing':>10}{'Packed 2.0/0.6':>16}{'Shapes':>8}{'Reach':>8}" \
         f"{'Packed 1.0/0.42':>17}{'Shapes':>8}{'Reach':>8}{'Room 1.0':>10}{'Room 2.0':>10}"
lines.append(header)
lines.append("-" * len(header))
for row in results:
    lines.append(f"{row['metal']:8}{row['fill']:10.2f}{row['wide packed']:16.2f}{row['wide count']:8d}"
                 f"{row['drawn'] + row['wide packed']:8.2f}{row['narrow packed']:17.2f}{row['narrow count']:8d}"
                 f"{row['drawn'] + row['narrow packed']:8.2f}{row['beside narrow']:10.2f}{row['beside wide']:10.2f}")
lines.append("Packed is fill placed from scratch in the free area. The 2 um rule places 5x5, 5x2, 2x5 and 2x2 um")
lines.append("at 0.6 um, and the 1 um rule adds 5x1, 1x5, 2x1, 1x2 and 1x1 um at 0.42 um. Reach is drawn plus packed.")
lines.append("Room w is the area still open to a w um filler beside the existing fill.")
lines.append("")
lines.append("Existing fill against the finish stage's rules, packed here with a free origin")
header = f"{'Layer':8}{'Shape (um)':>12}{'Existing':>10}{'Shapes':>8}{'Packed':>8}{'Shapes':>8}{'Reach':>8}"
lines.append(header)
lines.append("-" * len(header))
for row in results:
    shape_text = f"{um(row['flow shape'][0])}x{um(row['flow shape'][1])}"
    lines.append(f"{row['metal']:8}{shape_text:>12}{row['fill']:10.2f}{row['existing count']:8d}"
                 f"{row['flow packed']:8.2f}{row['flow count']:8d}{row['drawn'] + row['flow packed']:8.2f}")
lines.append("The finish stage keeps fill 1.0 um from metal and 1.2 um from other fill, with one shape per layer.")
lines.append("Shape counts cover the window and its 10 um margin.")
lines.append("")
lines.append("Packing checks (area outside free area in um2, space errors, width errors)")
for row in results:
    lines.append(f"{row['metal']:8}2 um rule {row['wide checks']}, 1 um rule {row['narrow checks']}, "
                 f"finish rules space errors {row['flow crowded']}")
lines.append("")

lines.append("Drawn metal by class, and fillable area with the class absent")
header = f"{'Layer':8}{'Class':28}{'Area':>7}{'Open 1.0':>10}{'Open 2.0':>10}{'Gain 1.0':>10}{'Gain 2.0':>10}"
lines.append(header)
lines.append("-" * len(header))
for row in results:
    for name, area, narrow_open, wide_open in row["classes"]:
        lines.append(f"{row['metal']:8}{name:28}{area:7.2f}{narrow_open:10.2f}{wide_open:10.2f}"
                     f"{narrow_open - row['narrow fillable']:10.2f}{wide_open - row['wide fillable']:10.2f}")
    lines.append(f"{row['metal']:8}{'existing fill':28}{row['fill']:7.2f}{row['beside narrow']:10.2f}"
                 f"{row['beside wide']:10.2f}{row['narrow fillable'] - row['beside narrow']:10.2f}"
                 f"{row['wide fillable'] - row['beside wide']:10.2f}")
lines.append("Signal vias are the shapes of the VIA_Via cells. Power stacks are the shapes of the VIA_via stack cells")
lines.append("and the wide top-level patches under TopMetal1. For existing fill, Open is the room left beside it and")
lines.append("Gain is what its removal gives back.")
lines.append("Class areas overlap where a via pad lies on a wire, so they need not add up to the drawn area.")
for row in results:
    lines.append(f"{row['metal']} power stack shapes not under TopMetal1: {row['power off strap']}")
lines.append("")

lines.append("Free routing tracks")
header = f"{'Layer':8}{'Tracks':>8}{'Free, drawn':>13}{'Free, with fill':>17}"
lines.append(header)
lines.append("-" * len(header))
for row in results:
    lines.append(f"{row['metal']:8}{row['tracks']:8d}{row['track free']:13.1f}{row['track free filled']:17.1f}")
lines.append("Tracks lie at x = 0.48 k um on Metal2 and Metal4 and at y = 0.42 k um on Metal3 and Metal5.")
lines.append("Free is the share of track centreline where a 0.2 um wire with 0.1 um end extension")
lines.append("keeps 0.28 um from other metal.")
lines.append("")
lines.append("low_window_m2.png shows 60 um x 40 um at the centre of the Metal2 window, with drawn Metal2 in blue,")
lines.append("existing fill in orange and the room left for a 1 um filler in green.")

report = "\n".join(lines) + "\n"
with open(os.path.join(out_dir, "cause.txt"), "w") as handle:
    handle.write(report)
print(report)

# ------------------------------------------------------------------
# Picture of the Metal2 window centre
# ------------------------------------------------------------------
if picture is not None:
    center = picture["center"]
    crop = kdb.Box(center.x - 30000, center.y - 20000, center.x + 30000, center.y + 20000)
    view_layout = kdb.Layout()
    view_layout.dbu = layout.dbu
    view_top = view_layout.create_cell("low_window_m2")
    colours = [("drawn", (10, 0), 0x2060d0), ("fill", (10, 22), 0xe08020), ("room", (1000, 0), 0x30b040)]
    for key, (number, datatype), _ in colours:
        view_top.shapes(view_layout.layer(number, datatype)).insert(picture[key] & kdb.Region(crop))
    crop_file = os.path.join(out_dir, "low_window_m2.oas")
    view_layout.write(crop_file)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(crop_file, False)
    view.clear_layers()
    for key, (number, datatype), colour in colours:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = key
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(os.path.join(out_dir, "low_window_m2.png"), 900, 600, 0, 2, 0,
                                 kdb.DBox(crop.left / 1000, crop.bottom / 1000, crop.right / 1000, crop.top / 1000),
                                 False)
    print(f"picture {crop} written to {os.path.join(out_dir, 'low_window_m2.png')}")

print(f"density_cause: done in {time.time() - started:.0f} s")
