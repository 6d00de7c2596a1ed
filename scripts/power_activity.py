#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_activity.py: RTL activity windows and netlist annotation
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

MIN_MAPPED_PCT = 95.0


def fail(message):
    sys.exit(f"power_activity: {message}")


# ---------------------------------------------------------------------------
# Verilator configuration
# ---------------------------------------------------------------------------

def write_config(arguments):
    bench = json.loads(Path("design.json").read_text())["bench"]
    top_file = next((name for name in bench["files"] if Path(name).stem == bench["top"]), None)
    if top_file is None:
        fail(f"no bench file holds {bench['top']}")

    # Tracing any line of the testbench stops Verilator 5.046 with an
    # internal error in V3Localize on its fork blocks, so the bench is not
    # traced. The lines of the design instance stay traced, because a scope
    # whose instance line is not traced loses every signal inlined into it.
    lines = Path(top_file).read_text().splitlines()
    first = next((n for n, line in enumerate(lines, 1) if re.match(r"\s*txs\s+dut\s*\(", line)), None)
    if first is None:
        fail(f"{top_file} has no instance txs dut")
    last = next(n for n, line in enumerate(lines[first - 1:], first) if line.strip() == ");")

    text = ["`verilator_config"]
    for name in bench["files"]:
        if name != top_file:
            text.append(f'tracing_off -file "*{name}"')
    text.append(f'tracing_off -file "*{top_file}" -lines 1-{first - 1}')
    text.append(f'tracing_off -file "*{top_file}" -lines {last + 1}-{len(lines)}')
    text.append('public_flat_rd -module "txs_tb" -var "count_stalls"')
    Path(arguments.output).write_text("\n".join(text) + "\n")


# ---------------------------------------------------------------------------
# Window from the untraced run
# ---------------------------------------------------------------------------

def read_run(path):
    lines = Path(path).read_text().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path} does not end in BENCH PASS")
    figures = {}
    for line in lines:
        match = re.match(r"(FIGURE|POWER) (\w+) ([0-9.]+)$", line)
        if match:
            figures[match.group(2)] = float(match.group(3))
    return figures


IDLE_WINDOWS = {
    "slot": ("slot_start_ns", "slot_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}


def write_window(arguments):
    figures = read_run(arguments.log)
    keys = IDLE_WINDOWS.get(arguments.test, ("load_start_ns", "load_stop_ns"))
    if any(key not in figures for key in keys):
        fail(f"{arguments.log} has no {keys[0]} and {keys[1]}")
    start, stop = (figures[key] for key in keys)
    if stop <= start:
        fail(f"{arguments.log}: window {start} to {stop} ns is empty")

    # The load span opens with the pipelines filling and ends with them
    # draining, so only its middle half is taken. An idle window is taken
    # whole, because the slot's window holds exactly two symbol periods from
    # a strobe and a trimmed one would weigh the walks unevenly.
    if arguments.test not in IDLE_WINDOWS:
        start, stop = start + 0.25 * (stop - start), start + 0.75 * (stop - start)
    Path(arguments.output).write_text(f"{start:.3f} {stop:.3f}\n")


# ---------------------------------------------------------------------------
# SAIF of the traced run
# ---------------------------------------------------------------------------

ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


def read_saif(path, scope):
    """Nets under scope, keyed by dotted path with escapes removed."""
    nets = {}
    stack = []
    inside = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
        elif line == "(NET":
            inside = True
        elif line == ")":
            if inside:
                inside = False
            elif stack:
                stack.pop()
        elif inside:
            match = ENTRY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line}")
            if stack[:len(scope)] == scope:
                name = ".".join(stack[len(scope):] + [match.group(1).replace("\\", "")])
                nets[name] = (int(match.group(3)), int(match.group(4)))
        elif not (line.startswith("(") or line.startswith("//")):
            fail(f"{path}:{number}: unparsed line {line}")
    if not nets:
        fail(f"{path} has no nets under {'/'.join(scope)}")
    return nets


DECLARATION = re.compile(r'decl\w+\(c\+\d+,\d+,"([^"]+)",.*,\s*(-?\d+),\s*(-?\d+)\);$')


def read_offsets(directory):
    """Low bit of every vector that does not start at bit 0.

    The SAIF numbers the bits of a vector from 0 whatever its declared
    range, while the netlist keeps the declared index, so the offsets are
    taken from the trace declarations that Verilator wrote.
    """
    sources = sorted(Path(directory).glob("*__Trace__*__Slow.cpp"))
    if not sources:
        fail(f"{directory} holds no trace declarations")
    offsets = {}
    for source in sources:
        for line in source.read_text().splitlines():
            match = DECLARATION.search(line)
            if not match:
                continue
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            if msb < lsb:
                fail(f"{name} is declared ascending [{msb}:{lsb}], which the SAIF numbering hides")
            if offsets.setdefault(name, lsb) != lsb:
                fail(f"{name} is declared with low bits {offsets[name]} and {lsb} in different modules")
    return {name: lsb for name, lsb in offsets.items() if lsb}


def saif_name(name, offsets):
    match = re.fullmatch(r"(.*?)([^.\[\]]+)((\[\d+\])*)\[(\d+)\]", name)
    if not match or match.group(2) not in offsets:
        return name
    bit = int(match.group(5)) - offsets[match.group(2)]
    return f"{match.group(1)}{match.group(2)}{match.group(3)}[{bit}]"


def read_trace_window(path):
    figures = read_run(path)
    if "window_open_ps" not in figures or "window_close_ps" not in figures:
        fail(f"{path} shows no trace window")
    return figures["window_open_ps"], figures["window_close_ps"]


# ---------------------------------------------------------------------------
# Netlist annotation
# ---------------------------------------------------------------------------

def register_candidates(instance):
    """RTL names a flop may carry, most likely first."""
    name = instance.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    candidates = [name]

    # A register that shares a port's name carries a suffix in the flow
    match = re.fullmatch(r"(.*)_reg((\[\d+\])*)", name)
    if match:
        candidates.append(match.group(1) + match.group(2))
    if not name.endswith("]"):
        candidates.append(name + "[0]")
    return candidates


def annotate(arguments):
    scope = arguments.scope.split("/")
    nets = read_saif(arguments.saif, scope)
    offsets = read_offsets(arguments.declarations)
    opened, closed = read_trace_window(arguments.trace_log)
    duration = closed - opened
    if duration <= 0:
        fail(f"{arguments.trace_log}: empty trace window")

    def activity(name, inverted):
        high, toggles = nets[name]

        # Verilator counts a bit that is high when the trace opens as one
        # toggle, so a bit that stays high has that toggle removed.
        if high >= duration:
            toggles = 0
        duty = min(high / duration, 1.0)
        if inverted:
            duty = 1.0 - duty
        return toggles / duration, duty

    commands = []
    counts = {}
    unmatched = []
    for number, raw in enumerate(Path(arguments.targets).read_text().splitlines(), 1):
        fields = raw.split()
        if len(fields) != 4 or fields[0] not in ("register", "gate", "inferred", "macro", "port"):
            fail(f"{arguments.targets}:{number}: unparsed line {raw}")
        kind, instance, pin, inverted = fields
        if kind == "inferred":
            total, mapped = counts.get(kind, (0, 0))
            counts[kind] = (total + 1, 0)
            continue
        if kind == "register":
            candidates = register_candidates(instance)
        elif kind == "port":
            candidates = [instance.replace("\\", "")]
        else:
            # A gate clone from the tree stage shares its original's clock
            # and enable, so it takes the original's activity.
            original = re.sub(r"_clone_[0-9]+$", "", instance)
            candidates = [original.replace("\\", "") + "." + pin.replace("\\", "")]
        candidates = [saif_name(candidate, offsets) for candidate in candidates]
        found = next((candidate for candidate in candidates if candidate in nets), None)

        total, mapped = counts.get(kind, (0, 0))
        counts[kind] = (total + 1, mapped + (found is not None))
        if found is None:
            unmatched.append(f"{kind} {instance} {pin}")
            continue

        density, duty = activity(found, inverted == "1")
        target = instance if kind == "port" else f"{instance}/{pin}"
        option = "-input_ports" if kind == "port" else "-pins"
        commands.append(f"set_power_activity {option} {{{target}}} -density {density:.6e} -duty {duty:.6f}")

    Path(arguments.output).write_text("\n".join(commands) + "\n")

    lines = [f"window_ps {opened:.0f} {closed:.0f}"]
    for kind in ("register", "gate", "inferred", "macro", "port"):
        total, mapped = counts.get(kind, (0, 0))
        lines.append(f"{kind} {total} {mapped}")
    lines += [f"unmatched {entry}" for entry in unmatched]
    Path(arguments.summary).write_text("\n".join(lines) + "\n")

    # Registers and clock gates carry the activity that the timer
    # propagates, so a netlist that has drifted from the RTL names fails.
    for kind in ("register", "gate"):
        total, mapped = counts.get(kind, (0, 0))
        if total == 0:
            fail(f"{arguments.targets} lists no {kind}")
        if 100.0 * mapped / total < MIN_MAPPED_PCT:
            fail(f"only {mapped} of {total} {kind} outputs found in the RTL activity")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    config = commands.add_parser("config")
    config.add_argument("output")
    config.set_defaults(run=write_config)

    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("test")
    window.add_argument("output")
    window.set_defaults(run=write_window)

    mapping = commands.add_parser("annotate")
    mapping.add_argument("--saif", required=True)
    mapping.add_argument("--trace-log", required=True)
    mapping.add_argument("--scope", required=True)
    mapping.add_argument("--declarations", required=True)
    mapping.add_argument("--targets", required=True)
    mapping.add_argument("--output", required=True)
    mapping.add_argument("--summary", required=True)
    mapping.set_defaults(run=annotate)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
