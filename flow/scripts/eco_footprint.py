# ---------------------------------------------------------------------------
# eco_footprint.py: cells whose routed pins fit a delay cell
# ---------------------------------------------------------------------------

import collections
import os
import sys

import odb

SAMPLES = 6


def layer_shapes(boxes, layer):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


def master_shapes(master, layer):
    pins = collections.defaultdict(list)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            pins[mterm.getName()] += layer_shapes(mpin.getGeometry(), layer)
    return pins, layer_shapes(master.getObstructions(), layer)


def contains(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


# Every point of the access shape that lay on the old pin lies on the new one
def keeps_contact(box, old, new):
    x0, y0, x1, y1 = box
    for i in range(SAMPLES + 1):
        for j in range(SAMPLES + 1):
            x = x0 + (x1 - x0) * i // SAMPLES
            y = y0 + (y1 - y0) * j // SAMPLES
            if contains(old, x, y) and not contains(new, x, y):
                return False
    return True


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def nearest(box, rects):
    return min([gap(box, rect) for rect in rects], default=float("inf"))


# Wire and via shapes of a net on one layer, in design coordinates
def net_shapes(net, layer):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = via.getBoxes()
                dx = shape.xMin() - min(box.xMin() for box in boxes)
                dy = shape.yMin() - min(box.yMin() for box in boxes)
                shapes += [(x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                           for x0, y0, x1, y1 in layer_shapes(boxes, layer)]
            elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer:
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            item = odb.dbWirePathShape()
    return shapes


# Design coordinates to the master's, for the row orientations of the kit
def to_master(box, inst):
    bbox = inst.getBBox()
    orient = inst.getOrient()
    if orient in ("R0", "MX"):
        x0, x1 = box[0] - bbox.xMin(), box[2] - bbox.xMin()
    else:
        x0, x1 = bbox.xMax() - box[2], bbox.xMax() - box[0]
    if orient in ("R0", "MY"):
        y0, y1 = box[1] - bbox.yMin(), box[3] - bbox.yMin()
    else:
        y0, y1 = bbox.yMax() - box[3], bbox.yMax() - box[1]
    return (x0, y0, x1, y1)


def fits(inst, old, new, layer, spacing):
    old_pins, old_obs = master_shapes(old, layer)
    new_pins, new_obs = master_shapes(new, layer)
    bbox = inst.getBBox()
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if iterm.getNet() is None or iterm.getNet().getSigType() in ("POWER", "GROUND"):
            continue
        shapes = net_shapes(iterm.getNet(), layer)
        if shapes is None:
            return False
        old_others = old_obs + [r for name, rects in old_pins.items() if name != pin for r in rects]
        new_others = new_obs + [r for name, rects in new_pins.items() if name != pin for r in rects]
        for shape in shapes:
            if shape[2] < bbox.xMin() or shape[0] > bbox.xMax() or shape[3] < bbox.yMin() or shape[1] > bbox.yMax():
                continue
            box = to_master(shape, inst)
            if not keeps_contact(box, old_pins[pin], new_pins[pin]):
                return False
            if nearest(box, new_others) < min(spacing, nearest(box, old_others)):
                return False
    return True


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ECO_FOOTPRINT_DB"])
    block = database.getChip().getBlock()
    spacing = round(float(os.environ["ECO_FOOTPRINT_SPACING_UM"]) * block.getDbUnitsPerMicron())
    pairs = dict(pair.split(":") for pair in os.environ["ECO_FOOTPRINT_PAIRS"].split())

    counts = collections.Counter()
    lines = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        base, _, flavour = name.partition("_ASAP7_75t_")
        if base not in pairs:
            continue
        new = database.findMaster(f"{pairs[base]}_ASAP7_75t_{flavour}")
        if new is None or new.getWidth() != inst.getMaster().getWidth():
            sys.exit(f"eco_footprint: {pairs[base]}_ASAP7_75t_{flavour} is missing or not as wide as {name}")
        if fits(inst, inst.getMaster(), new, "M1", spacing):
            lines.append(f"{inst.getName()} {new.getName()}")
            counts[base + " fits"] += 1
        else:
            counts[base + " does not fit"] += 1

    with open(os.environ["ECO_FOOTPRINT_LIST"], "w") as out:
        out.write("\n".join(lines) + "\n")
    for key in sorted(counts):
        print(f"{key}: {counts[key]}")


main()
