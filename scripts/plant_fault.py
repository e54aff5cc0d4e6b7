#!/usr/bin/env python3
"""Copy a flat netlist with one planted fault, for the tests that must catch it."""

import argparse
import collections
import re
import sys

from scan_chains import kind, parse

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def drivers(netlist):
    driven = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        driven[net] = (name, pin)
    for source, targets in netlist.aliases.items():
        for target in targets:
            driven[target] = (None, source)
    return driven


def driving_flop(netlist, driven, net):
    """The flop behind a net, through buffers and inverters."""
    while True:
        name, pin = driven[net]
        if name is None:
            net = pin
            continue
        master, pins = netlist.cells[name]
        if kind(master) == "flop":
            return name
        if kind(master) not in ("buffer", "inverter"):
            raise ValueError(f"{net} is driven by {master} {name}")
        net = pins["A"][0]


def reset_levels(netlist, port):
    """Nets that follow a reset port, each with its level while the reset is high (inactive).

    The reset register (a flop whose D follows the port) is followed too, so
    that both the port-stage and the core-stage reset terms are found.
    """
    levels = {port: 1}
    queue = collections.deque([port])
    while queue:
        net = queue.popleft()
        level = levels[net]
        following = [(alias, level) for alias in netlist.aliases.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            cell = kind(master)
            if cell == "buffer" and pin == "A":
                following += [(output, level) for output in pins["Y"]]
            elif cell == "inverter" and pin == "A":
                following += [(output, 1 - level) for output in pins["Y"]]
            elif cell == "flop" and pin == "D":
                following += [(output, 1 - level) for output in pins["QN"]]
        for net_next, level_next in following:
            if net_next is not None and net_next not in levels:
                levels[net_next] = level_next
                queue.append(net_next)
    return levels


def reset_pins(netlist, driven, flop, levels, depth):
    """Gate inputs in the D cone of a flop that take a reset net."""
    found = []
    seen = set()
    frontier = [netlist.cells[flop][1]["D"][0]]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen or net not in driven:
                continue
            seen.add(net)
            name, pin = driven[net]
            if name is None:
                following.append(pin)
                continue
            master, pins = netlist.cells[name]
            if kind(master) == "flop":
                continue
            for input_pin, nets in pins.items():
                if input_pin in OUTPUT_PINS or nets[0] is None:
                    continue
                if nets[0] in levels:
                    found.append((name, input_pin, levels[nets[0]]))
                else:
                    following.append(nets[0])
        frontier = following
    return found


def instance_pattern(name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    return re.compile(r"^\s*\S+\s+" + re.escape(token) + r"\s*\(", re.M)


def reconnect(text, name, pin, value):
    match = instance_pattern(name).search(text)
    if not match:
        raise ValueError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()\s]+)\s*\)", f".{pin}({value})", statement)
    if count != 1:
        raise ValueError(f"pin {pin} of {name} not found")
    return text[:match.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--reset-tie", nargs=2, metavar=("OUTPUT", "RESET"),
                        help="tie the reset terms of the flop behind OUTPUT to the inactive level of RESET")
    faults.add_argument("--macro-enable", metavar="MASTER",
                        help="connect the enable of the first MASTER macro to scan_en")
    faults.add_argument("--gate-open", metavar="PATTERN",
                        help="tie the enable of the first clock gate whose instance name matches PATTERN to 1")
    arguments = parser.parse_args()

    netlist = parse(arguments.netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.reset_tie:
        output, reset = arguments.reset_tie
        driven = drivers(netlist)
        flop = driving_flop(netlist, driven, output)
        found = reset_pins(netlist, driven, flop, reset_levels(netlist, reset), depth=6)
        if not found:
            sys.exit(f"no reset term found in front of {flop}")
        for name, pin, level in found:
            text = reconnect(text, name, pin, f"1'b{level}")
            print(f"{output}: flop {flop}, pin {pin} of {name} tied to {level}")
    elif arguments.gate_open:
        pattern = re.compile(arguments.gate_open)
        names = sorted(name for name, (cell, _) in netlist.cells.items()
                       if cell.startswith("ICG") and pattern.search(name))
        if not names:
            sys.exit(f"no clock gate matches {arguments.gate_open}")
        text = reconnect(text, names[0], "ENA", "1'b1")
        print(f"ENA of {names[0]} tied to 1")
    else:
        pins = {"fakeram_256x128": "ce_in", "fakeregfile_128x64": "wen_in", "fakeregfile_64x64": "wen_in"}
        master = arguments.macro_enable
        names = sorted(name for name, (cell, _) in netlist.cells.items() if cell == master)
        if not names:
            sys.exit(f"no {master} macro")
        text = reconnect(text, names[0], pins[master], "scan_en")
        print(f"{pins[master]} of {names[0]} connected to scan_en")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
