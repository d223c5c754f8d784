#!/usr/bin/env python3
"""Elmore delay from the top's clock driver to each lane's clock pin and on to the lane's first clock cell."""

import argparse
import csv
import heapq
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

HEADER_KEYWORDS = {
    b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
    b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT",
}
CAPACITANCE_UNITS = {b"PF": 1e-12, b"FF": 1e-15}
RESISTANCE_UNITS = {b"OHM": 1.0, b"KOHM": 1e3}
CONN_ATTRIBUTES = {b"*C": 2, b"*L": 1, b"*S": 2, b"*D": 1}


class SpefError(Exception):
    pass


class Header:
    def __init__(self):
        self.divider = b"/"
        self.delimiter = b":"
        self.capacitance = None
        self.resistance = None


class Net:
    def __init__(self, token):
        self.token = token
        self.connections = []
        self.caps = defaultdict(float)
        self.resistors = []
        self.nodes = set()


def unescape(name):
    return name.replace(b"\\", b"") if b"\\" in name else name


def split_node(name, delimiter):
    # the last delimiter that no backslash escapes
    position = len(name)
    while True:
        position = name.rfind(delimiter, 0, position)
        if position <= 0:
            return name, None
        backslashes = 0
        while position - backslashes > 0 and name[position - backslashes - 1] == ord("\\"):
            backslashes += 1
        if backslashes % 2 == 0:
            return name[:position], name[position + len(delimiter):]


def shown(line):
    return line[:100].decode(errors="replace")


def is_index(name):
    return name.startswith(b"*") and name[1:].isdigit()


def value(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{number}: cannot read the value {text.decode(errors='replace')}")


def numbered_lines(stream):
    for number, line in enumerate(stream, 1):
        yield number, line.rstrip(b"\r\n")


# header, name map and chosen nets in one pass
# Only the map entries of wanted_names are kept, so a large SPEF costs little
# memory. targets_from gets the header and a function that lists the plain
# and mapped spellings of a name, and returns the (kind, token) pairs of the
# *CONN entries whose nets are kept.
def scan(path, wanted_names, targets_from):
    header = Header()
    found = {}
    targets = None
    nets = []
    state = "header"
    try:
        stream = open(path, "rb", buffering=1 << 20)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    with stream:
        lines = numbered_lines(stream)
        for number, line in lines:
            if not line.strip() or line.startswith(b"//"):
                continue

            if state == "header":
                keyword = line.split(None, 1)[0]
                if keyword in HEADER_KEYWORDS:
                    read_header_line(header, keyword, line, path, number)
                    continue
                if not (keyword.startswith(b"*") and keyword[1:2].isalpha()):
                    raise SpefError(f"{path}:{number}: cannot read the header line {shown(line)}")
                if header.capacitance is None or header.resistance is None:
                    raise SpefError(f"{path}: the header gives no *C_UNIT or *R_UNIT")
                wanted = {name.replace(b"/", header.divider) for name in wanted_names}
                state = "sections"

            if state == "map":
                if is_index(line.split(None, 1)[0]):
                    fields = line.split()
                    if len(fields) != 2:
                        raise SpefError(f"{path}:{number}: cannot read the name map line {shown(line)}")
                    name = fields[1]
                    if name in wanted or unescape(name) in wanted:
                        found[unescape(name)] = fields[0]
                    continue
                if not (line.startswith(b"*") and line[1:2].isalpha()):
                    raise SpefError(f"{path}:{number}: cannot read the name map line {shown(line)}")
                state = "sections"

            if line.startswith(b"*NAME_MAP"):
                state = "map"
                continue
            if not line.startswith(b"*D_NET"):
                continue

            if targets is None:
                targets = targets_from(header, lambda name: spellings(name.replace(b"/", header.divider), found))
            net_lines = [(number, line)]
            keep = False
            closed = False
            for number, line in lines:
                net_lines.append((number, line))
                if line.startswith((b"*CAP", b"*RES", b"*INDUC", b"*END")):
                    closed = line.startswith(b"*END")
                    break
                fields = line.split(None, 2)
                if len(fields) >= 2 and (fields[0], fields[1]) in targets:
                    keep = True
            if keep:
                if not closed:
                    for number, line in lines:
                        net_lines.append((number, line))
                        if line.startswith(b"*END"):
                            closed = True
                            break
                if not closed:
                    raise SpefError(f"{path}: the file ends inside the net on line {net_lines[0][0]}")
                nets.append(parse_net(net_lines, header, path))
            elif not closed:
                for number, line in lines:
                    if line.startswith(b"*END"):
                        closed = True
                        break
                if not closed:
                    raise SpefError(f"{path}: the file ends inside the net on line {net_lines[0][0]}")

    if state == "header":
        raise SpefError(f"{path} holds no nets")
    if targets is None:
        raise SpefError(f"{path} holds no *D_NET")
    return header, nets


def spellings(name, found):
    names = {name}
    if name in found:
        names.add(found[name])
    return names


def read_header_line(header, keyword, line, path, number):
    fields = line.split()
    if keyword in (b"*DIVIDER", b"*DELIMITER"):
        if len(fields) != 2 or len(fields[1]) != 1:
            raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
        if keyword == b"*DIVIDER":
            header.divider = fields[1]
        else:
            header.delimiter = fields[1]
    elif keyword in (b"*C_UNIT", b"*R_UNIT"):
        units = CAPACITANCE_UNITS if keyword == b"*C_UNIT" else RESISTANCE_UNITS
        if len(fields) != 3 or fields[2].upper() not in units:
            raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
        scale = value(fields[1], path, number) * units[fields[2].upper()]
        if keyword == b"*C_UNIT":
            header.capacitance = scale
        else:
            header.resistance = scale


def parse_net(net_lines, header, path):
    number, line = net_lines[0]
    fields = line.split()
    if len(fields) != 3:
        raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
    net = Net(fields[1])
    couplings = []
    section = None
    for number, line in net_lines[1:]:
        if not line.strip() or line.startswith(b"//"):
            continue
        fields = line.split()
        if fields[0] in (b"*CONN", b"*CAP", b"*RES", b"*INDUC"):
            if len(fields) != 1:
                raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
            section = fields[0]
            continue
        if fields[0] == b"*END":
            break

        if section == b"*CONN" and fields[0] in (b"*P", b"*I") and len(fields) >= 3:
            if fields[2] not in (b"I", b"O", b"B"):
                raise SpefError(f"{path}:{number}: unknown direction in {shown(line)}")
            pin_cap = 0.0
            position = 3
            while position < len(fields):
                count = CONN_ATTRIBUTES.get(fields[position])
                if count is None or position + count >= len(fields):
                    raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
                if fields[position] == b"*L":
                    pin_cap = value(fields[position + 1], path, number) * header.capacitance
                position += count + 1
            net.connections.append((fields[0], fields[1], fields[2]))
            net.nodes.add(fields[1])
            net.caps[fields[1]] += pin_cap
        elif section == b"*CONN" and fields[0] == b"*N" and len(fields) == 5 and fields[2] == b"*C":
            net.nodes.add(fields[1])
        elif section == b"*CAP" and len(fields) == 3:
            net.caps[fields[1]] += value(fields[2], path, number) * header.capacitance
            net.nodes.add(fields[1])
        elif section == b"*CAP" and len(fields) == 4:
            couplings.append((fields[1], fields[2], value(fields[3], path, number) * header.capacitance, number))
        elif section == b"*RES" and len(fields) == 4:
            ohms = value(fields[3], path, number) * header.resistance
            if ohms < 0:
                raise SpefError(f"{path}:{number}: negative resistance")
            net.resistors.append((fields[1], fields[2], ohms))
            net.nodes.update(fields[1:3])
        elif section == b"*INDUC" and len(fields) == 4:
            continue
        else:
            raise SpefError(f"{path}:{number}: cannot read {shown(line)}")
    else:
        raise SpefError(f"{path}: net {net.token.decode()} has no *END")

    # Each coupling cap is grounded at the end that lies on this net. The
    # other end may be a pin or node of any other net.
    for first, second, farads, number in couplings:
        ends = [node for node in (first, second)
                if node in net.nodes or split_node(node, header.delimiter)[0] == net.token]
        if not ends:
            raise SpefError(f"{path}:{number}: coupling cap with neither end on net {net.token.decode()}")
        for node in ends:
            net.caps[node] += farads
            net.nodes.add(node)
    return net


# first moment of the impulse response at each node, source held at ground
def elmore(resistors, caps, source):
    parent = {}

    def root(node):
        while parent.get(node, node) != node:
            parent[node] = parent.get(parent[node], parent[node])
            node = parent[node]
        return node

    # zero ohm resistors join their nodes
    for first, second, ohms in resistors:
        if ohms == 0:
            parent[root(first)] = root(second)

    conductance = defaultdict(lambda: defaultdict(float))
    for first, second, ohms in resistors:
        first, second = root(first), root(second)
        if ohms > 0 and first != second:
            conductance[first][second] += 1.0 / ohms
            conductance[second][first] += 1.0 / ohms
    source = root(source)

    reached = {source}
    pending = [source]
    while pending:
        node = pending.pop()
        for other in conductance[node]:
            if other not in reached:
                reached.add(other)
                pending.append(other)

    load = defaultdict(float)
    for node, farads in caps.items():
        load[root(node)] += farads
    diagonal = {node: sum(conductance[node].values()) for node in reached if node != source}
    rows = {node: {other: -g for other, g in conductance[node].items() if other != source} for node in diagonal}
    right = {node: load[node] for node in diagonal}

    # Nodes are eliminated fewest neighbours first, so a tree costs one step
    # a node and a resistor loop only adds the fill it needs.
    numbers = {node: index for index, node in enumerate(diagonal)}
    heap = [(len(row), numbers[node], node) for node, row in rows.items()]
    heapq.heapify(heap)
    steps = []
    while heap:
        degree, _, node = heapq.heappop(heap)
        if node not in rows or degree != len(rows[node]):
            continue
        row = rows.pop(node)
        pivot = diagonal[node]
        steps.append((node, pivot, row, right[node]))
        for other, entry in row.items():
            other_row = rows[other]
            del other_row[node]
            factor = entry / pivot
            diagonal[other] -= factor * entry
            right[other] -= factor * right[node]
            for third, third_entry in row.items():
                if third != other:
                    other_row[third] = other_row.get(third, 0.0) - factor * third_entry
            heapq.heappush(heap, (len(other_row), numbers[other], other))

    delay = {source: 0.0}
    for node, pivot, row, total in reversed(steps):
        delay[node] = (total - sum(entry * delay[other] for other, entry in row.items())) / pivot
    return {node: delay[root(node)] for node in set(parent) | reached if root(node) in delay}


# names from the name map, read again only for the nets kept
def resolve_names(path, indices):
    names = {}
    if not indices:
        return names
    state = "before"
    with open(path, "rb", buffering=1 << 20) as stream:
        for line in stream:
            if state == "before":
                if line.startswith(b"*NAME_MAP"):
                    state = "map"
                elif line.startswith(b"*D_NET"):
                    break
                continue
            if not line.strip():
                continue
            fields = line.split()
            if not is_index(fields[0]):
                break
            if fields[0] in indices:
                names[fields[0]] = fields[1]
    missing = indices - set(names)
    if missing:
        raise SpefError(f"{path}: the name map lacks {', '.join(sorted(index.decode() for index in missing)[:5])}")
    return names


class Namer:
    def __init__(self, path, header, tokens):
        self.header = header
        indices = set()
        for token in tokens:
            prefix, suffix = split_node(token, header.delimiter)
            for part in (prefix, suffix):
                if part is not None and is_index(part):
                    indices.add(part)
        self.names = resolve_names(path, indices)

    def part(self, token):
        name = unescape(self.names.get(token, token))
        return name.replace(self.header.divider, b"/").decode(errors="replace")

    def node(self, token):
        prefix, suffix = split_node(token, self.header.delimiter)
        if suffix is None:
            return self.part(token)
        return f"{self.part(prefix)}/{self.part(suffix)}"


def lane_net_of(lane_spef, clock):
    def targets(header, spellings):
        return {(b"*P", name) for name in spellings(clock)}

    header, nets = scan(lane_spef, {clock}, targets)
    if not nets:
        raise SpefError(f"{lane_spef}: no net holds the port {clock.decode()} (*P)")
    if len(nets) > 1:
        raise SpefError(f"{lane_spef}: {len(nets)} nets hold the port {clock.decode()}")
    net = nets[0]
    ports = [token for kind, token, _ in net.connections if kind == b"*P"]
    drivers = [token for kind, token, direction in net.connections if kind == b"*I" and direction != b"I"]
    loads = [token for kind, token, direction in net.connections if kind == b"*I" and direction == b"I"]
    if len(ports) != 1:
        raise SpefError(f"{lane_spef}: net {net.token.decode()} holds {len(ports)} ports")
    if drivers:
        raise SpefError(f"{lane_spef}: net {net.token.decode()} of port {clock.decode()} has a driver in the lane")
    if not loads:
        raise SpefError(f"{lane_spef}: net {net.token.decode()} of port {clock.decode()} has no cell input")
    return header, net, ports[0], loads


def top_nets_of(top_spef, instances, clock):
    def targets(header, spellings):
        pairs = set()
        for instance in instances:
            for name in spellings(instance):
                for pin in spellings(clock):
                    pairs.add((b"*I", name + header.delimiter + pin))
        return pairs

    return scan(top_spef, set(instances) | {clock}, targets)


def split(top_spef, lane_spef, instances, clock):
    lane_header, lane_net, lane_port, lane_loads = lane_net_of(lane_spef, clock)
    top_header, top_nets = top_nets_of(top_spef, instances, clock)

    top_tokens = [net.token for net in top_nets] + [token for net in top_nets for _, token, _ in net.connections]
    top_namer = Namer(top_spef, top_header, top_tokens)
    lane_namer = Namer(lane_spef, lane_header, [lane_net.token] + [token for _, token, _ in lane_net.connections])

    # the top net and pin node of each lane
    attached = defaultdict(list)
    for net in top_nets:
        for kind, token, _ in net.connections:
            if kind == b"*I":
                attached[top_namer.node(token)].append((token, net))
    pins = {}
    for instance in instances:
        pin = f"{instance.decode()}/{clock.decode()}"
        if not attached[pin]:
            raise SpefError(f"{top_spef}: no net connects {pin} (*I)")
        if len(attached[pin]) > 1:
            raise SpefError(f"{top_spef}: {len(attached[pin])} nets hold {pin}")
        pins[instance] = attached[pin][0]

    rows = []
    for instance in instances:
        token, net = pins[instance]
        drivers = [node for kind, node, direction in net.connections
                   if (kind == b"*I" and direction == b"O") or (kind == b"*P" and direction == b"I")]
        if len(drivers) != 1:
            raise SpefError(f"{top_spef}: net {top_namer.part(net.token)} has {len(drivers)} drivers")
        driver = drivers[0]

        # Every lane pin on this net gets its own copy of the lane network,
        # joined to the top's pin node by a zero ohm resistor.
        resistors = [(("top", first), ("top", second), ohms) for first, second, ohms in net.resistors]
        caps = {("top", node): farads for node, farads in net.caps.items()}
        lane_pins = {}
        for other, (other_token, other_net) in pins.items():
            if other_net is not net:
                continue
            lane_pins[other] = other_token
            resistors += [((other, first), (other, second), ohms) for first, second, ohms in lane_net.resistors]
            resistors.append((("top", other_token), (other, lane_port), 0.0))
            caps.update({(other, node): farads for node, farads in lane_net.caps.items()})

        delay = elmore(resistors, caps, ("top", driver))
        network = (f"{top_spef} net {top_namer.part(net.token)} "
                   f"joined with {lane_spef} net {lane_namer.part(lane_net.token)}")
        ends = [("top", node) for _, node, _ in net.connections]
        ends += [(other, load) for other in lane_pins for load in lane_loads]
        for node in ends:
            if node not in delay:
                name = top_namer.node(node[1]) if node[0] == "top" else f"{node[0].decode()}/{lane_namer.node(node[1])}"
                raise SpefError(f"{network}: {name} is not connected to the driver {top_namer.node(driver)}")

        to_pin = delay[("top", token)] * 1e12
        for load in lane_loads:
            to_load = delay[(instance, load)] * 1e12
            if to_load <= 0:
                raise SpefError(f"{network}: no delay to {instance.decode()}/{lane_namer.node(load)}")
            rows.append({
                "lane": instance.decode(),
                "clock": clock.decode(),
                "top_net": top_namer.part(net.token),
                "driver": top_namer.node(driver),
                "pin": top_namer.node(token),
                "lane_net": lane_namer.part(lane_net.token),
                "load": f"{instance.decode()}/{lane_namer.node(load)}",
                "elmore_pin_ps": f"{to_pin:.2f}",
                "elmore_load_ps": f"{to_load:.2f}",
                "fraction": f"{to_pin / to_load:.4f}",
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path, help="CSV file to write")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/signoff/bbfb/parasitics/SS.spef")
    parser.add_argument("--lane-spef", type=Path, default=ROOT / "build/signoff/bbfb_lane/parasitics/SS.spef")
    parser.add_argument("--clock", default="core_clk", help="clock pin of the lane")
    parser.add_argument("--lane", action="append", dest="lanes",
                        help="lane instance in the top, once for each lane (u_lane_0 to u_lane_3 if not given)")
    args = parser.parse_args()

    try:
        lanes = args.lanes or [f"u_lane_{index}" for index in range(4)]
        rows = split(args.top_spef, args.lane_spef, [lane.encode() for lane in lanes], args.clock.encode())
        args.output.parent.mkdir(parents=True, exist_ok=True)
        with open(args.output, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    except (SpefError, OSError) as error:
        print(f"clock pin split: {error}", file=sys.stderr)
        print("CLOCK PIN SPLIT FAIL", file=sys.stderr)
        return 1

    for row in rows:
        print(f"{row['lane']}: {row['driver']} to {row['pin']} {row['elmore_pin_ps']} ps, "
              f"to {row['load']} {row['elmore_load_ps']} ps, fraction {row['fraction']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
