#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py: supply bump feed points of the top
# ---------------------------------------------------------------------------

import argparse
import re

import odb

# Each rail's bumps lie on a square array, and the two arrays are offset by
# half a pitch in both axes. The origins put bump rows of both rails over the
# egress FIFOs and the bank row, and a VDD column over the schedule SRAM.
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0
EDGE_UM = 0.2
ORIGINS = {"VDD": (21.0, 10.0), "VSS": (46.0, 35.0)}
LAYER = "M9"
TITLE = "# Supply bumps"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the top's database with its grid")
parser.add_argument("--toml", required=True, help="sign-off configuration to update")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu


def straps(net):
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                boxes.append(box)
    for port in net.getBTerms():
        for pin in port.getBPins():
            boxes.extend(box for box in pin.getBoxes() if box.getTechLayer().getName() == LAYER)
    found = set()
    for box in boxes:
        if box.getDY() <= box.getDX():
            raise SystemExit(f"{net.getName()}: {LAYER} shape at {box.xMin() / dbu} um is not a vertical strap")
        found.add((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return sorted(found)


# Feed points: on every strap of the rail under each pad, a few um apart
def points(rail, origin):
    net = block.findNet(rail)
    if net is None:
        raise SystemExit(f"no net {rail}")
    rail_straps = straps(net)
    if not rail_straps:
        raise SystemExit(f"{rail} has no {LAYER} straps")
    found = []
    bumps = 0
    bump_x = origin[0]
    while bump_x < width:
        bump_y = origin[1]
        while bump_y < height:
            before = len(found)
            for x0, y0, x1, y1 in rail_straps:
                center = (x0 + x1) / 2.0
                if abs(center - bump_x) > PAD_UM / 2.0:
                    continue
                group = []
                y = bump_y - PAD_UM / 2.0 + POINT_STEP_UM / 2.0
                while y <= bump_y + PAD_UM / 2.0 - POINT_STEP_UM / 2.0 + 1e-6:
                    if y0 + EDGE_UM < y < y1 - EDGE_UM:
                        group.append((center, y))
                    y += POINT_STEP_UM
                if group:
                    found.append(group)
            bumps += len(found) > before
            bump_y += BUMP_PITCH_UM
        bump_x += BUMP_PITCH_UM
    return bumps, found


lines = [TITLE, "# Written by scripts/bump_sources.py from the grid of the top.", "", "[power]"]
for rail, origin in ORIGINS.items():
    bumps, found = points(rail, origin)
    if not found:
        raise SystemExit(f"{rail}: no bump lands on a strap")
    count = sum(len(group) for group in found)
    print(f"{rail}: {bumps} bumps, {count} feed points")
    lines.append(f"# {rail}: {bumps} bumps, one line for each strap under a pad")
    lines.append(f"sources.{rail} = [")
    lines.extend("  " + " ".join(f'["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in group) for group in found)
    lines.append("]")

# The bump table is the last section of the configuration.
with open(arguments.toml) as text:
    content = text.read()
ruler = "# " + "-" * 75
section = re.search(rf"^{re.escape(ruler)}\n{re.escape(TITLE)}\n", content, re.MULTILINE)
if section:
    content = content[:section.start()]
content = content.rstrip("\n") + "\n\n" + ruler + "\n" + "\n".join(lines[:1]) + "\n" + ruler + "\n" \
    + "\n".join(lines[1:]) + "\n"
with open(arguments.toml, "w") as text:
    text.write(content)
