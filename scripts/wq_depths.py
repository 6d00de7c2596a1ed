#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wq_depths.py: top testbench at each write queue depth
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/txs_pkg.sv"
DEPTH_LINE = re.compile(r"^(\s*localparam\s+int\s+WQ_DEPTH\s*=\s*)\d+;", re.MULTILINE)
GRAY_FUNCTION = re.compile(r"^[ \t]*function automatic logic \[3:0\] wq_gray\b.*?^[ \t]*endfunction[ \t]*\n",
                           re.MULTILINE | re.DOTALL)
MODELS = ["scripts/power_icg.sv", "models/fakeram7_256x256.sv", "models/fakeram7_128x64.sv",
          "models/fakeregfile_64x64.sv"]
ERROR_LINE = re.compile(r"%Error|Assertion failed|BENCH FAIL")

# Warnings, start values and optimization as in the sign-off bench build
VERILATOR = ["verilator", "--cc", "--main", "--exe", "--build", "--timing", "--prefix", "Vbench", "-o", "bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]


class DepthError(Exception):
    pass


def package_copy(work, depth, gray):
    """The package at one depth, optionally with a kept wq_gray in place of its own."""
    text = (ROOT / PACKAGE).read_text()
    text, count = DEPTH_LINE.subn(rf"\g<1>{depth};", text)
    if count != 1:
        raise DepthError(f"{PACKAGE}: {count} WQ_DEPTH lines, one expected")
    if gray:
        replacement = (ROOT / gray).read_text()
        text, count = GRAY_FUNCTION.subn(lambda match: replacement, text)
        if count != 1:
            raise DepthError(f"{PACKAGE}: {count} wq_gray functions, one expected")
    target = work / "txs_pkg.sv"
    target.write_text(text)
    return target


def build(work, depth, design, gray, threads):
    bench = design["bench"]
    work.mkdir(parents=True, exist_ok=True)
    package = package_copy(work, depth, gray)
    sources = [str(ROOT / name) for name in MODELS]
    sources += [str(package) if name == PACKAGE else str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in bench["files"]]
    command = VERILATOR + ["-j", str(threads), "--timescale", bench.get("timescale", "1ns/1ps"),
                           "--top-module", bench["top"], "--Mdir", str(work / "obj"),
                           f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}"] + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work / "build.log").write_text(" ".join(command) + "\n\n" + result.stdout + result.stderr)
    program = work / "obj" / "bench"
    if result.returncode != 0 or not program.is_file():
        raise DepthError(f"depth {depth}: Verilator build failed, log {work / 'build.log'}")
    return program, time.time() - started


def run(program, work, plusargs, period_ns, timeout):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = work / f"{name}.log"
    command = [str(program), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntimeout after {timeout} s\n"
        code = None
    seconds = time.time() - started
    log.write_text(" ".join(command) + "\n\n" + output)

    # Verilator's closing report follows the bench's last line.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not errors
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if code is None:
        errors.append(f"timeout after {timeout} s")
    elif code != 0 and not errors:
        errors.append(f"exit status {code}")
    elif not passed and not errors:
        errors.append(f"last line: {lines[-1] if lines else '(none)'}")
    return {"name": name, "passed": passed, "seconds": seconds, "figures": figures, "errors": errors, "log": log}


def bench_goals():
    """Goals on the bench's figures, from the top's limits."""
    limits = tomllib.loads((ROOT / "signoff/txs.limits.toml").read_text())
    goals = []
    for goal in limits.get("goal", []):
        if goal["figure"].startswith("bench_"):
            goals.append((goal["figure"].removeprefix("bench_"), goal.get("min"), goal.get("max")))
    return goals


def judge_goals(runs, goals):
    """The workload's figures against the goals, as sign-off reads them."""
    misses = []
    for figure, low, high in goals:
        sources = [run for run in runs if "workload" in run["name"] and figure in run["figures"]]
        sources = sources or [run for run in runs if figure in run["figures"]]
        if not sources:
            misses.append(f"{figure}: no run prints it")
            continue
        value = sources[0]["figures"][figure]
        if (low is not None and value < low) or (high is not None and value > high):
            bound = f"at least {low:g}" if low is not None and value < low else f"at most {high:g}"
            misses.append(f"{figure} {value:g} in {sources[0]['name']}, {bound}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Run the top testbench at each write queue depth.")
    parser.add_argument("--work", default="build/wq")
    parser.add_argument("--report", default=None, help="default: WORK/wq_depths.txt")
    parser.add_argument("--depths", default="2,3,4,5,6")
    parser.add_argument("--tests", default=None, help="plusargs entries separated by commas; default: design.json's")
    parser.add_argument("--more-tests", default=None, help="plusargs entries run after design.json's")
    parser.add_argument("--gray", default=None, help="file whose wq_gray replaces the package's own")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    report = Path(args.report) if args.report else work / "wq_depths.txt"
    report = report if report.is_absolute() else ROOT / report
    depths = [int(depth) for depth in args.depths.split(",")]
    started = time.time()
    lines = ["Write queue depths", ""]
    passed = True

    try:
        design = json.loads((ROOT / "design.json").read_text())
        tests = args.tests.split(",") if args.tests else list(design["bench"]["plusargs"])
        tests += args.more_tests.split(",") if args.more_tests else []
        period_ns = design["clocks"][0]["period_ns"]
        goals = [] if args.tests else bench_goals()
        if args.gray:
            lines.append(f"wq_gray taken from {args.gray}")
        lines.append("runs: " + " ".join(tests))
        lines.append("goals on the workload run: " + (", ".join(
            f"{figure} {'>= ' + format(low, 'g') if low is not None else '<= ' + format(high, 'g')}"
            for figure, low, high in goals) or "none"))
        lines.append("")
        header = f"{'depth':>5}  {'run':<22} {'result':<6} {'seconds':>7}  {'stall cycles':>12}  {'line rate %':>11}"
        summary = ["", f"{'depth':>5}  {'build s':>7}  {'runs passed':>11}  {'stall cycles':>12}  {'line rate %':>11}  result"]
        table = [header]

        # Two depths at a time, so one builds while the other's Verilator
        # front end, which is single-threaded, runs.
        parallel = 2 if args.threads >= 4 and len(depths) > 1 else 1
        share = args.threads // parallel

        def one_depth(depth):
            folder = work / f"depth{depth}"
            if folder.exists():
                shutil.rmtree(folder)
            try:
                program, build_seconds = build(folder, depth, design, args.gray, share)
            except DepthError as error:
                return None, [], str(error)
            with ThreadPoolExecutor(max_workers=share) as pool:
                runs = list(pool.map(lambda test: run(program, folder, test, period_ns, args.timeout), tests))
            return build_seconds, runs, None

        with ThreadPoolExecutor(max_workers=parallel) as pool:
            results = list(pool.map(one_depth, depths))

        for depth, (build_seconds, runs, failure) in zip(depths, results):
            if failure:
                table.append(f"{depth:>5}  {failure}")
                summary.append(f"{depth:>5}  {'-':>7}  {'-':>11}  {'-':>12}  {'-':>11}  FAIL")
                passed = False
                continue
            misses = judge_goals(runs, goals)
            depth_passed = all(item["passed"] for item in runs) and not misses
            passed = passed and depth_passed

            for item in runs:
                stalls = item["figures"].get("ingest_stall_cycles")
                rate = item["figures"].get("egress_line_rate_pct")
                table.append(f"{depth:>5}  {item['name']:<22} {'pass' if item['passed'] else 'FAIL':<6} "
                             f"{item['seconds']:>7.1f}  {'' if stalls is None else f'{stalls:g}':>12}  "
                             f"{'' if rate is None else f'{rate:.2f}':>11}")
                for error in item["errors"][:3]:
                    table.append(f"{'':>7}{error}")
            for miss in misses:
                table.append(f"{'':>7}goal missed: {miss}")
            workload = next((item for item in runs if "workload" in item["name"]), runs[0])
            stalls = workload["figures"].get("ingest_stall_cycles")
            rate = workload["figures"].get("egress_line_rate_pct")
            summary.append(f"{depth:>5}  {build_seconds:>7.0f}  {sum(item['passed'] for item in runs):>5} of {len(runs):<3}  "
                           f"{'-' if stalls is None else f'{stalls:g}':>12}  {'-' if rate is None else f'{rate:.2f}':>11}  "
                           f"{'pass' if depth_passed else 'FAIL'}")
        lines += table + summary
    except (DepthError, OSError, subprocess.SubprocessError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        lines.append(f"error: {error}")
        passed = False

    lines.append("")
    lines.append(f"WQ DEPTHS {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
