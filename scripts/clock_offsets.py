#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_offsets.py: scheduled clock offsets against their intent
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import statistics

from clock_sinks import (OFFSET_MAX_PS, OFFSET_TOLERANCE_PS, SCHEDULED_REGISTERS, clock_limits,
                         parse_run, read_inputs, read_offsets, read_sinks, scheduled_pins,
                         skew_by_clock, unscheduled, write_report)

parser = argparse.ArgumentParser()
parser.add_argument("--offsets", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--doc", required=True)
parser.add_argument("--run", default="", help="the run that the figures come from, named in the document")
parser.add_argument("runs", nargs=2, help="flat:SS=FOLDER flat:FF=FOLDER")
arguments = parser.parse_args()

offsets = read_offsets(arguments.offsets)
failures = []
lines = [f"Scheduled clock offsets (ps) from {arguments.offsets}.",
         "Nominal is the mean arrival of the clock's unscheduled register sinks in the same level.", ""]

for offset in offsets:
    for corner in ("SS", "FF"):
        if abs(offset.intent(corner)) > OFFSET_MAX_PS:
            failures.append(f"{offset.pins}: {corner} intent {offset.intent(corner):.0f} ps is over {OFFSET_MAX_PS:.0f} ps")

# ---------------------------------------------------------------------------
# Achieved offsets at each corner
# ---------------------------------------------------------------------------

if sorted(parse_run(argument)[1] for argument in arguments.runs) != ["FF", "SS"]:
    raise SystemExit("FAIL: the offsets are measured at SS and at FF")

estimate = False
achieved = {offset.pins: {} for offset in offsets}
counts = {offset.pins: {} for offset in offsets}

for argument in arguments.runs:
    design, corner, folder = parse_run(argument)
    inputs = read_inputs(folder)
    for name, value in inputs.items():
        lines.append(f"{corner} {name}: {value}")
    if "none" in (inputs.get("TOP_SPEF"), inputs.get("LANE_SPEF")) or inputs.get("CLOCK_TREE_BUILT") == "0":
        estimate = True
    sinks = read_sinks(folder, "top")
    matched = scheduled_pins(sinks, offsets)
    free = unscheduled(sinks, matched)

    nominal = {}
    for sink in free:
        if sink.kind == "register":
            for clock in sink.clocks:
                nominal.setdefault((clock, sink.level), []).append(sink.middle)
    nominal = {key: statistics.fmean(values) for key, values in nominal.items()}

    for offset in offsets:
        found = matched[offset.pins]
        counts[offset.pins][corner] = len(found)
        if not found:
            failures.append(f"{offset.pins}: matches no sink of {offset.clock} at {corner}")
            continue
        values = []
        misses = []
        for sink in found:
            if sink.kind != "macro" and not fnmatch.fnmatchcase(sink.pin, SCHEDULED_REGISTERS + "/*"):
                failures.append(f"{sink.pin}: neither an SRAM clock pin nor a next-read loop flop")
            key = (offset.clock, sink.level)
            if key not in nominal:
                failures.append(f"{sink.pin}: {offset.clock} has no unscheduled register in {sink.level}")
                continue
            value = sink.middle - nominal[key]
            values.append(value)
            if abs(value - offset.intent(corner)) > OFFSET_TOLERANCE_PS:
                misses.append(f"{sink.pin}: {corner} offset {value:.1f} ps against {offset.intent(corner):.0f} ps")
        failures += misses[:5]
        if len(misses) > 5:
            failures.append(f"{offset.pins}: {len(misses) - 5} more pins miss their {corner} intent")
        if values:
            achieved[offset.pins][corner] = (min(values), max(values))

    # Sinks outside the table stay within the clock's skew limit
    for clock, (early, late) in sorted(skew_by_clock(free).items()):
        skew_limit = clock_limits(clock)[1]
        spread = late.middle - early.middle
        lines.append(f"{corner} {clock}: unscheduled sinks spread {spread:.1f} ps (limit {skew_limit:.0f})")
        if spread > skew_limit:
            failures.append(f"{corner} {clock}: unscheduled sinks spread {spread:.1f} ps, {early.pin} to {late.pin}")

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def span(values):
    return "-" if values is None else f"{values[0]:.1f} / {values[1]:.1f}"


table = [["Pins", "Count", "SS intent", "SS achieved", "FF intent", "FF achieved", "Reason"]]
for offset in offsets:
    count = max(counts[offset.pins].values(), default=0)
    table.append([offset.pins, str(count), f"{offset.ss_ps:.0f}", span(achieved[offset.pins].get("SS")),
                  f"{offset.ff_ps:.0f}", span(achieved[offset.pins].get("FF")), offset.reason])
widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]


def table_line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


rule = "  ".join("=" * width for width in widths)
lines += [""] + [table_line(table[0]), rule] + [table_line(row) for row in table[1:]] + [""] + failures
lines.append("clock-offsets: " + ("FAIL" if failures else "PASS"))

doc = [
    ".. ---------------------------------------------------------------------------",
    ".. offsets.rst: scheduled clock offsets, written by scripts/clock_offsets.py",
    ".. ---------------------------------------------------------------------------",
    "",
    "=================================",
    "Maas-Ymir TXS Clock Offsets",
    "=================================",
    "",
    "The clock pins below are built early or late on purpose. Each offset is the",
    "clock arrival at the pin less the nominal, which is the mean arrival of the",
    "same clock's unscheduled register sinks in the same level. Arrivals are the",
    "mean of early and late, read on the flat netlists of both levels at the slow",
    "(SS) and fast (FF) corners. Negative offsets are early. The achieved columns",
    "give the least and the greatest offset over the pins of a row, in ps. Each",
    "pin must lie within 20 ps of its intent at both corners.",
    "",
] + ([
    "These figures were read without extracted parasitics or with ideal clocks,",
    "so they are estimates.",
    "",
] if estimate else []) + [
] + ([
    f"The figures come from {arguments.run}.",
    "",
] if arguments.run else []) + [
    "The offsets of the design are listed below.",
    "",
    rule,
    table_line(table[0]),
    rule,
] + [table_line(row) for row in table[1:]] + [rule, ""]
with open(arguments.doc, "w") as text:
    text.write("\n".join(doc))

write_report(arguments.report, lines)
raise SystemExit(1 if failures else 0)
