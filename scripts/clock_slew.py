#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_slew.py: slew at every clock tree pin against its limit
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re

from clock_sinks import number, plain_name, read_inputs, read_rows, write_report

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--typical-limit", type=float, help="limit at register clock pins at TT (ps)")
parser.add_argument("runs", nargs="+", help="DESIGN:MODE:CORNER=FOLDER of a clock dump")
arguments = parser.parse_args()


def sdc_limits(folder):
    """Clock name pattern to the SDC's set_max_transition -clock_path (ps)."""
    path = os.path.join(folder, "sdc_limit.txt")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: {path} does not exist")
    limits = {}
    with open(path) as text:
        for line in text:
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", line)
            clocks = re.search(r"get_clocks\s+\{?([^}\]]*)", line)
            if not value or not clocks:
                raise SystemExit(f"FAIL: {path}: cannot read '{line.strip()}'")
            for clock in clocks.group(1).split():
                limits[clock] = float(value.group(1))
    return limits


lines = ["Clock tree pin slew (ps): buffers, gates, macro and register clock pins, ports."]
if arguments.typical_limit is not None:
    lines.append(f"At TT, register clock pins are also held to {arguments.typical_limit:.1f} ps (spec).")
lines.append("")
header = f"{'design':<10} {'mode':<6} {'corner':<6} {'clock':<10} {'pins':>6} {'worst':>7} {'limit':>7} {'from':<8} {'over':>5}  result"
rows = [header, "-" * len(header)]
failures = []
notes = []
worst_pins = []

for argument in arguments.runs:
    match = re.fullmatch(r"([\w.]+):(\w+):(SS|TT|FF)=(.+)", argument)
    if not match:
        raise SystemExit(f"FAIL: '{argument}' is not DESIGN:MODE:CORNER=FOLDER")
    design, mode, corner, folder = match.groups()
    for name, value in read_inputs(folder).items():
        notes.append(f"{design} {mode} {corner} {name}: {value}")
    limits = sdc_limits(folder)
    if not limits:
        notes.append(f"{design} {mode} {corner}: the SDC sets no set_max_transition -clock_path, "
                     "so pins are held to Liberty's max_transition")

    path = os.path.join(folder, "tree.tsv")
    per_clock = {}
    tree_pins = set()
    for row in read_rows(path):
        tree_pins.add(row["pin"])
        for clock in row["clocks"].split(","):
            per_clock.setdefault(clock, []).append(row)

    # Register clock pins at TT
    registers = set()
    if corner == "TT":
        sinks_path = os.path.join(folder, "sinks.tsv")
        registers = {row["pin"] for row in read_rows(sinks_path) if row["kind"] == "register"}
        unmatched = sorted(registers - tree_pins)
        if not registers:
            failures.append(f"{design} {mode} {corner}: {sinks_path} lists no register clock pins")
        if unmatched:
            failures.append(f"{design} {mode} {corner}: {len(unmatched)} register clock pins have no slew, "
                            f"{plain_name(unmatched[0])} the first")
        if arguments.typical_limit is None:
            failures.append(f"{design} {mode} {corner}: no typical limit was given for register clock pins")

    for clock, pins in sorted(per_clock.items()):
        sdc_limit = next((value for pattern, value in limits.items() if fnmatch.fnmatchcase(clock, pattern)), None)
        over = []
        missing = []
        unlimited = 0
        worst = max(pins, key=lambda row: number(row["slew"], path))
        worst_limit = None
        for row in pins:
            slew = number(row["slew"], path)
            if sdc_limit is not None:
                limit = sdc_limit
            elif row["limit"] != "-":
                limit = number(row["limit"], path)
            elif row["kind"] == "cell":
                missing.append(plain_name(row["pin"]))
                continue
            else:
                unlimited += 1
                continue
            if row is worst:
                worst_limit = limit
            if slew > limit:
                over.append((slew - limit, plain_name(row["pin"]), slew, limit))
        source = "SDC" if sdc_limit is not None else "Liberty"
        verdict = "FAIL" if over or missing else "PASS"
        limit_text = "-" if worst_limit is None else f"{worst_limit:.1f}"
        rows.append(f"{design:<10} {mode:<6} {corner:<6} {clock:<10} {len(pins):>6} "
                    f"{number(worst['slew'], path):>7.1f} {limit_text:>7} {source:<8} {len(over):>5}  {verdict}")
        worst_pins.append(f"{design} {mode} {corner} {clock}: worst at {plain_name(worst['pin'])}")
        if unlimited:
            notes.append(f"{design} {mode} {corner} {clock}: {unlimited} port or SRAM pins have no slew limit")
        if missing:
            failures.append(f"{design} {mode} {corner} {clock}: no slew limit was read for {len(missing)} cell pins, "
                            f"{missing[0]} the first")
        for excess, pin, slew, limit in sorted(over, reverse=True)[:5]:
            failures.append(f"{design} {mode} {corner} {clock}: {pin} {slew:.1f} ps over {limit:.1f} ps")
        if len(over) > 5:
            failures.append(f"{design} {mode} {corner} {clock}: {len(over) - 5} more pins over")

        # Typical limit at register clock pins
        clocked = [row for row in pins if row["pin"] in registers]
        if not clocked or arguments.typical_limit is None:
            continue
        limit = arguments.typical_limit
        worst = max(clocked, key=lambda row: number(row["slew"], path))
        over = sorted(((number(row["slew"], path), plain_name(row["pin"])) for row in clocked
                       if number(row["slew"], path) > limit), reverse=True)
        verdict = "FAIL" if over else "PASS"
        rows.append(f"{design:<10} {mode:<6} {corner:<6} {clock:<10} {len(clocked):>6} "
                    f"{number(worst['slew'], path):>7.1f} {limit:>7.1f} {'spec':<8} {len(over):>5}  {verdict}")
        worst_pins.append(f"{design} {mode} {corner} {clock} registers: worst at {plain_name(worst['pin'])}")
        for slew, pin in over[:5]:
            failures.append(f"{design} {mode} {corner} {clock}: register {pin} {slew:.1f} ps "
                            f"over the typical limit {limit:.1f} ps")
        if len(over) > 5:
            failures.append(f"{design} {mode} {corner} {clock}: {len(over) - 5} more register pins over")

lines += notes + [""] + rows + [""] + worst_pins + [""] + failures
lines.append("clock-slew: " + ("FAIL" if failures else "PASS"))
write_report(arguments.report, lines)
raise SystemExit(1 if failures else 0)
