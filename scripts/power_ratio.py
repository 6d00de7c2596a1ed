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
IDLE_RUNS = {
    "slot": "two symbol periods at the radio's timing from a strobe",
    "idle": "strobes at the testbench's pace",
}
STRESS_TITLE = "Strobe-pace stress case"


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


def read_window(path):
    fields = read_text(path).split()
    if len(fields) != 2:
        fail(f"{path}: no window")
    return fields


def window_lines(title, window, test, note=""):
    lines = [f"{title:<19}{window[0]} to {window[1]} ns of +test={test}, clocks running"]
    described = ", ".join(text for text in (IDLE_RUNS.get(test, ""), note) if text)
    if described:
        lines[0] += ":"
        lines.append(" " * 19 + described)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--windows", nargs=2, required=True)
    parser.add_argument("--stress")
    parser.add_argument("--stress-window")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--breakdowns", nargs="*", default=[])
    arguments = parser.parse_args()
    if (arguments.stress is None) != (arguments.stress_window is None):
        fail("--stress and --stress-window go together")

    windows = [read_window(path) for path in arguments.windows]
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

        # stress case, without a verdict
        stress = None
        if arguments.stress:
            stress = level_figures(arguments.figures, arguments.stress, level)
            stress["ratio"] = 100.0 * stress["cells_mw"] / load["cells_mw"]
        rows.append((level, scope, load, idle, ratio, verdict, stress))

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
    ]
    lines += window_lines("Idle window", windows[1], arguments.idle)
    if arguments.stress:
        lines += window_lines("Stress window", read_window(arguments.stress_window), arguments.stress,
                              "reported without a verdict")
    lines += [
        "Power              report_power, standard cells only (the SRAMs and the txs_lane blocks are left out)",
        f"Limit              idle at most {LIMIT_PCT:.0f}% of full load at each level, judged on +test={arguments.idle}",
        "",
    ]

    # Verdict table, with the stress case beside it
    header = f"{'Level':<10}{'Scope':<16}{'Full load mW':>14}{'Idle mW':>10}{'Ratio %':>10}  {'Result':<6}"
    if arguments.stress:
        lines.append(" " * len(header) + f"{STRESS_TITLE:>23}")
        header += f"{'Idle mW':>13}{'Ratio %':>10}"
    lines.append(header.rstrip())
    for level, scope, load, idle, ratio, verdict, stress in rows:
        line = f"{level:<10}{scope:<16}{load['cells_mw']:>14.3f}{idle['cells_mw']:>10.3f}{ratio:>10.1f}  {verdict:<6}"
        if stress:
            line += f"{stress['cells_mw']:>13.3f}{stress['ratio']:>10.1f}"
        lines.append(line.rstrip())

    # Groups
    width = 32 if arguments.stress else 22
    against = "idle and the stress case" if arguments.stress else "idle"
    lines += [
        "",
        f"Standard-cell power by group, full load against {against} (mW):",
        "",
        f"{'Level':<10}" + "".join(f"{group:>{width}}" for group in GROUPS),
    ]
    if arguments.stress:
        lines.append(" " * 10 + f"{'full':>12}{'idle':>10}{'stress':>10}" * len(GROUPS))
    for level, scope, load, idle, ratio, verdict, stress in rows:
        cells = ""
        for group in GROUPS:
            cells += f"{load['groups_mw'][group]:>12.3f}{idle['groups_mw'][group]:>10.3f}"
            if stress:
                cells += f"{stress['groups_mw'][group]:>10.3f}"
        lines.append(f"{level:<10}{cells}")
    lines += [
        "",
        "The groups hold standard cells only, because the timer puts the SRAMs and lanes in its macro group.",
        "",
        f"Annotation from the RTL (workload run; the idle {'runs map' if arguments.stress else 'run maps'} the same pins):",
        "",
        f"{'Level':<10}{'Registers %':>13}{'Clock gates':>13}{'Inferred':>10}{'Macro pins %':>14}{'Ports %':>9}{'Pins set %':>12}",
    ]
    for level, scope, load, idle, ratio, verdict, stress in rows:
        mapped = load["mapped"]
        annotated, pins = load["pins"]
        gates = f"{mapped['gate'][1]}/{mapped['gate'][0]}"
        lines.append(f"{level:<10}{share(mapped['register']):>13.1f}{gates:>13}{mapped['inferred'][0]:>10}{share(mapped['macro']):>14.1f}"
                     f"{share(mapped['port']):>9.1f}{100.0 * annotated / pins:>12.1f}")
    srams = f"full load {rows[0][2]['sram_mw']:.3f} mW, idle {rows[0][3]['sram_mw']:.3f} mW"
    if arguments.stress:
        srams += f", stress case {rows[0][6]['sram_mw']:.3f} mW"
    lines += [
        "",
        "Pins set counts every pin whose activity is set from the RTL, out of all pins that the timer",
        "reports; the rest take propagated activity. Clock gates are the RTL's, found by name; the",
        "inferred ones come from synthesis, have no RTL signal, and take the activity that the timer",
        "propagates from their clock and enable.",
        "",
        f"SRAM power at the top (estimate, typical-only views, not in the ratio): {srams}",
        "",
    ]
    for path in arguments.breakdowns:
        lines += [f"Breakdown of {Path(path).name.split('.power')[0]}", ""] + read_text(path).splitlines() + [""]
    lines += [
        f"Result: {'PASS' if passed else 'FAIL'}",
    ]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
