# ------------------------------------------------------------------
# density_eco.py    supply metal and fill into the database
# ------------------------------------------------------------------
import json
import sys

import odb

SUPPLIES = ("VDD", "VSS")
FILL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def box_um(box, scale):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


# Wire and via shapes of the listed nets as [layer, x1, y1, x2, y2] in um,
# a via on both of its metal layers. The list is density_loads.tcl's: a
# net per line, its name first, and comments that start with '#'.
def net_shapes(block, nets_path, scale):
    names = []
    with open(nets_path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.append(line.split()[0])
    shapes = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"{nets_path}: no net {name} in the database")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"{nets_path}: net {name} has no routed wire")
        before = len(shapes)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [shape.getTechLayer().getName()]
                for layer in layers:
                    shapes.append([layer] + box_um(shape, scale))
        if len(shapes) == before:
            sys.exit(f"{nets_path}: net {name} has a wire without shapes")
    return names, shapes


# ------------------------------------------------------------------
# Supply rails, macros, outline and kept-clear nets for the planner
# ------------------------------------------------------------------
def export(database_path, nets_path, plan_input):
    database, block = load(database_path)
    scale = block.getDbUnitsPerMicron()

    rails = []
    for name in SUPPLIES:
        net = block.findNet(name)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer().getName() != "Metal1":
                    continue
                if sbox.getWireShapeType() != "FOLLOWPIN":
                    continue
                rails.append([name] + box_um(sbox, scale))

    macros = [box_um(inst.getBBox(), scale)
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not rails or not macros:
        sys.exit(f"{database_path}: {len(rails)} rails and {len(macros)} macros found")

    names, shapes = net_shapes(block, nets_path, scale)

    with open(plan_input, "w") as handle:
        json.dump({"core": box_um(block.getCoreArea(), scale), "die": box_um(block.getDieArea(), scale),
                   "rails": rails, "macros": macros, "kept_clear": {"nets": names, "shapes": shapes}}, handle)
    print(f"density_eco: {len(rails)} rails, {len(macros)} macros, {len(names)} nets to keep clear "
          f"({len(shapes)} shapes) written to {plan_input}")


# ------------------------------------------------------------------
# Plan into the database
# ------------------------------------------------------------------
def apply(database_path, plan_path, output):
    database, block = load(database_path)
    tech = database.getTech()
    scale = block.getDbUnitsPerMicron()
    with open(plan_path) as handle:
        plan = json.load(handle)

    def dbu(value):
        return int(round(value * scale))

    # The release fill on Metal1 to Metal5 gives way to the plan's fill.
    # TopMetal1 fill stays as released.
    removed = 0
    for fill in list(block.getFills()):
        if fill.getTechLayer().getName() in FILL_LAYERS:
            odb.dbFill.destroy(fill)
            removed += 1

    added = 0
    for layer_name, rects in plan["fill"].items():
        layer = tech.findLayer(layer_name)
        for x1, y1, x2, y2 in rects:
            odb.dbFill_create(block, False, 0, layer, dbu(x1), dbu(y1), dbu(x2), dbu(y2))
            added += 1

    # Drawn supply metal, one special wire a net
    wires = 0
    vias = 0
    for name in SUPPLIES:
        net = block.findNet(name)
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer_name, x1, y1, x2, y2 in plan["wires"][name]:
            odb.dbSBox_create(swire, tech.findLayer(layer_name), dbu(x1), dbu(y1), dbu(x2), dbu(y2), "STRIPE")
            wires += 1
        for via_name, x, y in plan["vias"][name]:
            via = tech.findVia(via_name)
            if via is None:
                sys.exit(f"no via {via_name} in the technology")
            odb.dbSBox_create(swire, via, dbu(x), dbu(y), "STRIPE")
            vias += 1

    odb.write_db(database, output)
    odb.write_def(block, output.rsplit(".", 1)[0] + ".def")
    print(f"density_eco: fill removed {removed}, added {added}; supply wires {wires}, vias {vias}; wrote {output}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "export":
        export(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "apply":
        apply(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: density_eco.py export DB NETS PLAN_INPUT | apply DB PLAN OUTPUT")
