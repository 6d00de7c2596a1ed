#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_spef.py: one flat SPEF from the top's and the lane's
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# Read one lane copy per instance, a net that crosses a lane's boundary has
# two parasitic networks, and the timer keeps one of them. The other side's
# wire is lost, which makes a lane output's hold look worse and its setup
# better than it is. Each crossing net is joined into one network here.
# Coupling capacitance is grounded at the net's own node, as the timer does
# when it does not keep coupling.

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lane", required=True)
parser.add_argument("--lane-cell", default="txs_lane")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

HEADER_UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
JUNCTION = 999999
PART = 1000000


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        index, colon, rest = token[1:].partition(":")
        if index not in self.names:
            raise SystemExit(f"{self.path}: name *{index} is not in the name map")
        return self.names[index] + colon + rest


def read_net_line(spef, net, part, fields):
    keyword = fields[0]
    if part == "conn" and keyword in ("*I", "*P"):
        net["conn"].append((keyword, spef.resolve(fields[1]), fields[2:]))
    elif part == "cap" and len(fields) in (3, 4):
        nodes = [spef.resolve(field) for field in fields[1:-1]]
        net["cap"].append((nodes, float(fields[-1])))
    elif part == "res" and len(fields) == 4:
        net["res"].append((spef.resolve(fields[1]), spef.resolve(fields[2]), float(fields[3])))
    else:
        raise ValueError(keyword)


def read_spef(path):
    spef = Spef(path)
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
                continue
            if keyword == "*PORTS":
                section = "ports"
                continue
            if keyword == "*D_NET":
                section = "net"
                net = {"name": spef.resolve(fields[1]), "conn": [], "cap": [], "res": []}
                part = None
                continue
            if section == "header":
                spef.header.append(line)
            elif section == "names":
                spef.names[keyword[1:]] = fields[1]
            elif section == "ports":
                spef.ports.append(line)
            elif section == "net":
                if keyword in ("*CONN", "*CAP", "*RES"):
                    part = keyword[1:].lower()
                elif keyword == "*END":
                    spef.nets.append(net)
                    section = "between"
                else:
                    try:
                        read_net_line(spef, net, part, fields)
                    except ValueError:
                        raise SystemExit(f"{path}:{number}: line not understood: {line}")
            elif section == "between":
                raise SystemExit(f"{path}:{number}: line outside a net: {line}")
    if section not in ("between", "ports"):
        raise SystemExit(f"{path}: ends inside the {section} section")
    return spef


def units(spef):
    return {line.split()[0]: line for line in spef.header if line.split()[0] in HEADER_UNITS}


SCALE = {"*C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
         "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def unit_value(spef, keyword):
    line = units(spef).get(keyword, "")
    fields = line.split()
    if len(fields) != 3 or fields[2].upper() not in SCALE[keyword]:
        raise SystemExit(f"{spef.path}: unit line not understood: '{line}'")
    return float(fields[1]) * SCALE[keyword][fields[2].upper()]


def rescale(lane, top):
    # Lane values in the top's units
    cap = unit_value(lane, "*C_UNIT") / unit_value(top, "*C_UNIT")
    res = unit_value(lane, "*R_UNIT") / unit_value(top, "*R_UNIT")
    for net in lane.nets:
        net["cap"] = [(nodes, value * cap) for nodes, value in net["cap"]]
        net["res"] = [(first, second, value * res) for first, second, value in net["res"]]


def grounded(net):
    # Nodes of the net itself, so that a coupling cap is kept at its own end
    own = {name for kind, name, rest in net["conn"]}
    for first, second, value in net["res"]:
        own.update((first, second))
    for nodes, value in net["cap"]:
        if len(nodes) == 1:
            own.add(nodes[0])
    prefix = net["name"] + ":"
    caps = []
    for nodes, value in net["cap"]:
        node = nodes[0]
        if len(nodes) == 2 and not (node in own or node.startswith(prefix)):
            node = nodes[1]
            if not (node in own or node.startswith(prefix)):
                raise SystemExit(f"net {net['name']}: coupling cap between {nodes[0]} and {nodes[1]} "
                                 "touches none of its nodes")
        caps.append((node, value))
    return caps


def lane_node(node, lane, net_name, renamed, ports):
    # Pins keep their place under the lane instance; a net's own nodes and
    # the port are renumbered into the joined net.
    if node in ports:
        return renamed.get(node, f"{lane}/{node}")
    head, colon, tail = node.partition(":")
    if colon and head == net_name and tail.isdigit():
        return renamed["offset"](int(tail))
    return f"{lane}/{node}"


top = read_spef(arguments.top)
lane = read_spef(arguments.lane)
for keyword in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
    if units(top).get(keyword) != units(lane).get(keyword):
        raise SystemExit(f"{keyword} differs: {units(top).get(keyword)} against {units(lane).get(keyword)}")
rescale(lane, top)

lane_ports = {line.split()[0] for line in lane.ports}
port_nets = {}
inner_nets = []
for net in lane.nets:
    ports = [name for kind, name, rest in net["conn"] if kind == "*P"]
    if len(ports) > 1:
        raise SystemExit(f"{arguments.lane}: net {net['name']} reaches ports {ports}")
    if ports:
        port_nets[ports[0]] = net
    else:
        inner_nets.append(net)

lane_instances = sorted({name.partition(":")[0] for net in top.nets for kind, name, rest in net["conn"]
                         if kind == "*I" and rest[-1:] == [arguments.lane_cell]})
if not lane_instances:
    raise SystemExit(f"{arguments.top}: no pin of a {arguments.lane_cell} instance")

joined = set()
written = 0


def write_net(output, name, conn, caps, res):
    global written
    total = sum(value for node, value in caps)
    output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, pin, rest in conn:
        output.write(" ".join([kind, pin] + rest) + "\n")
    output.write("*CAP\n")
    for index, (node, value) in enumerate(caps, 1):
        output.write(f"{index} {node} {value:.6g}\n")
    output.write("*RES\n")
    for index, (first, second, value) in enumerate(res, 1):
        output.write(f"{index} {first} {second} {value:.6g}\n")
    output.write("*END\n\n")
    written += 1


with open(arguments.out, "w") as output:
    for line in top.header:
        output.write(line + "\n")
    output.write("\n*PORTS\n")
    for line in top.ports:
        output.write(line + "\n")
    output.write("\n")

    # Top nets, each joined with the port nets of the lanes that it reaches
    for net in top.nets:
        name = net["name"]
        conn = []
        caps = grounded(net)
        res = list(net["res"])
        part = 0
        for kind, pin, rest in net["conn"]:
            instance, colon, port = pin.partition(":")
            if kind != "*I" or instance not in lane_instances:
                conn.append((kind, pin, rest))
                continue
            part += 1
            junction = f"{name}:{part * PART + JUNCTION}"
            if port not in port_nets:
                # A port that nothing inside the lane uses
                if port not in lane_ports:
                    raise SystemExit(f"{arguments.lane}: no port {port} (top net {name})")
                caps = [(junction if node == pin else node, value) for node, value in caps]
                res = [(junction if first == pin else first, junction if second == pin else second, value)
                       for first, second, value in res]
                continue
            inner = port_nets[port]
            base = part * PART
            renamed = {port: junction, "offset": lambda k, base=base: f"{name}:{base + k}"}
            caps = [(junction if node == pin else node, value) for node, value in caps]
            res = [(junction if first == pin else first, junction if second == pin else second, value)
                   for first, second, value in res]
            for inner_kind, inner_pin, inner_rest in inner["conn"]:
                if inner_kind == "*I":
                    conn.append(("*I", f"{instance}/{inner_pin}", inner_rest))
            for node, value in grounded(inner):
                caps.append((lane_node(node, instance, inner["name"], renamed, lane_ports), value))
            for first, second, value in inner["res"]:
                res.append((lane_node(first, instance, inner["name"], renamed, lane_ports),
                            lane_node(second, instance, inner["name"], renamed, lane_ports), value))
            joined.add((instance, port))
        write_net(output, name, conn, caps, res)

    # Lane nets under each instance; a port net that no top net reaches
    # stays the lane's own
    for instance in lane_instances:
        for net in inner_nets:
            name = f"{instance}/{net['name']}"
            renamed = {"offset": lambda k, name=name: f"{name}:{k}"}
            conn = [(kind, f"{instance}/{pin}", rest) for kind, pin, rest in net["conn"]]
            caps = [(lane_node(node, instance, net["name"], renamed, lane_ports), value)
                    for node, value in grounded(net)]
            res = [(lane_node(first, instance, net["name"], renamed, lane_ports),
                    lane_node(second, instance, net["name"], renamed, lane_ports), value)
                   for first, second, value in net["res"]]
            write_net(output, name, conn, caps, res)
        for net in {id(net): net for net in port_nets.values()}.values():
            ports = [pin for kind, pin, rest in net["conn"] if kind == "*P"]
            if any((instance, port) in joined for port in ports):
                continue
            name = f"{instance}/{net['name']}"
            renamed = {port: f"{name}:{JUNCTION}" for port in ports}
            renamed["offset"] = lambda k, name=name: f"{name}:{k}"
            conn = [(kind, f"{instance}/{pin}", rest) for kind, pin, rest in net["conn"] if kind == "*I"]
            caps = [(lane_node(node, instance, net["name"], renamed, lane_ports), value)
                    for node, value in grounded(net)]
            res = [(lane_node(first, instance, net["name"], renamed, lane_ports),
                    lane_node(second, instance, net["name"], renamed, lane_ports), value)
                   for first, second, value in net["res"]]
            write_net(output, name, conn, caps, res)

print(f"flat SPEF: {written} nets, {len(joined)} lane ports joined to top nets, "
      f"{len(lane_instances)} lane instances", file=sys.stderr)
