#!/usr/bin/env python3
"""Copy a routed DEF, a mode's SDC or the route reports with one planted fault, for the route gate's fail tests."""

import argparse
import os
import re
import shutil
import sys

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def sections(lines, name):
    """Index of each line inside the DEF section NAME."""
    inside = False
    for index, line in enumerate(lines):
        if line.startswith(f"{name} "):
            inside = True
        elif line.startswith(f"END {name}"):
            return
        elif inside:
            yield index


def components(lines):
    """(index, name, master, x, y, orientation) of each placed component."""
    for index in sections(lines, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", lines[index])
        if match:
            name, master, x, y, orientation = match.groups()
            yield index, name, master, int(x), int(y), orientation


def first_logic_cell(lines, masters=None):
    for entry in components(lines):
        master = entry[2]
        if PHYSICAL.match(master) or "_ASAP7_" not in master:
            continue
        if masters is None or master in masters:
            return entry
    return None


def unrouted(lines, args):
    # The first signal net with two or more pins loses all of its wires.
    net = None
    for index in list(sections(lines, "NETS")):
        line = lines[index]
        match = re.match(r"\s*- (\S+) (.*)", line)
        if match:
            pins = re.findall(r"\( \S+ \S+ \)", match.group(2))
            net = match.group(1) if len(pins) >= 2 and "+ USE SIGNAL" in line else None
            continue
        if net and line.lstrip().startswith("+ ROUTED"):
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            lines[index:end + 1] = ["      ;\n"]
            return f"wires of net {net} removed ({end - index + 1} lines)"
    return None


def supply(lines, args):
    # VDD joins every cell by name but the first logic cell, in place of the wildcard.
    masters = powered_masters(args.lef)
    victim = first_logic_cell(lines, masters)
    if victim is None:
        return None
    names = [name for _, name, master, *_ in components(lines) if master in masters and name != victim[1]]
    for index in sections(lines, "SPECIALNETS"):
        line = lines[index]
        if re.match(r"\s*- VDD ", line) and "( * VDD )" in line:
            explicit = "".join(f"\n      ( {name} VDD )" for name in names)
            lines[index] = line.replace(" ( * VDD )", explicit + "\n     ", 1)
            return f"VDD pin of {victim[1]} ({victim[2]}) left unconnected"
    return None


def powered_masters(lef_files):
    if not lef_files:
        sys.exit("plant_route_fault: the supply fault needs --lef")
    masters = set()
    for lef in lef_files:
        with open(lef) as source:
            text = source.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"^\s*PIN VDD\s*$", block.group(2), re.M):
                masters.add(block.group(1))
    return masters


def overlap(lines, args):
    # A filler of the first logic cell's row is moved onto that cell.
    victim = first_logic_cell(lines)
    if victim is None:
        return None
    _, name, master, x, y, orientation = victim
    for index, filler, filler_master, _, filler_y, filler_orientation in components(lines):
        if filler_master.startswith("FILLER") and filler_y == y and filler_orientation == orientation:
            lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", lines[index], count=1)
            return f"filler {filler} moved onto {name} ({master}) at ( {x} {y} )"
    return None


def period(lines, args):
    # The core clock runs at half its period, so axi_clk stays a whole multiple of it.
    for index, line in enumerate(lines):
        match = re.match(r"(create_clock -name clk -period )(\d+(?:\.\d*)?)(.*)", line, re.S)
        if match:
            cut = float(match.group(2)) / 2
            lines[index] = f"{match.group(1)}{cut:g}{match.group(3)}"
            return f"clk period {match.group(2)} cut to {cut:g}"
    return None


def unconstrained(lines, args):
    # The first west output drops out of both of its output delays.
    changed = 0
    for index, line in enumerate(lines):
        if re.match(r"set_output_delay .* \$west_out\s*$", line):
            lines[index] = line.replace("$west_out", "[lrange $west_out 1 end]")
            changed += 1
    if changed != 2:
        return None
    return "first port of west_out left without output delay"


def sdc_port(lines, args):
    lines.append("\n# Planted: a port that the design does not have\n")
    lines.append("set_input_delay {*}$core -max 430 [get_ports cmd_missing_port]\n")
    return "set_input_delay on port cmd_missing_port, which does not exist"


def drc_report(source, target):
    # The other route reports are copied as they are, so only the DRC report differs.
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        if name.startswith("7_route_") and name.endswith(".rpt"):
            shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
    with open(os.path.join(target, "7_route_drc.rpt"), "w") as report:
        report.write("violation type: Short\n")
        report.write("\tsrcs: net:_0001_ net:_0002_\n")
        report.write("\tbbox = (151.5360, 110.2080) - (152.4120, 110.2320) on Layer M4\n")
    return "one Short on M4 in 7_route_drc.rpt"


FAULTS = {
    "unrouted": unrouted,
    "supply": supply,
    "overlap": overlap,
    "period": period,
    "unconstrained": unconstrained,
    "sdc_port": sdc_port,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(list(FAULTS) + ["drc_report"]))
    parser.add_argument("source", help="DEF or SDC file, or the reports folder for drc_report")
    parser.add_argument("target")
    parser.add_argument("--lef", nargs="*", help="the LEF files, for the supply fault")
    args = parser.parse_args()

    if args.fault == "drc_report":
        if not os.path.isfile(os.path.join(args.source, "7_route_drc.rpt")):
            sys.exit(f"plant_route_fault: no 7_route_drc.rpt in {args.source}")
        print(f"planted: {drc_report(args.source, args.target)}")
        return

    with open(args.source) as source:
        lines = source.readlines()
    planted = FAULTS[args.fault](lines, args)
    if planted is None:
        sys.exit(f"plant_route_fault: no place for the {args.fault} fault in {args.source}")
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"planted: {planted}")


if __name__ == "__main__":
    main()
