#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py: placed floorplan and scan against the plan
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

LANE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL_UM = 12.0
LANE_BAND_UM = 120.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "txs_lane": {
        "aspect": 2.0,
        "max_layer": "M5",
        "supply_layer": "M5",
        "scan_width": 4,
        "chains": {0: "lane_clk", 1: "lane_clk", 2: "core_clk", 3: "core_clk"},
    },
    "txs": {
        "aspect": 0.5,
        "max_layer": "M7",
        "supply_layer": "M9",
        "scan_width": 36,
        "chains": {32: "core_clk", 33: "core_clk", 34: "eth_clk", 35: "core_clk"},
    },
}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_index(name):
    return LAYER_ORDER.index(name)


def pin_sides(block):
    """Edge of the die that each signal port sits on."""
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMin() <= die.yMin():
                side = "south"
            elif box.yMax() >= die.yMax():
                side = "north"
            elif box.xMin() <= die.xMin():
                side = "west"
            elif box.xMax() >= die.xMax():
                side = "east"
            else:
                side = "inside"
            sides[bterm.getName()] = (side, box)
    return sides


def ports_matching(sides, patterns):
    return [name for name in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def check_settings(check, level, settings):
    target = TARGETS[level]
    check.expect(settings.get("MAX_LAYER") == target["max_layer"],
                 f"settings: MAX_LAYER is {settings.get('MAX_LAYER')}, not {target['max_layer']}")
    for name in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
        layer = settings.get(name, "")
        check.expect(layer in LAYER_ORDER and layer_index(layer) <= layer_index(target["max_layer"]),
                     f"settings: {name} {layer} is above {target['max_layer']}")
    try:
        aspect = float(settings.get("ASPECT_RATIO", "nan"))
    except ValueError:
        aspect = float("nan")
    check.expect(abs(aspect - target["aspect"]) < 1e-6,
                 f"settings: ASPECT_RATIO is {settings.get('ASPECT_RATIO')}, not {target['aspect']}")
    if level == "txs_lane":
        check.expect(settings.get("CORE_UTILIZATION") == f"{LANE_UTILIZATION:g}",
                     f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {LANE_UTILIZATION:g}")
    else:
        channel = float(settings.get("LANE_CHANNEL", "inf"))
        check.expect(channel <= MAX_CHANNEL_UM, f"settings: LANE_CHANNEL {channel} um is over {MAX_CHANNEL_UM} um")

    chains = {}
    for spec in settings.get("SCAN_CHAINS", "").split():
        index, clock = spec.split(":")[:2]
        chains[int(index)] = clock
    check.expect(chains == target["chains"], f"settings: SCAN_CHAINS {chains} differ from {target['chains']}")
    return chains


# ---------------------------------------------------------------------------
# Outline, utilization and layers
# ---------------------------------------------------------------------------

def check_outline(check, level, block):
    target = TARGETS[level]
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    check.expect(abs(aspect - target["aspect"]) <= ASPECT_TOLERANCE * target["aspect"],
                 f"outline: height to width {aspect:.3f}, not {target['aspect']}")

    if level == "txs_lane":
        core = block.getCoreArea()
        cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                        for inst in block.getInsts() if not inst.getMaster().isBlock())
        utilization = 100.0 * cell_area / (core.dx() * core.dy())
        check.expect(abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"outline: utilization {utilization:.1f}%, not {LANE_UTILIZATION:g} +- {UTILIZATION_TOLERANCE}%")

    top = layer_index(target["max_layer"])
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    check.expect(layer == target["supply_layer"],
                                 f"layers: supply pin {bterm.getName()} on {layer}, not {target['supply_layer']}")
                else:
                    check.expect(layer_index(layer) <= top, f"layers: pin {bterm.getName()} on {layer}, above {target['max_layer']}")
    supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    check.expect(supplies == {"VDD", "VSS"}, f"layers: supply pins are {sorted(supplies)}, not VDD and VSS")


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def check_lane_pins(check, block):
    sides = pin_sides(block)
    south = ports_matching(sides, ["iq_*", "lane_clk", "lane_rst_n"])
    check.expect(len(south) == 53, f"pins: {len(south)} south ports, expected 53")
    for name, (side, _) in sides.items():
        expected = "south" if name in south else "north"
        check.expect(side == expected, f"pins: {name} on the {side} edge, not {expected}")


def check_top_pins(check, block, lanes):
    sides = pin_sides(block)
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2

    def expect_side(patterns, side, span=None, what=""):
        names = ports_matching(sides, patterns)
        check.expect(names, f"pins: no port matches {patterns}")
        for name in names:
            actual, box = sides[name]
            check.expect(actual == side, f"pins: {name} on the {actual} edge, not {side}")
            if span:
                middle = (box.xMin() + box.xMax()) / 2
                check.expect(span[0] <= middle <= span[1], f"pins: {name} outside {what}")

    for index, lane in enumerate(lanes):
        box = lane.getBBox()
        expect_side([f"lane{index}_*"], "south", (box.xMin(), box.xMax()), f"the span of lane {index}")
    if len(lanes) == 8:
        channel = (lanes[3].getBBox().xMax(), lanes[4].getBBox().xMin())
        expect_side(["core_clk", "core_rst_n"], "south", channel, "the channel between lanes 3 and 4")
    quarter = die.dx() / 4
    expect_side(["egr_*"], "north", (centre - quarter, centre + quarter), "the centre half of the north edge")
    expect_side(["eth_clk", "eth_rst_n"], "north")
    expect_side(["cfg_*", "sym_*", "scan_*"], "west")


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

def macros_of(block, master):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == master:
            index = re.search(r"(\d+)", inst.getName())
            found.append((int(index.group(1)) if index else 0, inst))
    return [inst for _, inst in sorted(found, key=lambda entry: entry[0])]


def check_halos(check, block, settings):
    halo = round(float(settings.get("MACRO_HALO", "0")) * block.getDbUnitsPerMicron())
    check.expect(halo > 0, "macros: MACRO_HALO is not set")
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        covered = any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo and
                      b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo for b in blockages)
        check.expect(covered, f"macros: {inst.getName()} has no {halo / block.getDbUnitsPerMicron():g} um keep-out")


def check_top_macros(check, block, settings):
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    lanes = macros_of(block, "txs_lane")
    banks = macros_of(block, "fakeram7_256x256")
    schedules = macros_of(block, "fakeram7_128x64")
    fifos = macros_of(block, "fakeregfile_64x64")
    check.expect(len(lanes) == 8, f"macros: {len(lanes)} lanes, expected 8")
    check.expect(len(banks) == 16, f"macros: {len(banks)} banks, expected 16")
    check.expect(len(schedules) == 1, f"macros: {len(schedules)} schedule SRAMs, expected 1")
    check.expect(len(fifos) == 8, f"macros: {len(fifos)} FIFO macros, expected 8")
    if len(lanes) != 8 or len(banks) != 16 or len(fifos) != 8 or len(schedules) != 1:
        return lanes

    # Lanes in a row on the strip of rows along the core's south edge, west
    # to east, narrow channels, inside the plan's 120 um lane band
    strip = round(float(settings.get("LANE_SOUTH_STRIP", "0")) * block.getDbUnitsPerMicron())
    for index, lane in enumerate(lanes):
        box = lane.getBBox()
        check.expect(box.yMin() == core.yMin() + strip,
                     f"macros: lane {index} is not on the strip of rows along the core's south edge")
        check.expect(microns(block, box.yMax() - core.yMin()) <= LANE_BAND_UM,
                     f"macros: lane {index} reaches past the {LANE_BAND_UM:g} um lane band")
        check.expect(lane.getOrient() == "R0", f"macros: lane {index} is {lane.getOrient()}, not R0")
        if index:
            channel = microns(block, box.xMin() - lanes[index - 1].getBBox().xMax())
            check.expect(0 < channel <= MAX_CHANNEL_UM, f"macros: channel of {channel:.2f} um west of lane {index}")
    lane_top = max(lane.getBBox().yMax() for lane in lanes)

    # Facing pairs above the lanes, west to east
    pin_channel = round(float(settings.get("BANK_PIN_CHANNEL", "0")) * block.getDbUnitsPerMicron())
    for index, bank in enumerate(banks):
        expected = "R180" if index % 2 == 0 else "MX"
        check.expect(bank.getOrient() == expected, f"macros: bank {index} is {bank.getOrient()}, not {expected}")
        check.expect(bank.getBBox().yMin() >= lane_top, f"macros: bank {index} is not above the lanes")
        if index % 2:
            gap = bank.getBBox().xMin() - banks[index - 1].getBBox().xMax()
            check.expect(abs(gap - pin_channel) <= 500,
                         f"macros: pin channel of pair {index // 2} is {microns(block, gap):.2f} um")
        elif index:
            check.expect(bank.getBBox().xMin() > banks[index - 1].getBBox().xMax(), f"macros: bank {index} out of order")
    bank_bottom = min(bank.getBBox().yMin() for bank in banks)
    bank_top = max(bank.getBBox().yMax() for bank in banks)

    # Schedule SRAM at the centre of the write band
    box = schedules[0].getBBox()
    check.expect(box.yMin() >= lane_top and box.yMax() <= bank_bottom, "macros: schedule SRAM is not in the write band")
    check.expect(abs((box.xMin() + box.xMax()) / 2 - centre) <= 5 * block.getDbUnitsPerMicron(),
                 "macros: schedule SRAM is not at the centre")

    # FIFO row above the banks, west to east by byte lane
    rows = {fifo.getBBox().yMin() for fifo in fifos}
    check.expect(len(rows) == 1, "macros: FIFO macros are not in one row")
    for index, fifo in enumerate(fifos):
        check.expect(fifo.getBBox().yMin() > bank_top, f"macros: FIFO macro {index} is not in the egress band")
        check.expect(fifo.getOrient() == "R0", f"macros: FIFO macro {index} is {fifo.getOrient()}, not R0")
        if index:
            check.expect(fifo.getBBox().xMin() > fifos[index - 1].getBBox().xMax(), f"macros: FIFO macro {index} out of order")

    for inst in lanes + banks + schedules + fifos:
        box = inst.getBBox()
        check.expect(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
                     and box.yMax() <= core.yMax(), f"macros: {inst.getName()} lies outside the core")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macros: {inst.getName()} is not fixed")
    return lanes


# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

def clock_port(net):
    """Clock port that drives a net, through clock gates and buffers."""
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def next_through_buffer(net):
    """Output net of the buffer that is a net's only load, if it is one."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        return loads[0].getInst().findITerm("Y").getNet()
    return None


def port_through_buffers(net, upstream):
    """Ports reached from a net through a line of buffers."""
    for _ in range(64):
        if net is None:
            return []
        names = [bterm.getName() for bterm in net.getBTerms()]
        if names:
            return names
        if upstream:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
                return []
            net = drivers[0].getInst().findITerm("A").getNet()
        else:
            net = next_through_buffer(net)
    return []


def scan_reach(net, scan_flops):
    """Scan inputs and ports that a net reaches, through buffers that repair
    put in, since they can also feed functional loads."""
    shift_inputs = []
    ports = []
    pending = [net]
    for _ in range(256):
        if not pending:
            break
        net = pending.pop()
        if net is None:
            continue
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                shift_inputs.append(iterm)
            elif is_buffer(inst):
                pending.append(inst.findITerm("Y").getNet())
    return shift_inputs, ports


def check_scan(check, level, block, chains):
    target = TARGETS[level]
    for port in ("scan_in", "scan_out"):
        width = sum(1 for bterm in block.getBTerms() if re.fullmatch(rf"{port}\[\d+\]", bterm.getName()))
        check.expect(width == target["scan_width"], f"scan: {port} has {width} bits, not {target['scan_width']}")

    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFFH?QN?x", inst.getMaster().getName())]
    check.expect(not plain, f"scan: {len(plain)} flops without a scan twin, first {plain[:3]}")

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    # Repair buffers the scan enable tree, so its nets are followed through
    # buffers only.
    enable_nets = set()
    pending = [block.findBTerm("scan_en").getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    for inst in block.getInsts():
        if inst.getName() in scan_flops:
            se = inst.findITerm("SE").getNet()
            check.expect(se is not None and se.getName() in enable_nets, f"scan: {inst.getName()} SE is not on the scan_en tree")

    on_chain = set()
    for index, clock in target["chains"].items():
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        visited = []
        complete = False
        while net is not None:
            shift_inputs, ports = scan_reach(net, scan_flops)
            if f"scan_out[{index}]" in ports and not shift_inputs:
                complete = True
                break
            if len(shift_inputs) != 1 or ports:
                break
            inst = shift_inputs[0].getInst()
            if inst.getName() in on_chain:
                break
            on_chain.add(inst.getName())
            visited.append(inst)
            net = inst.findITerm("QN").getNet()
        check.expect(complete, f"scan: chain {index} forks, loops or stops after {len(visited)} flops")
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in visited}
        check.expect(clocks <= {clock}, f"scan: chain {index} mixes clocks {sorted(c or '?' for c in clocks)}")
        check.expect(chains.get(index) == clock, f"scan: chain {index} set on {chains.get(index)}, not {clock}")
        if complete and visited:
            check.expect("sync_stage" not in visited[-1].getName(), f"scan: chain {index} ends on a synchronizer")
    missing = scan_flops - on_chain
    check.expect(not missing, f"scan: {len(missing)} scan flops on no chain, first {sorted(missing)[:3]}")

    if level == "txs":
        for inst in macros_of(block, "txs_lane"):
            lane = int(re.search(r"(\d+)", inst.getName()).group(1))
            for bit in range(4):
                for pin, port in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
                    net = inst.findITerm(f"{pin}[{bit}]").getNet()
                    names = port_through_buffers(net, upstream=(pin == "scan_in"))
                    check.expect(f"{port}[{4 * lane + bit}]" in names,
                                 f"scan: {inst.getName()} {pin}[{bit}] does not reach {port}[{4 * lane + bit}]")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--settings", help="settings file (default flow/LEVEL.mk)")
    parser.add_argument("--database", help="placed database (default build/LEVEL/3_place.odb)")
    args = parser.parse_args(sys.argv[1:])
    settings_path = args.settings or f"flow/{args.level}.mk"
    database_path = args.database or f"build/{args.level}/3_place.odb"

    db = odb.read_db(odb.dbDatabase.create(), database_path)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {database_path}")
    block = db.getChip().getBlock()

    check = Check()
    chains = check_settings(check, args.level, read_settings(settings_path))
    check_outline(check, args.level, block)
    if args.level == "txs_lane":
        check_lane_pins(check, block)
        check.expect(not any(inst.getMaster().isBlock() for inst in block.getInsts()), "macros: the lane holds a macro")
    else:
        lanes = check_top_macros(check, block, read_settings(settings_path))
        check_halos(check, block, read_settings(settings_path))
        check_top_pins(check, block, lanes)
    check_scan(check, args.level, block, chains)

    for failure in check.failures:
        print(f"check_floorplan: FAIL {failure}")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"check_floorplan: {args.level} {verdict} ({check.passes} checks passed, {len(check.failures)} failed)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
