#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and polarities."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
SUFFIX = re.compile(r"_ASAP7_75t_[RLS]$")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ENABLE_PINS = {
    "fakeram_256x128": ["ce_in"],
    "fakeregfile_128x64": ["wen_in", "ren_in"],
    "fakeregfile_64x64": ["wen_in", "ren_in"],
}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)
        self.ports = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_name(stream, token):
    name = token
    if stream and stream[0] == "[":
        end = stream.index("]")
        name += "".join(stream[:end + 1])
        del stream[:end + 1]
    return name


def read_expression(stream):
    """Nets of a port expression, most significant first; constants become None."""
    token = stream.pop(0)
    if token == ")":
        stream.insert(0, token)
        return []
    if token == "{":
        nets = []
        while True:
            nets += read_expression(stream)
            token = stream.pop(0)
            if token == "}":
                return nets
    if token[0].isdigit():
        return [None]
    return [read_name(stream, token)]


def parse(path):
    netlist = Netlist()
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    stream.reverse()
    statement = []
    statements = []
    while stream:
        token = stream.pop()
        statement.append(token)
        if token == ";":
            statements.append(statement)
            statement = []

    for statement in statements:
        head = statement[0]
        if head in ("module", "wire", "endmodule"):
            continue
        if head in ("input", "output", "inout"):
            width = 1
            body = statement[1:-1]
            if body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                width = abs(msb - lsb) + 1
                body = body[5:]
            for name in body:
                if name != ",":
                    netlist.ports[name] = (head, width)
            continue
        if head == "assign":
            body = statement[1:-1]
            target = read_name(body, body.pop(0))
            body.pop(0)
            source = read_expression(body)[0]
            if source is not None:
                netlist.aliases[source].append(target)
            continue

        master, name = statement[0], statement[1]
        body = statement[2:-1]
        if body[0] != "(":
            raise ValueError(f"unexpected statement at {master} {name}")
        body = body[1:]
        pins = {}
        while body and body[0] == ".":
            pin = body[1]
            body = body[3:]
            pins[pin] = read_expression(body)
            body = body[2:] if body[1:2] == [","] else body[1:]
        netlist.cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    netlist.loads[net].append((name, pin))
    return netlist


def kind(master):
    base = SUFFIX.sub("", master)
    if SCAN_FLOP.match(base):
        return "flop"
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    return "other"


def next_stops(netlist, start):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    seen = {start}
    queue = collections.deque([(start, 0)])
    while queue:
        net, inverted = queue.popleft()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, inverted))
        following = [(alias, inverted) for alias in netlist.aliases.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            cell = kind(master)
            if cell == "flop" and pin == "SI":
                stops.append(("flop", name, inverted))
            elif cell in ("buffer", "inverter") and pin == "A":
                following += [(output, inverted ^ (cell == "inverter")) for output in pins["Y"]]
        for net_next, inverted_next in following:
            if net_next is not None and net_next not in seen:
                seen.add(net_next)
                queue.append((net_next, inverted_next))
    return stops


def buffered_from(netlist, start):
    """Nets driven from a net through buffers and inverter pairs, without inversion."""
    reached = {(start, 0)}
    queue = collections.deque([(start, 0)])
    while queue:
        net, inverted = queue.popleft()
        following = [(alias, inverted) for alias in netlist.aliases.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            cell = kind(master)
            if cell in ("buffer", "inverter") and pin == "A":
                following += [(output, inverted ^ (cell == "inverter")) for output in pins["Y"]]
        for step in following:
            if step[0] is not None and step not in reached:
                reached.add(step)
                queue.append(step)
    return {net for net, inverted in reached if not inverted}


def trace(netlist, chain, scan_enable):
    net = f"scan_in[{chain}]"
    flops = []
    inverted = 0
    while True:
        stops = next_stops(netlist, net)
        if len(stops) != 1:
            found = ", ".join(stop[1] for stop in stops) or "nothing"
            raise ValueError(f"chain {chain}: net {net} reaches {found}")
        where, name, inversion = stops[0]
        inverted ^= inversion
        if where == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {name}")
            return flops, inverted
        master, pins = netlist.cells[name]
        if SCAN_FLOP.match(SUFFIX.sub("", master)).group(1) != "H":
            raise ValueError(f"chain {chain}: {name} ({master}) shifts on the falling edge")
        if pins.get("SE", [None])[0] not in scan_enable:
            raise ValueError(f"chain {chain}: SE of {name} is not driven from scan_en")
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        # the scan flops store the scan input and drive only QN
        inverted ^= 1
        net = pins["QN"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="plusarg file for the shift testbench")
    arguments = parser.parse_args()

    netlist = parse(arguments.netlist)
    chains = netlist.ports.get("scan_in", ("input", 0))[1]
    if chains == 0:
        sys.exit("no scan_in port")
    scan_enable = buffered_from(netlist, "scan_en")

    lines = []
    on_chains = set()
    for chain in range(chains):
        flops, inverted = trace(netlist, chain, scan_enable)
        on_chains.update(flops)
        lines.append(f"+chain_length_{chain}={len(flops)} +chain_inverted_{chain}={inverted}")
        print(f"chain {chain:2d}: {len(flops):5d} flops, {'inverting' if inverted else 'non-inverting'}")

    flops = [name for name, (master, _) in netlist.cells.items() if kind(master) == "flop"]
    missing = [name for name in flops if name not in on_chains]
    print(f"{len(on_chains)} of {len(flops)} scan flops on the chains")
    if missing:
        sys.exit(f"scan flops on no chain: {len(missing)}, first {missing[0]}")

    # every macro enable pin must be a single net, which the testbench probes in the model
    macros = 0
    for name, (master, pins) in netlist.cells.items():
        if master in ENABLE_PINS:
            macros += 1
            for pin in ENABLE_PINS[master]:
                if len(pins.get(pin, [])) != 1:
                    sys.exit(f"{name}: pin {pin} is not connected to one net")
    print(f"{macros} macros")
    lines.append(f"+macros={macros}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
