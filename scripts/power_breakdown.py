#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py: power by clock branch and gate
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
GROUP_OF_ROLE = {"clock": "Clock", "gate": "Clock", "register": "Sequential",
                 "unclocked": "Sequential", "logic": "Combinational"}
TOLERANCE_PCT = 2.0


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        return None
    return dict(FLAVOURS)[match.group(1)]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_branches(path):
    clocks = {}
    gates = defaultdict(list)
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.replace("\\", "").split()
        if not fields:
            continue
        if fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "gate" and len(fields) == 8:
            name, cell, parent = fields[1], fields[2], " ".join(fields[3:5])
            gates[name].append({"cell": cell, "parent": parent, "density": float(fields[5]),
                                "origin": fields[6], "clock_density": float(fields[7])})
        elif fields[0] == "cell" and len(fields) == 5 and fields[4] == "none":
            cells[fields[1]] = {"master": fields[2], "role": fields[3], "branch": None}
        elif fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = {"master": fields[2], "role": fields[3], "branch": " ".join(fields[4:6])}
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not clocks or not cells:
        fail(f"{path} lists no clock or no cell")
    return clocks, gates, cells


def read_power(path, cells):
    entries = json.loads(Path(path).read_text().replace("\\", "\\\\"))
    power = {}
    for entry in entries:
        name = entry["name"].replace("\\", "")
        if name not in cells:
            fail(f"{path}: {name} is not in the branch list")
        power[name] = (entry["internal"], entry["switching"], entry["leakage"])
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{path}: no power for {len(missing)} cells, {missing[0]} first")
    return power


# ---------------------------------------------------------------------------
# Sums
# ---------------------------------------------------------------------------

def new_sum():
    return {"clock_cells": 0, "registers": 0, "gates": 0, "macros": 0,
            "clock_mw": 0.0, "sequential_mw": 0.0, "dynamic_mw": 0.0,
            "leakage_uw": {name: 0.0 for _, name in FLAVOURS}, "switching_cells": 0}


def add(total, role, master, power):
    internal, switching, leakage = power
    if role == "clock":
        total["clock_cells"] += 1
        total["clock_mw"] += 1e3 * sum(power)
        if internal + switching > 0.0:
            total["switching_cells"] += 1
    elif role == "gate":
        total["gates"] += 1
        total["clock_mw"] += 1e3 * sum(power)
    elif role == "register":
        total["registers"] += 1
        total["sequential_mw"] += 1e3 * sum(power)
    elif role == "macro":
        total["macros"] += 1
        return
    total["dynamic_mw"] += 1e3 * (internal + switching)
    name = flavour(master)
    if name:
        total["leakage_uw"][name] += 1e6 * leakage


# Parts of a free-running branch, by the names that the tree stage gives
PARTS = (("clock_trunk", "trunk"), ("band_", "trunk"), ("offset_", "gate and lane-pin chains"),
         ("balance_", "leaf balance chains"), ("clkbuf_", "tree builder's buffers"),
         ("delaybuf_", "tree builder's buffers"))


def part(name, role):
    if role == "register":
        return "registers"
    if role == "gate":
        return "gate cells"
    for prefix, label in PARTS:
        if name.startswith(prefix):
            return label
    return "other clock cells"


def root_clock(branch, gate_parent):
    seen = set()
    while branch.startswith("gate "):
        name = branch[5:]
        if name in seen:
            fail(f"gate loop at {name}")
        seen.add(name)
        branch = gate_parent[name]
    return branch[5:]


def hierarchy(name, depth=2):
    parts = re.split(r"(?<!\\)\.", name)
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="power session output, without suffix")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    clocks, gates, cells = read_branches(f"{arguments.prefix}.branches")
    power = read_power(f"{arguments.prefix}.cells.json", cells)
    groups = json.loads(Path(f"{arguments.prefix}.json").read_text())

    gate_parent = {name: entries[0]["parent"] for name, entries in gates.items()}
    branches = defaultdict(new_sum)
    free_registers = defaultdict(lambda: [0, 0.0])
    free_parts = defaultdict(lambda: [0, 0.0])
    totals = defaultdict(float)
    shut_buffers = [0, 0.0]
    open_share = {}
    # The port clock's edge rate is read at the clock pins of the gates that
    # hang on its free-running branch.
    port_density = {}
    for name, entries in gates.items():
        for entry in entries:
            if entry["parent"].startswith("free "):
                clock = entry["parent"][5:]
                port_density[clock] = max(port_density.get(clock, 0.0), entry["clock_density"])
    for name, entries in gates.items():
        clock = root_clock(f"gate {name}", gate_parent)
        if not port_density.get(clock):
            fail(f"no gate on the free-running branch of {clock} gives its edge rate")
        clock_density = port_density[clock]
        open_share[name] = max(entry["density"] for entry in entries) / clock_density
    for name, cell in cells.items():
        role, branch = cell["role"], cell["branch"]
        if role in GROUP_OF_ROLE:
            totals[GROUP_OF_ROLE[role]] += 1e3 * sum(power[name])
        if branch is None:
            add(branches["logic"], role, cell["master"], power[name])
            continue
        add(branches[branch], role, cell["master"], power[name])
        if branch.startswith("free ") and role != "macro":
            entry = free_parts[(branch[5:], part(name, role))]
            entry[0] += 1
            entry[1] += 1e3 * sum(power[name])
        if branch.startswith("free ") and role == "register":
            entry = free_registers[(branch[5:], hierarchy(name))]
            entry[0] += 1
            entry[1] += 1e3 * sum(power[name])
        if branch.startswith("gate ") and role == "clock" and open_share[branch[5:]] == 0.0:
            shut_buffers[0] += 1
            shut_buffers[1] += 1e3 * (power[name][0] + power[name][1])

    # The cells must add up to the timer's own groups
    for group in ("Sequential", "Combinational", "Clock"):
        expected = 1e3 * groups[group]["total"]
        if abs(totals[group] - expected) > max(0.002, TOLERANCE_PCT / 100.0 * expected):
            fail(f"{group}: cells add up to {totals[group]:.3f} mW, the timer gives {expected:.3f} mW")

    lines = [f"Power by clock branch, +test={arguments.run} (mW; leakage in uW by flavour)", ""]
    header = (f"{'Branch':<44}{'Open %':>8}{'Cells':>6}{'Clock cells':>12}{'Registers':>10}"
              f"{'Clock mW':>10}{'Seq mW':>9}" + "".join(f"{name:>8}" for _, name in FLAVOURS))

    def row(label, share, count, total):
        share_text = "-" if share is None else f"{100.0 * share:.2f}"
        return (f"{label:<44}{share_text:>8}{count:>6}{total['clock_cells']:>12}{total['registers']:>10}"
                f"{total['clock_mw']:>10.3f}{total['sequential_mw']:>9.3f}"
                + "".join(f"{total['leakage_uw'][name]:>8.1f}" for _, name in FLAVOURS))

    lines += ["Free-running branches, from each clock port to the gates' clock pins and the registers",
              "that stay on (the gate cells themselves are counted here):", "", header]
    for clock in sorted(clocks):
        total = branches.get(f"free {clock}", new_sum())
        lines.append(row(clock, None, total["gates"], total))
    lines += ["", "The free-running branches by part (mW, all groups):", "",
              f"{'Clock':<12}{'Part':<32}{'Cells':>7}{'mW':>9}"]
    for (clock, label), (count, milliwatts) in sorted(free_parts.items()):
        lines.append(f"{clock:<12}{label:<32}{count:>7}{milliwatts:>9.3f}")
    lines += ["", "Each clock gate, its clones together, with the branch below it. Open % is the share of",
              "the port clock's edges that the gate passed in the window (from its output's activity).", "",
              header.replace("Cells", "Gates")]
    for name in sorted(gates, key=lambda gate: -(branches[f"gate {gate}"]["clock_mw"] + branches[f"gate {gate}"]["sequential_mw"])):
        kind = "inferred" if re.fullmatch(r"_.*_", name) else "RTL"
        label = f"{name} ({kind})"
        if len(label) > 43:
            label = "..." + label[-40:]
        lines.append(row(label, open_share[name], len(gates[name]), branches[f"gate {name}"]))
    lines += ["", "Registers on the free-running branches, by unit:", "",
              f"{'Clock':<12}{'Unit':<40}{'Registers':>10}{'mW':>9}"]
    for (clock, unit), (count, milliwatts) in sorted(free_registers.items(), key=lambda item: -item[1][1]):
        lines.append(f"{clock:<12}{unit:<40}{count:>10}{milliwatts:>9.3f}")
    lines += ["",
              f"Clock buffers below gates that stayed shut through the window: {shut_buffers[0]}, "
              f"internal and switching power {shut_buffers[1]:.6f} mW (leakage only when 0)",
              f"Cells by group against the timer: " + ", ".join(
                  f"{group} {totals[group]:.3f} / {1e3 * groups[group]['total']:.3f} mW"
                  for group in ("Sequential", "Combinational", "Clock"))]
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
