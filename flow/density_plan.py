# ------------------------------------------------------------------
# density_plan.py    supply metal and fill for metal density
# ------------------------------------------------------------------
import bisect
import json
import multiprocessing
import sys
import time

import klayout.db as kdb

gds_path, input_path, plan_path = sys.argv[1:4]

# GDS layer numbers of the kit
METAL = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
CUT = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
FILL_DATATYPE = 22

# Drawn supply metal
# Supply wires keep one free track, 0.76 um, from other metal, since a
# supply wire on the next track added 47% to the nets' capacitance and
# cost 1.15 ns of setup slack. Cuts keep 0.30 um, above the 0.29 um that
# a cut with three close neighbours needs.
WIDTH = 0.20
CLEARANCE = 0.76
CUT_CLEARANCE = 0.30
CUT_HALF = 0.095
MIN_LENGTH = 1.0

# Nets that would break a slew or capacitance limit if the density metal
# raised their wire capacitance by half (density_loads.tcl) keep supply
# metal and fill away from their wires and vias, so that the change adds
# almost nothing to the load of drivers that it cannot resize. The space
# shrinks with the number of layers between, and metal three layers away
# is screened by the two between.
KEEP_CLEAR = {0: 2.0, 1: 1.0, 2: 0.5}
TIE_PITCH = 10.0
MACRO_MARGIN = 1.0
GRID = 0.005

# Layer, direction, track pitch and the via that ties it to the layer below
STACK = [
    ("Metal2", "vertical", 0.48, "Via1", "Via1_XY"),
    ("Metal3", "horizontal", 0.42, "Via2", "Via2_YX"),
    ("Metal4", "vertical", 0.48, "Via3", "Via3_XY"),
    ("Metal5", "horizontal", 0.42, "Via4", "Via4_YX"),
]

# Pad half sizes of those vias, (x, y) below and above the cut
PADS = {
    "Via1_XY": ((0.145, 0.105), (0.100, 0.145)),
    "Via2_YX": ((0.105, 0.145), (0.145, 0.100)),
    "Via3_XY": ((0.145, 0.105), (0.100, 0.145)),
    "Via4_YX": ((0.105, 0.145), (0.145, 0.100)),
}

# Fill by the kit's filler rules
# Shapes of 1 um to 5 um, 0.42 um apart and from other metal, as the
# kit's extra rule deck checks them (MnFil.a1, MnFil.b, MFil.c) and its
# own filler draws them. The smallest shape is tried at four offsets.
FILL_SPACING = 0.42
FILL_CLEARANCE = 0.42
FILL_SHAPES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (2.0, 1.0), (1.0, 2.0),
               (1.0, 1.0)]
FILL_ORIGINS = [(0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71)]

started = time.time()


def log(text):
    print(f"density_plan: {time.time() - started:7.1f} s  {text}", flush=True)


def snap_in(low, high):
    return round(-(-low // GRID) * GRID, 3), round((high // GRID) * GRID, 3)


layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(x1, y1, x2, y2):
    return kdb.Box(um(x1), um(y1), um(x2), um(y2))


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


with open(input_path) as handle:
    floor = json.load(handle)
core = box(*floor["core"])
macros = kdb.Region()
for macro in floor["macros"]:
    macros.insert(box(*macro))
macros.merge()
kept_wires = {name: kdb.Region() for name in METAL}
for layer, *shape in floor["kept_clear"]["shapes"]:
    kept_wires[layer].insert(box(*shape))
layer_order = list(METAL)


# Area of LAYER kept clear, grown by EXTRA um
def kept_clear(layer, extra):
    zone = kdb.Region()
    for other, wires in kept_wires.items():
        apart = abs(layer_order.index(other) - layer_order.index(layer))
        if apart in KEEP_CLEAR and not wires.is_empty():
            zone += wires.sized(um(KEEP_CLEAR[apart] + extra))
    return zone.merged()


log(f"read {gds_path}; {len(floor['kept_clear']['nets'])} nets kept clear")

# ------------------------------------------------------------------
# Metal and cuts as released, fill aside
# ------------------------------------------------------------------
metal = {}
for name, number in METAL.items():
    metal[name] = (shapes(number, 0) + shapes(number, 2)).merged()
    log(f"{name}: {metal[name].count()} polygons")


class CutIndex:
    def __init__(self, region):
        self.cells = {}
        for polygon in region.each():
            center = polygon.bbox().center()
            self.add(center.x * dbu, center.y * dbu)

    def add(self, x, y):
        self.cells.setdefault((int(x), int(y)), []).append((x, y))

    def clear(self, x, y):
        reach = 2 * CUT_HALF + CUT_CLEARANCE
        for i in (int(x) - 1, int(x), int(x) + 1):
            for j in (int(y) - 1, int(y), int(y) + 1):
                for cx, cy in self.cells.get((i, j), ()):
                    if abs(cx - x) < reach and abs(cy - y) < reach:
                        return False
        return True


cuts = {}
for name, number in CUT.items():
    cuts[name] = CutIndex(shapes(number, 0))
    log(f"{name}: {sum(len(v) for v in cuts[name].cells.values())} cuts")

# ------------------------------------------------------------------
# Free track segments
# ------------------------------------------------------------------
def free_segments(layer, direction, pitch):
    half = WIDTH / 2
    if direction == "vertical":
        blocked = metal[layer].sized(um(CLEARANCE + half), um(CLEARANCE))
    else:
        blocked = metal[layer].sized(um(CLEARANCE), um(CLEARANCE + half))
    blocked += macros.sized(um(MACRO_MARGIN + CLEARANCE + half))
    blocked += kept_clear(layer, half)
    inner = core.enlarged(-um(CLEARANCE + half), -um(CLEARANCE + half))
    allowed = kdb.Region(inner) - blocked

    lines = kdb.Region()
    if direction == "vertical":
        first = int(-(-inner.left * dbu // pitch))
        last = int(inner.right * dbu // pitch)
        for track in range(first, last + 1):
            x = um(track * pitch)
            lines.insert(kdb.Box(x - 1, inner.bottom, x + 1, inner.top))
    else:
        first = int(-(-inner.bottom * dbu // pitch))
        last = int(inner.top * dbu // pitch)
        for track in range(first, last + 1):
            y = um(track * pitch)
            lines.insert(kdb.Box(inner.left, y - 1, inner.right, y + 1))

    segments = {}
    for piece in (lines & allowed).each():
        bounds = piece.bbox()
        if direction == "vertical":
            track = round(bounds.center().x * dbu / pitch)
            low, high = snap_in(bounds.bottom * dbu + 0.001, bounds.top * dbu - 0.001)
        else:
            track = round(bounds.center().y * dbu / pitch)
            low, high = snap_in(bounds.left * dbu + 0.001, bounds.right * dbu - 0.001)
        if high - low >= MIN_LENGTH:
            segments.setdefault(track, []).append((low, high))
    for track in segments:
        segments[track].sort()
    return segments


# ------------------------------------------------------------------
# Supply metal, tied down layer by layer
# ------------------------------------------------------------------
# Below Metal2 the ties land on the Metal1 rails; above, on the wires
# drawn one layer down. A segment with no tie down tries one up to the
# next layer's wires, and is left out if that fails too.
rails = sorted((round((y1 + y2) / 2, 3), x1, x2, net) for net, x1, y1, x2, y2 in floor["rails"])
rail_centers = [rail[0] for rail in rails]

wires = {"VDD": [], "VSS": []}
vias = {"VDD": [], "VSS": []}


# Supply wire along a track, as [layer, x1, y1, x2, y2]
def track_wire(layer, direction, position, low, high):
    if direction == "vertical":
        rect = [layer, position - WIDTH / 2, low, position + WIDTH / 2, high]
    else:
        rect = [layer, low, position - WIDTH / 2, high, position + WIDTH / 2]
    return [round(v, 3) if not isinstance(v, str) else v for v in rect]


# One tie every 10 um along a wire is plenty for metal that carries no
# current of its own, and keeps the cut count near the design's.
def add_ties(index, via, net, points):
    last = None
    for x, y in sorted(points):
        if last is not None and abs(x - last[0]) + abs(y - last[1]) < TIE_PITCH:
            continue
        if index.clear(x, y):
            index.add(x, y)
            vias[net].append([via, x, y])
            last = (x, y)


drawn = {}
below = None
summary = []

for layer, direction, pitch, cut_layer, via in STACK:
    segments = free_segments(layer, direction, pitch)
    (low_x, low_y), (up_x, up_y) = PADS[via]
    index = cuts[cut_layer]
    placed = {}
    length = 0.0
    untied = []

    for track, pieces in segments.items():
        position = round(track * pitch, 3)
        preferred = ("VDD", "VSS") if track // 2 % 2 == 0 else ("VSS", "VDD")
        for low, high in pieces:
            candidates = {"VDD": [], "VSS": []}
            if below is None:
                first = bisect.bisect_left(rail_centers, low + up_y)
                last = bisect.bisect_right(rail_centers, high - up_y)
                for center, x1, x2, net in rails[first:last]:
                    if x1 + low_x <= position <= x2 - low_x:
                        candidates[net].append((position, center))
            else:
                lower, crossing_pitch = below
                first = int(-(-(low + up_x if direction == "horizontal" else low + up_y) // crossing_pitch))
                last = int((high - up_x if direction == "horizontal" else high - up_y) // crossing_pitch)
                for other in range(first, last + 1):
                    margin = low_y if direction == "horizontal" else low_x
                    starts, spans = lower.get(other, ((), ()))
                    found = bisect.bisect_right(starts, position - margin) - 1
                    if found >= 0:
                        start, end, net = spans[found]
                        if position + margin <= end:
                            point = round(other * crossing_pitch, 3)
                            if direction == "horizontal":
                                candidates[net].append((point, position))
                            else:
                                candidates[net].append((position, point))
            chosen = None
            for net in preferred:
                legal = [p for p in candidates[net] if index.clear(*p)]
                if legal:
                    chosen = net
                    break
            if chosen is None:
                untied.append((track, low, high))
                continue
            add_ties(index, via, chosen, candidates[chosen])
            wires[chosen].append(track_wire(layer, direction, position, low, high))
            placed.setdefault(track, []).append((low, high, chosen))
            length += high - low

    crossings = {}
    for track, spans in placed.items():
        spans.sort()
        crossings[track] = ([span[0] for span in spans], spans)
    summary.append(f"{layer}: {sum(len(p) for p in placed.values())} segments, {length:.0f} um, {len(untied)} untied")
    log(summary[-1])

    # Segments of the layer below with no tie down try one up, to this
    # layer's wires
    if below is not None:
        lower_layer, lower_direction, lower_pitch, lower_untied = below_untied
        along_lower = low_y if lower_direction == "vertical" else low_x
        along_upper = up_x if direction == "horizontal" else up_y
        tied = 0
        tied_length = 0.0
        left = []
        for track, low, high in lower_untied:
            position = round(track * lower_pitch, 3)
            preferred = ("VDD", "VSS") if track // 2 % 2 == 0 else ("VSS", "VDD")
            candidates = {"VDD": [], "VSS": []}
            for other in range(int(-(-(low + along_lower) // pitch)), int((high - along_lower) // pitch) + 1):
                starts, spans = crossings.get(other, ((), ()))
                found = bisect.bisect_right(starts, position - along_upper) - 1
                if found >= 0 and position + along_upper <= spans[found][1]:
                    point = round(other * pitch, 3)
                    net = spans[found][2]
                    candidates[net].append((position, point) if lower_direction == "vertical" else (point, position))
            chosen = next((net for net in preferred if any(index.clear(*p) for p in candidates[net])), None)
            if chosen is None:
                left.append((track, low, high))
                continue
            add_ties(index, via, chosen, candidates[chosen])
            wires[chosen].append(track_wire(lower_layer, lower_direction, position, low, high))
            tied += 1
            tied_length += high - low
        summary.append(f"{lower_layer}: {tied} more segments tied up to {layer}, {tied_length:.0f} um, {len(left)} left out")
        log(summary[-1])

    below = (crossings, pitch)
    below_untied = (layer, direction, pitch, untied)
    drawn[layer] = placed

# ------------------------------------------------------------------
# Pairs joined
# ------------------------------------------------------------------
# Tracks go in pairs of one net, and the space between the two wires of
# a pair is drawn too where both run side by side. A joined pair is wide
# metal, which needs 0.24 um to the next track (Mn.e). The 0.28 um gap
# of Metal2 and Metal4 allows that, and the 0.22 um gap of Metal3 and
# Metal5 does not, so only the first two are joined.
# The pads of the via above stand 0.005 um out from a wire. A join ends
# at a pad or 0.21 um short of it, since a smaller gap between the two
# is a notch under the minimum space (Mn.b).
JOINS = {"Metal2": "Via2", "Metal4": "Via4"}
NOTCH = 0.21


# Gaps are compared 1 nm short of the limit, so that a join moved onto
# the grid is not taken as too close again.
def clear_of_pads(low, high, pads):
    moved = True
    while moved and high - low >= MIN_LENGTH:
        moved = False
        for pad_low, pad_high in pads:
            if 0.001 < low - pad_high < NOTCH - 0.001:
                low = snap_in(pad_high + NOTCH, high)[0]
                moved = True
            elif 0.001 < pad_low - high < NOTCH - 0.001:
                high = snap_in(low, pad_low - NOTCH)[1]
                moved = True
    return low, high


for layer, cut_above in JOINS.items():
    direction, pitch = next((d, p) for name, d, p, _, _ in STACK if name == layer)
    pads = {}
    for net in vias:
        for via, x, y in vias[net]:
            if via.split("_")[0] != cut_above:
                continue
            (low_x, low_y), _ = PADS[via]
            cross, along, half = (x, y, low_y) if direction == "vertical" else (y, x, low_x)
            pads.setdefault(round(cross / pitch), []).append((round(along - half, 3), round(along + half, 3)))
    for track in pads:
        pads[track].sort()

    placed = drawn[layer]
    joined = 0.0
    shortened = 0
    for track in range(min(placed, default=0) // 2 * 2, max(placed, default=0) + 1, 2):
        near = sorted(pads.get(track, []) + pads.get(track + 1, []))
        starts = [pad[0] for pad in near]
        for low_a, high_a, net_a in placed.get(track, ()):
            for low_b, high_b, net_b in placed.get(track + 1, ()):
                low, high = max(low_a, low_b), min(high_a, high_b)
                if net_a != net_b or high - low < MIN_LENGTH:
                    continue
                first = bisect.bisect_left(starts, low - 1.0)
                last = bisect.bisect_right(starts, high + 1.0)
                cleared = clear_of_pads(low, high, near[first:last])
                if cleared != (low, high):
                    shortened += 1
                low, high = cleared
                if high - low < MIN_LENGTH:
                    continue
                inner = round(track * pitch + WIDTH / 2, 3)
                outer = round((track + 1) * pitch - WIDTH / 2, 3)
                rect = [layer, inner, low, outer, high] if direction == "vertical" else [layer, low, inner, high, outer]
                wires[net_a].append(rect)
                joined += high - low
    summary.append(f"{layer}: pairs joined over {joined:.0f} um, {shortened} joins shortened at a pad")
    log(summary[-1])

# ------------------------------------------------------------------
# Fill around metal old and new
# ------------------------------------------------------------------
# Above Metal1 the supply wires take most free tracks, so little room
# for a filler is left there.
new_metal = {name: kdb.Region() for name in METAL}
for net in wires:
    for layer, x1, y1, x2, y2 in wires[net]:
        new_metal[layer].insert(box(x1, y1, x2, y2))
    for via, x, y in vias[net]:
        (low_x, low_y), (up_x, up_y) = PADS[via]
        number = int(via[3])
        lower = "Metal1" if number == 1 else f"Metal{number}"
        upper = f"Metal{number + 1}"
        new_metal[lower].insert(box(x - low_x, y - low_y, x + low_x, y + low_y))
        new_metal[upper].insert(box(x - up_x, y - up_y, x + up_x, y + up_y))

# Filled in tiles of 200 um, pass by pass, with footprints that carry
# half the fill spacing on each side. A footprint is kept where it
# overlaps no obstacle and no footprint kept before it.
half_space = FILL_SPACING / 2
TILE = 200.0


def fill_layer(layer):
    obstacles = (metal[layer] + new_metal[layer]).merged().sized(um(FILL_CLEARANCE - half_space))
    if layer != "Metal5":
        obstacles += macros.sized(um(MACRO_MARGIN))
    obstacles += kept_clear(layer, -half_space)
    rects = []
    x = core.left * dbu
    while x < core.right * dbu:
        y = core.bottom * dbu
        while y < core.top * dbu:
            right = min(x + TILE, core.right * dbu)
            top_edge = min(y + TILE, core.top * dbu)
            blockers = obstacles & kdb.Region(box(x, y, right, top_edge).enlarged(um(1.0), um(1.0)))
            for width, height in FILL_SHAPES:
                for origin_x, origin_y in FILL_ORIGINS if (width, height) == FILL_SHAPES[-1] else FILL_ORIGINS[:1]:
                    step_x = width + FILL_SPACING
                    step_y = height + FILL_SPACING
                    candidates = kdb.Region()
                    candidates.merged_semantics = False
                    column = int(-(-(x - origin_x) // step_x))
                    while origin_x + (column + 1) * step_x <= right:
                        row = int(-(-(y - origin_y) // step_y))
                        while origin_y + (row + 1) * step_y <= top_edge:
                            left = origin_x + column * step_x
                            bottom = origin_y + row * step_y
                            candidates.insert(box(left, bottom, left + step_x, bottom + step_y))
                            row += 1
                        column += 1
                    kept = candidates.not_overlapping(blockers)
                    if kept.is_empty():
                        continue
                    for footprint in kept.each():
                        bounds = footprint.bbox()
                        left = bounds.left * dbu + half_space
                        bottom = bounds.bottom * dbu + half_space
                        rects.append([round(left, 3), round(bottom, 3), round(left + width, 3), round(bottom + height, 3)])
                    blockers += kept
            y += TILE
        x += TILE
    return rects


# Layers in parallel, in processes forked with the regions in memory
with multiprocessing.get_context("fork").Pool(len(METAL)) as pool:
    fill = dict(zip(METAL, pool.map(fill_layer, METAL)))
for layer, rects in fill.items():
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
    summary.append(f"{layer}: {len(rects)} fill shapes, {area:.0f} um2")
    log(summary[-1])
if not fill["Metal1"]:
    sys.exit("no fill placed on Metal1")

for layer in METAL:
    area = kept_clear(layer, 0.0).area() * dbu * dbu
    summary.append(f"{layer}: {area:.0f} um2 kept clear around {len(floor['kept_clear']['nets'])} nets")
    log(summary[-1])

with open(plan_path, "w") as handle:
    json.dump({"wires": wires, "vias": vias, "fill": fill, "summary": summary}, handle)
log(f"wrote {plan_path}: {sum(len(v) for v in wires.values())} wires, {sum(len(v) for v in vias.values())} vias")
