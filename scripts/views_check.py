#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py: the top on the lane's view against flat timing, and each
# timing model's clock tree arcs against its registers' latencies
# ---------------------------------------------------------------------------

import argparse
import csv
import os
import re

from clock_sinks import read_inputs, write_report

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--lane-run", default="", help="run that gave the lane's views, named in the report")
parser.add_argument("--top-run", default="", help="run that gave the top, named in the report")
parser.add_argument("--arcs", action="append", default=[],
                    help="LEVEL:CORNER=MODEL_LIB,LATENCY_FOLDER, a model against a views_latency.tcl session")
parser.add_argument("runs", nargs="*", help="CORNER=VIEW_FOLDER,FLAT_FOLDER,TIMING_FOLDER")
arguments = parser.parse_args()
if not arguments.runs and not arguments.arcs:
    parser.error("nothing to check: give runs, --arcs or both")

# Own flat figures must equal the flat timing run's to the rounding of its
# table, or the two sessions did not read the same design.
FLAT_AGREEMENT_PS = 0.05
# A model's clock tree arc against the earliest or latest register latency
# of a session of the same layout. Below a block view, the model adds the
# block's own insertion, characterized at its pin's slew in the block's
# session, to the top's arrival at the pin, where the flat session times the
# block's tree at the slew that the top's tree gives it; a few ps apart.
ARC_TOLERANCE_PS = 10.0
CLOCKS = ["all", "core_clk", "eth_clk"]

failures = []


def value(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        failures.append(f"{where}: '{text}' is not a figure")
        return None


def read_table(path):
    if not os.path.isfile(path):
        failures.append(f"{path} does not exist")
        return []
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        failures.append(f"{path} holds no rows")
    return rows


# {(kind, name, check): (slack, arrival)} of a views_check.tcl session
def read_session(folder):
    path = os.path.join(folder, "figures.tsv")
    figures = {}
    for row in read_table(path):
        key = (row.get("kind"), row.get("name"), row.get("check"))
        where = f"{path}: {' '.join(str(part) for part in key)}"
        slack = value(row.get("slack"), where + " slack")
        arrival = value(row.get("arrival"), where + " arrival") if key[0] == "pin" else None
        figures[key] = (slack, arrival, row.get("startpoint"), row.get("endpoint"))
    return figures


# {(check, clock): worst} of a flat timing run, with "all" the least
def read_flat_run(folder):
    path = os.path.join(folder, "timing.tsv")
    worst = {}
    for row in read_table(path):
        slack = value(row.get("worst"), f"{path}: {row.get('check')} {row.get('clock')}")
        if slack is None:
            continue
        for clock in (row["clock"], "all"):
            key = (row["check"], clock)
            worst[key] = min(worst.get(key, slack), slack)
    return worst


# {(pin, side, edge): ps} of every min or max_clock_tree_path arc of a model
def read_clock_tree_arcs(path):
    arcs = {}
    if not os.path.isfile(path):
        failures.append(f"{path} does not exist")
        return arcs
    pin = None
    pin_depth = None
    kind = None
    edge = None
    depth = 0
    timing_depth = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                pin, pin_depth = match.group(1), depth
            elif re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                kind, timing_depth = None, depth
            elif re.match(r"\s*timing_type\s*:", line):
                kind = re.match(r"\s*timing_type\s*:\s*([\w]+)", line).group(1)
            elif re.match(r"\s*cell_(rise|fall)\s*\(", line):
                edge = re.match(r"\s*cell_(rise|fall)", line).group(1)
            elif re.match(r"\s*values\s*\(", line) and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;', line)
                where = f"{path}:{number}: {kind} {edge} of {pin}"
                if not match or pin is None or edge is None:
                    failures.append(f"{where}: '{line.strip()}' is not read")
                    continue
                key = (pin, kind[:3], edge)
                if key in arcs:
                    failures.append(f"{where}: a second such arc")
                arcs[key] = value(match.group(1), where)
                edge = None
            depth += line.count("{") - line.count("}")
            if kind is not None and depth <= timing_depth:
                kind = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if not arcs:
        failures.append(f"{path}: no clock tree arc")
    return arcs


# {(port, side, edge): (ps, pin, registers, clock)} of a views_latency.tcl session
def read_latencies(folder):
    path = os.path.join(folder, "latencies.tsv")
    latencies = {}
    for row in read_table(path):
        key = (row.get("port"), row.get("side"), row.get("edge"))
        where = f"{path}: {' '.join(str(part) for part in key)}"
        if key[1] not in ("min", "max") or key[2] not in ("rise", "fall"):
            failures.append(f"{where}: not a side and edge")
            continue
        latencies[key] = (value(row.get("latency"), where), row.get("pin"), row.get("registers"), row.get("clock"))
    return latencies


def cell(number, width=9):
    return "-".rjust(width) if number is None else f"{number:>{width}.1f}"


def apart(first, second):
    return None if first is None or second is None else first - second


lines = []
if arguments.runs:
    lines += ["The top timed on the lane's Liberty view against flat timing, func mode (ps).",
              "Apart is view less flat; a positive figure means the view is the more optimistic."]
if arguments.top_run or arguments.lane_run:
    lines.append(f"Top from {arguments.top_run or 'an unnamed run'}, lane from {arguments.lane_run or 'an unnamed run'}.")
lines.append("SRAM views are typical only, so every figure is an estimate.")
lines.append("")

worst_header = f"{'corner':<6} {'check':<6} {'clock':<9} {'view':>9} {'flat':>9} {'apart':>9}"
worst_rows = [worst_header, "-" * len(worst_header)]
pin_header = (f"{'corner':<6} {'check':<6} {'lane pin':<22} {'view':>9} {'flat':>9} {'apart':>9}"
              f" {'arr view':>9} {'arr flat':>9} {'apart':>9}")
pin_rows = [pin_header, "-" * len(pin_header)]
paths = []

for argument in arguments.runs:
    match = re.fullmatch(r"(SS|TT|FF)=([^,]+),([^,]+),([^,]+)", argument)
    if not match:
        raise SystemExit(f"FAIL: '{argument}' is not CORNER=VIEW,FLAT,TIMING")
    corner, view_folder, flat_folder, timing_folder = match.groups()
    view = read_session(view_folder)
    flat = read_session(flat_folder)
    timing = read_flat_run(timing_folder)
    inputs = read_inputs(view_folder)
    lines.append(f"{corner} lane view: {inputs.get('CHECK_LANE_LIB', 'not recorded')}")

    # Drivers that miss parasitics on some or all of their loads
    counts = []
    for name, figures in (("view", view), ("flat", flat)):
        for kind in ("unannotated", "partial"):
            key = ("annotation", kind, "-")
            if key not in figures:
                failures.append(f"{corner}: no count of {kind} drivers in the {name} session")
            count = figures.get(key, (None,))[0]
            counts.append(f"{name} {kind} {'-' if count is None else int(count)}")
    lines.append(f"{corner} drivers without parasitics to all loads: " + ", ".join(counts))

    # Worst slack per capture clock
    for check in ("setup", "hold"):
        for clock in CLOCKS:
            key = ("worst", clock, check)
            for name, figures in (("view", view), ("own flat", flat)):
                if key not in figures:
                    failures.append(f"{corner} {check} {clock}: no worst slack in the {name} session")
            if (check, clock) not in timing:
                failures.append(f"{corner} {check} {clock}: no worst slack in {timing_folder}")
            view_slack = view.get(key, (None,))[0]
            flat_slack = timing.get((check, clock))
            own_slack = flat.get(key, (None,))[0]
            if own_slack is not None and flat_slack is not None and abs(own_slack - flat_slack) > FLAT_AGREEMENT_PS:
                failures.append(f"{corner} {check} {clock}: own flat session {own_slack:.2f} ps against "
                                f"{flat_slack:.2f} ps in {timing_folder}, so their inputs differ")
            worst_rows.append(f"{corner:<6} {check:<6} {clock:<9} {cell(view_slack)} {cell(flat_slack)} "
                              f"{cell(apart(view_slack, flat_slack))}")

    # Paths through lane pins
    pins = sorted({key[1] for figures in (view, flat) for key in figures if key[0] == "pin"})
    if not pins:
        failures.append(f"{corner}: no lane pin was timed")
    for pin in pins:
        for check in ("setup", "hold"):
            key = ("pin", pin, check)
            for name, figures in (("view", view), ("flat", flat)):
                if key not in figures:
                    failures.append(f"{corner} {check} {pin}: missing in the {name} session")
            view_slack, view_arrival, start, end = view.get(key, (None, None, "none", "none"))
            flat_slack, flat_arrival, flat_start, flat_end = flat.get(key, (None, None, "none", "none"))
            pin_rows.append(f"{corner:<6} {check:<6} {pin:<22} {cell(view_slack)} {cell(flat_slack)} "
                            f"{cell(apart(view_slack, flat_slack))} {cell(view_arrival)} {cell(flat_arrival)} "
                            f"{cell(apart(view_arrival, flat_arrival))}")
            paths.append(f"{corner} {check} {pin}: view {start} -> {end}; flat {flat_start} -> {flat_end}")

if arguments.runs:
    lines += [""] + worst_rows + ["", "Worst path through each lane pin. The view's arrival is at the pin, the flat",
                                  "one at the lane's cell next to it.", ""] + pin_rows
    lines += ["", "Paths:"] + paths

# Clock tree arcs of each model against the registers' latencies
arc_header = (f"{'level':<9} {'corner':<6} {'port':<10} {'edge':<5} {'side':<4} {'model':>9} {'session':>9} "
              f"{'apart':>9}  register")
arc_rows = [arc_header, "-" * len(arc_header)]
for argument in arguments.arcs:
    match = re.fullmatch(r"(\w+):(SS|TT|FF)=([^,]+),([^,]+)", argument)
    if not match:
        raise SystemExit(f"FAIL: '{argument}' is not LEVEL:CORNER=MODEL_LIB,LATENCY_FOLDER")
    level, corner, model_path, latency_folder = match.groups()
    arcs = read_clock_tree_arcs(model_path)
    latencies = read_latencies(latency_folder)
    lines.append(f"{level} {corner} model: {model_path}; latencies: {latency_folder}")
    ports = sorted({key[0] for key in latencies} | {key[0] for key in arcs})
    if not latencies:
        failures.append(f"{level} {corner}: the session gave no latency")
    for port in ports:
        for edge in ("rise", "fall"):
            for side in ("min", "max"):
                key = (port, side, edge)
                where = f"{level} {corner} {port} {side}_clock_tree_path {edge}"
                arc = arcs.get(key)
                latency, pin, registers, clock = latencies.get(key, (None, "none", "-", "-"))
                if key not in arcs:
                    failures.append(f"{where}: no arc in the model")
                if key not in latencies:
                    failures.append(f"{where}: no register latency in the session")
                gap = apart(arc, latency)
                if gap is not None and abs(gap) > ARC_TOLERANCE_PS:
                    failures.append(f"{where}: {arc:.1f} ps in the model against {latency:.1f} ps at {pin}, "
                                    f"{gap:+.1f} ps apart (tolerance {ARC_TOLERANCE_PS:.0f} ps)")
                arc_rows.append(f"{level:<9} {corner:<6} {port:<10} {edge:<5} {side:<4} {cell(arc)} {cell(latency)} "
                                f"{cell(gap)}  {pin} ({registers} registers)")
            low, high = arcs.get((port, "min", edge)), arcs.get((port, "max", edge))
            if low is not None and high is not None and high < low:
                failures.append(f"{level} {corner} {port} {edge}: max_clock_tree_path {high:.1f} ps lies below "
                                f"min_clock_tree_path {low:.1f} ps")
if arguments.arcs:
    lines += ["", "Clock tree arcs of each model against the earliest and latest register latency of a",
              "session of the same layout, libraries, parasitics and SDC (the top linked flat with the",
              f"lane's netlist). Apart is model less session; tolerance {ARC_TOLERANCE_PS:.0f} ps.", ""] + arc_rows
lines += [""] + failures
lines.append("views-check: " + ("FAIL" if failures else "PASS"))
write_report(arguments.report, lines)
raise SystemExit(1 if failures else 0)
