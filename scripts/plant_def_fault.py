#!/usr/bin/env python3
"""Copy a DEF with one planted fault, for the checks' fail tests."""

import argparse
import re
import sys


def die_area(lines, args):
    # The die grows 20 um to the south, where there are no pins.
    units = 1000
    for index, line in enumerate(lines):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            south = y0 - 20 * units
            lines[index] = f"DIEAREA ( {x0} {south} ) ( {x1} {y1} ) ;\n"
            return f"die area ( {x0} {y0} ) ( {x1} {y1} ) made ( {x0} {south} ) ( {x1} {y1} )"
    return None


def slvt(lines, args):
    # The first logic cell whose SLVT twin is in the kit takes that twin.
    with open(args.slvt_lef) as lef:
        masters = set(re.findall(r"^MACRO (\S+)", lef.read(), re.M))
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"(\s*- (\S+) )(\S+)_ASAP7_75t_[RL]\b(.*)", line, re.S)
            logic = match and not re.match(r"TAPCELL|FILLER|DECAP", match.group(3))
            if logic and f"{match.group(3)}_ASAP7_75t_SL" in masters:
                lines[index] = f"{match.group(1)}{match.group(3)}_ASAP7_75t_SL{match.group(4)}"
                return f"{match.group(2)} made {match.group(3)}_ASAP7_75t_SL"
    return None


def pin_layer(lines, args):
    # The first west pin (commands and literals, on M4 or M6) goes to M3.
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                name = match.group(1)
            elif name and re.match(r"(cmd|lit)_", name) and re.search(r"\+ LAYER M[46] ", line):
                lines[index] = re.sub(r"\+ LAYER M[46] ", "+ LAYER M3 ", line, count=1)
                return f"pin {name} moved to M3"
    return None


def scan_cut(lines, args):
    # The first scan input in the nets loses its connection.
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.search(r" \( (\S+) SI \)", line)
            if match:
                lines[index] = line[:match.start()] + line[match.end():]
                return f"scan input of {match.group(1)} cut off"
    return None


def route_layer(lines, args):
    # A 1 um M8 segment is added to the first routed net.
    units = 1000
    inside = False
    for index, line in enumerate(lines):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"(\s*\+ ROUTED M\d+ )\( (\d+) (\d+) \)", line)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                net = next(lines[back] for back in range(index, -1, -1) if lines[back].lstrip().startswith("- "))
                lines.insert(index + 1, f"      NEW M8 ( {x} {y} ) ( {x + units} * )\n")
                return f"M8 segment added to net {net.split()[1]}"
    return None


FAULTS = {
    "die_area": die_area,
    "slvt": slvt,
    "pin_layer": pin_layer,
    "scan_cut": scan_cut,
    "route_layer": route_layer,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--slvt-lef", help="the kit's SLVT LEF, for the slvt fault")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    planted = FAULTS[args.fault](lines, args)
    if planted is None:
        sys.exit(f"plant_def_fault: no place for the {args.fault} fault in {args.source}")
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"planted: {planted}")


if __name__ == "__main__":
    main()
