#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_ratio.py: idle over full-load standard-cell power per level
# ---------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 15.0
LEVELS = (("txs", "top, own cells"), ("txs_lane", "u_lane0"))
GROUPS = ("Sequential", "Combinational", "Clock")


def fail(message):
    sys.exit(f"power_ratio: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def read_json(path):
    # Instance names keep the netlist's escaped brackets, which JSON does
    # not accept as they stand.
    try:
        return json.loads(read_text(path).replace("\\", "\\\\"))
    except ValueError as error:
        fail(f"{path}: {error}")


def total_watts(path):
    data = read_json(path)
    if isinstance(data, dict) and "Total" in data:
        return float(data["Total"]["total"])
    if isinstance(data, list):
        return sum(float(item["total"]) for item in data)
    fail(f"{path}: no total power")


def annotated_pins(path):
    counts = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{path}: unparsed line {line}")
        counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts or len(counts) < 2:
        fail(f"{path}: no annotated and unannotated pin counts")
    annotated = sum(count for origin, count in counts.items() if origin != "unannotated")
    return annotated, annotated + counts["unannotated"]


def mapped_outputs(path):
    counts = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields and fields[0] in ("register", "gate", "inferred", "macro", "port"):
            counts[fields[0]] = (int(fields[1]), int(fields[2]))
    if len(counts) != 5:
        fail(f"{path}: no mapping counts")
    return counts


def level_figures(directory, test, level):
    prefix = Path(directory) / f"{test}.{level}.power"
    total = total_watts(f"{prefix}.json")
    macros = total_watts(f"{prefix}.macros.json")
    groups = read_json(f"{prefix}.json")
    if any(group not in groups for group in GROUPS):
        fail(f"{prefix}.json has no {', '.join(GROUPS)} groups")
    return {
        "groups_mw": {group: 1e3 * float(groups[group]["total"]) for group in GROUPS},
        "cells_mw": 1e3 * (total - macros),
        "sram_mw": 1e3 * total_watts(f"{prefix}.srams.json"),
        "pins": annotated_pins(f"{prefix}.annotation"),
        "mapped": mapped_outputs(f"{prefix}.mapping"),
    }


def share(pair):
    total, part = pair
    return 100.0 * part / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--windows", nargs=2, required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    windows = [read_text(path).split() for path in arguments.windows]
    passed = True
    rows = []
    for level, scope in LEVELS:
        load = level_figures(arguments.figures, "workload", level)
        idle = level_figures(arguments.figures, arguments.idle, level)
        if load["cells_mw"] <= 0.0:
            fail(f"{level}: full-load power is {load['cells_mw']} mW")
        ratio = 100.0 * idle["cells_mw"] / load["cells_mw"]
        verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
        passed = passed and verdict == "PASS"
        rows.append((level, scope, load, idle, ratio, verdict))

    lines = [
        "Idle power against full load",
        "",
        f"Databases          build/txs/{arguments.stage}.odb, build/txs_lane/{arguments.stage}.odb",
        "Parasitics         " + ("extracted from the routed databases" if arguments.stage == "6_final" else
                                 "estimated from placement (before 4_cts no clock buffers are counted)"),
        "Corner             typical, TT Liberty of the kit",
        "Activity           RTL simulation in Verilator (SAIF), mapped by name onto the netlist:",
        "                   register outputs (QN duty inverted), clock gate outputs, macro outputs",
        "                   and input ports; clocks at their SDC periods",
        "Estimated          combinational activity and glitches are propagated by the timer from",
        "                   those pins (zero-delay, so glitches are not counted); SRAM figures rest",
        "                   on typical-only views",
        f"Full-load window   {windows[0][0]} to {windows[0][1]} ns of +test=workload, middle half of the sustained load",
        f"Idle window        {windows[1][0]} to {windows[1][1]} ns of +test={arguments.idle}, clocks running",
        "Power              report_power, standard cells only (the SRAMs and the txs_lane blocks are left out)",
        f"Limit              idle at most {LIMIT_PCT:.0f}% of full load at each level",
        "",
        f"{'Level':<10}{'Scope':<16}{'Full load mW':>14}{'Idle mW':>10}{'Ratio %':>10}  Result",
    ]
    for level, scope, load, idle, ratio, verdict in rows:
        lines.append(f"{level:<10}{scope:<16}{load['cells_mw']:>14.3f}{idle['cells_mw']:>10.3f}"
                     f"{ratio:>10.1f}  {verdict}")

    lines += [
        "",
        "Standard-cell power by group, full load against idle (mW):",
        "",
        f"{'Level':<10}" + "".join(f"{group:>22}" for group in GROUPS),
    ]
    for level, scope, load, idle, ratio, verdict in rows:
        cells = "".join(f"{load['groups_mw'][group]:>12.3f}{idle['groups_mw'][group]:>10.3f}" for group in GROUPS)
        lines.append(f"{level:<10}{cells}")
    lines += [
        "",
        "The groups hold standard cells only, because the timer puts the SRAMs and lanes in its macro group.",
        "",
        "Annotation from the RTL (workload run; the idle run maps the same pins):",
        "",
        f"{'Level':<10}{'Registers %':>13}{'Clock gates':>13}{'Inferred':>10}{'Macro pins %':>14}{'Ports %':>9}{'Pins set %':>12}",
    ]
    for level, scope, load, idle, ratio, verdict in rows:
        mapped = load["mapped"]
        annotated, pins = load["pins"]
        gates = f"{mapped['gate'][1]}/{mapped['gate'][0]}"
        lines.append(f"{level:<10}{share(mapped['register']):>13.1f}{gates:>13}{mapped['inferred'][0]:>10}{share(mapped['macro']):>14.1f}"
                     f"{share(mapped['port']):>9.1f}{100.0 * annotated / pins:>12.1f}")
    lines += [
        "",
        "Pins set counts every pin whose activity is set from the RTL, out of all pins that the timer",
        "reports; the rest take propagated activity. Clock gates are the RTL's, found by name; the",
        "inferred ones come from synthesis, have no RTL signal, and take the activity that the timer",
        "propagates from their clock and enable.",
        "",
        f"SRAM power at the top (estimate, typical-only views, not in the ratio): "
        f"full load {rows[0][2]['sram_mw']:.3f} mW, idle {rows[0][3]['sram_mw']:.3f} mW",
        "",
        f"Result: {'PASS' if passed else 'FAIL'}",
    ]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
