#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_check.py: the top on the lane's view against flat timing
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
parser.add_argument("runs", nargs="+", help="CORNER=VIEW_FOLDER,FLAT_FOLDER,TIMING_FOLDER")
arguments = parser.parse_args()

# Own flat figures must equal the flat timing run's to the rounding of its
# table, or the two sessions did not read the same design.
FLAT_AGREEMENT_PS = 0.05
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


def cell(number, width=9):
    return "-".rjust(width) if number is None else f"{number:>{width}.1f}"


def apart(first, second):
    return None if first is None or second is None else first - second


lines = ["The top timed on the lane's Liberty view against flat timing, func mode (ps).",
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

lines += [""] + worst_rows + ["", "Worst path through each lane pin. The view's arrival is at the pin, the flat",
                              "one at the lane's cell next to it.", ""] + pin_rows
lines += ["", "Paths:"] + paths + [""] + failures
lines.append("views-check: " + ("FAIL" if failures else "PASS"))
write_report(arguments.report, lines)
raise SystemExit(1 if failures else 0)
