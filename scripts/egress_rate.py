#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# egress_rate.py: egress line rate with a backlog of sections
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from wq_depths import ERROR_LINE, PACKAGE, ROOT, DepthError, build, run

CASES = [(1, 9000), (2, 9000), (3, 9000), (4, 9000), (5, 9000), (273, 64), (273, 1500), (273, 9000)]
TARGET_PCT = 100.0
FIGURES = ["section_busy_pct", "section_line_rate_pct", "section_frames", "section_bytes", "section_eth_cycles",
           "section_frame_min_bytes", "section_frame_max_bytes"]
DEPTH = re.compile(r"^\s*localparam\s+int\s+WQ_DEPTH\s*=\s*(\d+);", re.MULTILINE)
CASE_ARGS = re.compile(r"\+test=section_rate \+rate_prbs=(\d+) \+rate_mtu=(\d+)(\s|$)")
FIGURE = re.compile(r"FIGURE (\w+) (\S+)$")


def plusargs(case):
    prbs, mtu = case
    return f"+test=section_rate +rate_prbs={prbs} +rate_mtu={mtu}"


def label(case):
    prbs, mtu = case
    return f"{prbs} PRB{'' if prbs == 1 else 's'}, MTU {mtu}"


def read_log(path):
    """The case, figures and faults of one bench log, as the bench run judges them."""
    text = Path(path).read_text(errors="replace")
    command, _, output = text.partition("\n")
    match = CASE_ARGS.search(command)
    case = (int(match.group(1)), int(match.group(2))) if match else None

    # Verilator's closing report follows the bench's last line.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    faults = [line.strip() for line in lines if ERROR_LINE.search(line) or line.startswith("timeout after")]
    if not faults and (not lines or lines[-1].strip() != "BENCH PASS"):
        faults.append(f"no BENCH PASS, last line: {lines[-1].strip() if lines else '(none)'}")
    figures = {}
    for line in lines:
        found = FIGURE.match(line)
        if found:
            try:
                figures[found.group(1)] = float(found.group(2))
            except ValueError:
                faults.append(f"FIGURE {found.group(1)} is not a number: {found.group(2)}")
    return case, figures, faults


def judge(figures, faults):
    """Reasons for a case to fail, none if it reaches the target."""
    reasons = list(dict.fromkeys(faults))
    if figures:
        reasons += [f"no FIGURE {name}" for name in FIGURES if name not in figures]
    else:
        reasons.append("no FIGURE line")
    rate = figures.get("section_line_rate_pct")
    if rate is not None and rate < TARGET_PCT:
        reasons.append(f"line rate {rate:.2f}% is below the {TARGET_PCT:g}% target")
    return reasons


def run_cases(work, threads, timeout):
    """Builds the bench at the package's own depth and runs every case once."""
    design = json.loads((ROOT / "design.json").read_text())
    found = DEPTH.search((ROOT / PACKAGE).read_text())
    if not found:
        raise DepthError(f"{PACKAGE}: no WQ_DEPTH line")
    if work.exists():
        shutil.rmtree(work)
    program, build_seconds = build(work, int(found.group(1)), design, None, threads)
    period_ns = design["clocks"][0]["period_ns"]

    results = {}
    for case in CASES:
        outcome = run(program, work, plusargs(case), period_ns, timeout)
        _, figures, faults = read_log(outcome["log"])
        if not outcome["passed"] and not faults:
            faults += outcome["errors"]
        results[case] = (figures, faults, outcome["seconds"])
    return results, build_seconds


def read_cases(logs):
    """Every case from the given logs, one log a case."""
    results = {}
    errors = []
    for path in logs:
        case, figures, faults = read_log(path)
        if case not in CASES:
            errors.append(f"{path}: the command runs none of the cases")
        elif case in results:
            errors.append(f"{path}: a second log of {label(case)}")
        else:
            results[case] = (figures, faults, None)
    for case in CASES:
        results.setdefault(case, ({}, ["no log"], None))
    return results, errors


def main():
    parser = argparse.ArgumentParser(description="Measure the egress line rate with a backlog of sections.")
    parser.add_argument("--work", default="build/egress_rate")
    parser.add_argument("--report", default="build/reports/egress_rate.txt")
    parser.add_argument("--threads", type=int, default=2, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    parser.add_argument("--logs", nargs="+", default=None, help="judge these bench logs instead of running")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    report = Path(args.report)
    report = report if report.is_absolute() else ROOT / report
    started = time.time()
    lines = ["Egress rate with a backlog", "",
             "Streams 0 and 1 of every lane, written and closed before their strobe, egr_tready high.",
             "The line rate counts 24 bytes a frame of FCS, preamble and gap.", ""]
    passed = True

    try:
        if args.logs:
            results, errors = read_cases(args.logs)
            lines += [f"logs: {' '.join(args.logs)}"] + [f"error: {error}" for error in errors] + [""]
            passed = not errors
        else:
            results, build_seconds = run_cases(work, args.threads, args.timeout)
            lines += [f"bench built in {build_seconds:.0f} s on {args.threads} threads, runs in {args.work}", ""]

        header = f"{'case':<20} {'frame bytes':>12} {'busy %':>8} {'line rate %':>12} {'target %':>9} {'seconds':>8}  result"
        table = [header]
        reasons = []
        for case in CASES:
            figures, faults, seconds = results[case]
            failures = judge(figures, faults)
            passed = passed and not failures
            low = figures.get("section_frame_min_bytes")
            high = figures.get("section_frame_max_bytes")
            if low is None or high is None:
                frame = "-"
            else:
                frame = f"{low:g}" if low == high else f"{low:g} to {high:g}"
            busy = figures.get("section_busy_pct")
            rate = figures.get("section_line_rate_pct")
            table.append(f"{label(case):<20} {frame:>12} {'-' if busy is None else f'{busy:.2f}':>8} "
                         f"{'-' if rate is None else f'{rate:.2f}':>12} {TARGET_PCT:>9g} "
                         f"{'-' if seconds is None else f'{seconds:.1f}':>8}  {'FAIL' if failures else 'pass'}")
            reasons += [f"  {label(case)}: {reason}" for reason in failures[:4]]
        lines += table + ([""] + reasons if reasons else [])
    except (DepthError, OSError, subprocess.SubprocessError, KeyError, ValueError) as error:
        lines.append(f"error: {error}")
        passed = False

    lines.append("")
    lines.append(f"EGRESS RATE {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
