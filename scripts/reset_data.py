#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_data.py: asynchronously asserting resets used as register data
# ---------------------------------------------------------------------------

import argparse
import itertools
import json
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GATES = {
    "$_BUF_": ("A", lambda a: a),
    "$_NOT_": ("A", lambda a: 1 - a),
    "$_AND_": ("AB", lambda a, b: a & b),
    "$_NAND_": ("AB", lambda a, b: 1 - (a & b)),
    "$_OR_": ("AB", lambda a, b: a | b),
    "$_NOR_": ("AB", lambda a, b: 1 - (a | b)),
    "$_XOR_": ("AB", lambda a, b: a ^ b),
    "$_XNOR_": ("AB", lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": ("AB", lambda a, b: a & (1 - b)),
    "$_ORNOT_": ("AB", lambda a, b: a | (1 - b)),
    "$_MUX_": ("ABS", lambda a, b, s: b if s else a),
    "$_NMUX_": ("ABS", lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": ("ABC", lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": ("ABC", lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": ("ABCD", lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": ("ABCD", lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}

# Generic flops by kind and count of polarity letters
FLOPS = {
    ("DFF", 1): "C", ("DFF", 3): "CRV", ("DFFE", 2): "CE", ("DFFE", 4): "CRVE",
    ("SDFF", 3): "CRV", ("SDFFE", 4): "CRVE", ("SDFFCE", 4): "CRVE",
}

CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def build_netlist(design, libraries, work, threads):
    sources = [ROOT / name for name in design["files"]]
    models = [ROOT / name for name in libraries]
    missing = [str(name) for name in sources + models if not name.is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    script = [f"read_verilog -sv -lib {name}" for name in models]
    script += [
        f"read_slang -D SYNTHESIS --ignore-assertions --threads {threads} --top {design['top']} "
        + " ".join(str(name) for name in sources),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "memory",
        "opt -keepdc",
        "techmap",
        "opt -fast -keepdc",
        f"write_json {netlist}",
    ]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "netlist.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"yosys failed, see {work / 'yosys.log'}:\n{result.stderr[-2000:]}")
    return json.loads(netlist.read_text())["modules"][design["top"]]


def flop_pins(kind):
    """Polarity of each pin of a generic flop, or None for any other cell."""
    match = re.match(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_([NP01]+)_$", kind)
    if not match or (match.group(1), len(match.group(2))) not in FLOPS:
        return None
    pins = dict(zip(FLOPS[(match.group(1), len(match.group(2)))], match.group(2)))
    pins["kind"] = match.group(1)
    pins["async"] = match.group(1) in ("DFF", "DFFE") and "R" in pins
    return pins


def level(values, bit):
    value = values.get(bit, bit)
    return {0: 0, 1: 1, "0": 0, "1": 1}.get(value)


def asserted(values, bit, polarity):
    return level(values, bit) == (1 if polarity == "P" else 0)


# ---------------------------------------------------------------------------
# Netlist roles
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, module, macros):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.flops = {}
        self.gates = set()
        self.registers = []
        self.drivers = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if flop_pins(kind):
                self.flops[name] = flop_pins(kind)
                self.registers.append(name)
            elif CLOCK_GATE.match(kind):
                self.gates.add(name)
            elif kind in macros:
                self.registers.append(name)
            elif kind not in GATES:
                raise CheckError(f"unknown cell type {kind} ({name})")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        self.drivers[bit] = name
                    elif isinstance(bit, int):
                        self.readers[bit].append(name)

        # Every public name of each bit
        self.sources = {}
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not net["hide_name"]:
                    self.names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

        # Register inputs, with the enables of the clock gates on their clocks
        self.loads = defaultdict(list)
        self.clock = {}
        for name in self.registers:
            for bit in self.inputs(name):
                self.loads[bit].append(name)
        self.first_stages = {name for name in self.flops if self.first_stage(name)}

    def pin(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def gate_chain(self, bit):
        chain = []
        while bit in self.drivers and self.drivers[bit] in self.gates:
            chain.append(self.drivers[bit])
            bit = self.pin(chain[-1], "CLK")
        return chain, bit

    def inputs(self, name):
        cell = self.cells[name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            for bit in pin_bits:
                chain, root = self.gate_chain(bit)
                if chain:
                    self.clock[name] = root
                    bits += [self.pin(gate, "ENA") for gate in chain] + [self.pin(gate, "SE") for gate in chain]
                elif pin == "C":
                    self.clock[name] = bit
                else:
                    bits.append(bit)
        return bits

    def output(self, name):
        return self.pin(name, "Q") if name in self.flops else None

    def label(self, name):
        """A register by the alias that its source file assigns with <=,
        in the instance named after that file, and by its source line."""
        cell = self.cells[name]
        source = cell["attributes"].get("src", "").split("|")[0].rsplit(".", 1)[0]
        if name not in self.flops or not self.names.get(self.output(name)):
            return f"{name} ({cell['type']})"
        path = ROOT / source.split(":")[0]
        if path not in self.sources:
            self.sources[path] = path.read_text(errors="replace") if path.is_file() else ""

        def order(alias):
            scope = alias.split(".")[:-1]
            base = re.sub(r"\[\d+\]$", "", alias).split(".")[-1]
            assigned = re.search(rf"\b{re.escape(base)}\s*(\[[^]]*\]\s*)*<=", self.sources[path])
            home = bool(scope) and path.stem.endswith(scope[-1].removeprefix("u_"))
            return (not assigned, not home, -len(scope), alias)

        return f"{min(self.names[self.output(name)], key=order)} ({source})"

    def first_stage(self, name):
        """A synchronizer's first stage feeds only D pins of flops on its own
        clock, and nothing on its own clock feeds it."""
        clock = self.clock.get(name)
        followers = self.readers.get(self.output(name), [])
        if not followers or any(follower not in self.flops or self.pin(follower, "D") != self.output(name)
                                or self.clock.get(follower) != clock for follower in followers):
            return False
        stack = [self.pin(name, "D")]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in self.drivers:
                continue
            seen.add(bit)
            driver = self.drivers[bit]
            if driver in self.flops:
                if self.clock.get(driver) == clock and not self.flops[driver]["async"]:
                    return False
            elif self.cells[driver]["type"] in GATES:
                stack += [self.pin(driver, pin) for pin in GATES[self.cells[driver]["type"]][0]]
        return True

    # -----------------------------------------------------------------------
    # Values with one reset asserted
    # -----------------------------------------------------------------------

    def evaluate(self, fixed):
        values = dict(fixed)
        queue = deque(values)
        while queue:
            bit = queue.popleft()
            for name in self.readers.get(bit, ()):
                output, value = self.cell_value(name, values)
                if value is not None and output not in values:
                    values[output] = value
                    queue.append(output)
        return values

    def cell_value(self, name, values):
        kind = self.cells[name]["type"]
        if kind in GATES:
            inputs = [level(values, self.pin(name, pin)) for pin in GATES[kind][0]]
            unknown = [index for index, value in enumerate(inputs) if value is None]
            results = set()
            for choice in itertools.product((0, 1), repeat=len(unknown)):
                for index, value in zip(unknown, choice):
                    inputs[index] = value
                results.add(GATES[kind][1](*inputs))
            return self.pin(name, "Y"), results.pop() if len(results) == 1 else None
        flop = self.flops.get(name)
        if flop and flop["async"] and asserted(values, self.pin(name, "R"), flop["R"]):
            return self.output(name), int(flop["V"])
        return None, None

    def cleared(self, name, values):
        """The reset asserts the register's own clear, at once or at its
        next edge; a value that the reset forces through the data path does
        not count."""
        flop = self.flops.get(name)
        if flop is None or "R" not in flop or not asserted(values, self.pin(name, "R"), flop["R"]):
            return False
        if flop["async"]:
            return True
        for gate in self.gate_chain(self.pin(name, "C"))[0]:
            if not (asserted(values, self.pin(gate, "ENA"), "P") or asserted(values, self.pin(gate, "SE"), "P")):
                return False
        return flop["kind"] != "SDFFCE" or asserted(values, self.pin(name, "E"), flop["E"])


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(netlist, design, hold):
    """Registers that see a reset's asynchronous edge at an input, directly
    or through registers that the reset clears, and that it leaves alone."""
    held = {}
    for name, value in hold.items():
        if name not in netlist.ports:
            raise CheckError(f"missing input: held port {name} is not in the netlist")
        held.update({bit: value for bit in netlist.ports[name]["bits"]})

    found = []
    for reset in [design["reset"]] + design.get("more_resets", []):
        port = reset["port"]
        if port not in netlist.ports:
            raise CheckError(f"missing input: reset port {port} is not in the netlist")
        fixed = {bit: 0 if reset.get("active", "low") == "low" else 1 for bit in netlist.ports[port]["bits"]}
        values = netlist.evaluate({**held, **fixed})

        # The raw port and the flops that it clears asynchronously
        queue = deque((bit, port) for bit in netlist.ports[port]["bits"])
        queue += [(netlist.output(name), netlist.label(name)) for name, flop in netlist.flops.items()
                  if flop["async"] and netlist.cleared(name, values)]
        seen = {bit for bit, _ in queue}
        reached = set()
        while queue:
            bit, via = queue.popleft()
            ahead = []
            for name in netlist.loads.get(bit, ()):
                if name in reached:
                    continue
                reached.add(name)
                if name in netlist.first_stages:
                    continue
                if netlist.cleared(name, values):
                    ahead.append((netlist.output(name), netlist.label(name)))
                else:
                    found.append((port, name, via))
            for name in netlist.readers.get(bit, ()):
                if netlist.cells[name]["type"] in GATES:
                    ahead.append((netlist.pin(name, "Y"), via))
            for item in ahead:
                if item[0] not in seen:
                    seen.add(item[0])
                    queue.append(item)
    return found


def main():
    parser = argparse.ArgumentParser(description="Find registers whose inputs see an asynchronous reset edge.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib", action="append", default=[], help="cell and macro models, read as black boxes")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--decision", action="append", default=[],
                        help="a one-bit register allowed to take a reset's edge at a port")
    parser.add_argument("--work", default="build/reset_data")
    parser.add_argument("--report", default="build/reports/reset_data.txt")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    lines = ["Reset assertion at register inputs", ""]
    passed = False
    try:
        if not (ROOT / args.design).is_file():
            raise CheckError(f"missing input: {args.design}")
        design = json.loads((ROOT / args.design).read_text())
        hold = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
        netlist = Netlist(build_netlist(design, args.lib, ROOT / args.work, args.threads),
                          set(design.get("macros", [])))
        found = check(netlist, design, hold)

        # Allowed decisions, each a single register bit
        decided = [item for item in found if netlist.label(item[1]).split(" (")[0] in args.decision]
        for name in args.decision:
            bits = {item[1] for item in decided if netlist.label(item[1]).split(" (")[0] == name}
            if len(bits) != 1:
                raise CheckError(f"decision {name} matches {len(bits)} register bits, not one")
        found = [item for item in found if item not in decided]

        # Findings by register and reset
        lines.append(f"{len(netlist.cells)} cells, {len(netlist.first_stages)} synchronizer first stages")
        for title, items in (("allowed decisions", decided), ("register bits see an asynchronous reset edge", found)):
            grouped = defaultdict(set)
            for port, name, via in items:
                grouped[(re.sub(r"\[\d+\](?= \()", "", netlist.label(name)), port)].add(
                    re.sub(r"\[\d+\](?= \()", "", via))
            lines.append(f"{len(items)} {title}")
            for (register, port), vias in sorted(grouped.items()):
                lines.append(f"  {port:12}  {register}  from {', '.join(sorted(vias))}")
        passed = not found
    except (CheckError, OSError, KeyError, ValueError) as error:
        lines.append(f"error: {error}")

    lines.append("")
    lines.append(f"RESET DATA {'PASS' if passed else 'FAIL'}")
    report = ROOT / args.report
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
