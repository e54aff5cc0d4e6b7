#!/usr/bin/env python3
"""Power of a sign-off run by unit, by cell class and by register group.

Reads the per-instance table of the power check (power/instances.tsv, watts)
and prints milliwatts: by unit two levels deep, as synthesis counts cells; by
class of cell (macros, registers, clock gates, the clock tree's buffers, the
rest of the logic); and by the register groups named with --group NAME=REGEX
(instance names, registers only). A row that cannot be read stops the script.
"""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clkmacro|clknet)")


def unit_of(name):
    parts = name.split("/")
    if len(parts) < 2:
        return "(top)"
    if len(parts) >= 3 and parts[0] in ("u_luma", "u_chroma", "u_intake"):
        return "/".join(parts[:2])
    return parts[0]


def cell_class(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if FLOP.match(cell):
        return "registers"
    if GATE.match(cell):
        return "clock gates"
    if CLOCK_BUFFER.match(instance.split("/")[-1]):
        return "clock tree buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="the fixed figure that the limits add for all macros together, to show beside the table")
    arguments = parser.parse_args()

    groups = []
    for entry in arguments.group:
        name, _, pattern = entry.partition("=")
        groups.append((name, re.compile(pattern)))

    units = collections.defaultdict(float)
    classes = collections.defaultdict(float)
    group_power = collections.defaultdict(float)
    group_count = collections.defaultdict(int)
    total = 0.0
    rows = 0
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_units: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_units: line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                watts = float(fields[column])
            except ValueError:
                sys.exit(f"power_units: line {number}: unread power '{fields[column]}'")
            milliwatts = watts * 1000.0
            rows += 1
            total += milliwatts
            units[unit_of(instance)] += milliwatts
            kind = cell_class(instance, cell)
            classes[kind] += milliwatts
            if kind == "registers":
                for name, pattern in groups:
                    if pattern.search(instance):
                        group_power[name] += milliwatts
                        group_count[name] += 1
    if not rows:
        sys.exit("power_units: no instance")

    print(f"instances {rows}, total {total:.2f} mW from the table")
    if arguments.macro_mw:
        print(f"plus the fixed macro figure of {arguments.macro_mw:.2f} mW: {total + arguments.macro_mw:.2f} mW")
    print("\nby class (mW)")
    for name, value in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {value:8.2f}")
    print("\nby unit (mW)")
    for name, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {value:8.2f}")
    if groups:
        print("\nregister groups (mW)")
        for name, _ in groups:
            print(f"  {name:24} {group_power[name]:8.2f}  {group_count[name]:6d} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
