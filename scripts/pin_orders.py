#!/usr/bin/env python3
"""Write the pin order of each die edge of a routed DEF as an RST page."""

import argparse
import re
import sys
import textwrap
from decimal import Decimal
from pathlib import Path

SIDES = ("west", "east", "north", "south")

# Shape corners of a pin in orientation N, turned into each other orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_sections(path):
    """Units, die corners and the statements of the PINS section."""
    units = None
    die = None
    statements = None
    header = 0
    text = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if statements is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    die = [(int(x), int(y)) for x, y in points]
                elif words[0] == "PINS":
                    header = int(words[1])
                    statements = []
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append((number, line))
        else:
            raise DefError("no PINS section" if statements is None else "PINS section has no END PINS")

    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line before PINS")
    if die is None:
        raise DefError("no DIEAREA line before PINS")
    if len(die) == 4:
        xs = sorted({x for x, _ in die})
        ys = sorted({y for _, y in die})
        if len(xs) != 2 or len(ys) != 2:
            raise DefError(f"die area {die} is not a rectangle")
        die = [(xs[0], ys[0]), (xs[1], ys[1])]
    if len(die) != 2:
        raise DefError(f"die area with {len(die)} points is not a rectangle")

    # Statements end at a lone semicolon, which may close any line
    current = []
    first_line = None
    for number, line in text:
        for word in line.split():
            if first_line is None:
                first_line = number
            if word == ";":
                statements.append((first_line, current))
                current = []
                first_line = None
            elif word.endswith(";"):
                current.append(word[:-1])
                statements.append((first_line, current))
                current = []
                first_line = None
            else:
                current.append(word)
    if current:
        raise DefError(f"line {first_line}: pin statement without its closing semicolon")
    if len(statements) != header:
        raise DefError(f"PINS {header} announced, {len(statements)} found")
    return units, die, statements


def point(words, index, line):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError(f"line {line}: expected ( x y ) at {' '.join(words[index:index + 4])}")
    try:
        return int(words[index + 1]), int(words[index + 2]), index + 4
    except ValueError:
        raise DefError(f"line {line}: bad coordinates {' '.join(words[index:index + 4])}") from None


def parse_pin(line, words):
    """One PINS statement as a dict with its ports' layer, rectangle and placement."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"line {line}: pin statement does not start with '- NAME'")
    pin = {"name": words[1], "line": line, "special": False, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"line {line}: {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if key == "USE":
                pin["use"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            port = {"shapes": []}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": []}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(words, index, line)
            x2, y2, index = point(words, index, line)
            port["shapes"].append((layer, (x1, y1, x2, y2)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"line {line}: {pin['name']}: placement before any shape")
            x, y, index = point(words, index, line)
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise DefError(f"line {line}: {pin['name']}: unknown orientation {orientation}")
            port["origin"] = (x, y, orientation)
            index += 1
        else:
            raise DefError(f"line {line}: {pin['name']}: '+ {key}' is not read by this script")
    return pin


def locate(pin, units, die):
    """Side, layer and centre of a signal pin, in DEF units."""
    name = pin["name"]
    if len(pin["ports"]) != 1:
        raise DefError(f"line {pin['line']}: {name} has {len(pin['ports'])} ports, the tables take one")
    port = pin["ports"][0]
    if len(port["shapes"]) != 1 or "origin" not in port:
        raise DefError(f"line {pin['line']}: {name} needs one shape and a placement, "
                       f"has {len(port['shapes'])} shapes{'' if 'origin' in port else ' and no placement'}")
    x, y, orientation = port["origin"]
    layer, (x1, y1, x2, y2) = port["shapes"][0]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
    low_x = x + min(cx for cx, _ in corners)
    high_x = x + max(cx for cx, _ in corners)
    low_y = y + min(cy for _, cy in corners)
    high_y = y + max(cy for _, cy in corners)

    (die_x1, die_y1), (die_x2, die_y2) = die
    touched = [side for side, reached in (
        ("west", low_x <= die_x1),
        ("east", high_x >= die_x2),
        ("north", high_y >= die_y2),
        ("south", low_y <= die_y1),
    ) if reached]
    if len(touched) != 1:
        where = "no die edge" if not touched else " and ".join(touched)
        raise DefError(
            f"line {pin['line']}: {name} at ({x / units}, {y / units}) on {layer} touches {where}")

    # Centres are kept doubled, so that half a DEF unit stays exact
    centre_x = low_x + high_x
    centre_y = low_y + high_y
    offset = centre_y - 2 * die_y1 if touched[0] in ("west", "east") else centre_x - 2 * die_x1
    return {"name": name, "side": touched[0], "layer": layer,
            "offset": offset, "x": centre_x, "y": centre_y}


def microns(doubled, units):
    value = Decimal(doubled) / Decimal(2 * units)
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return match.group(1) if match else name


def edge_order(pins):
    """Pins along the edge, with each bus as one block at its first pin."""
    blocks = {}
    for pin in sorted(pins, key=lambda item: (item["offset"], item["name"])):
        blocks.setdefault(bus_name(pin["name"]), []).append(pin)
    ordered = [pin for block in blocks.values() for pin in block]

    # Buses whose bits have other signals between them along the edge
    spread = []
    for bus, block in blocks.items():
        if len(block) < 2:
            continue
        low, high = block[0]["offset"], block[-1]["offset"]
        if any(low < pin["offset"] < high and bus_name(pin["name"]) != bus for pin in pins):
            spread.append(bus)
    return ordered, spread


def table(rows, units):
    headings = ["Signal", "Side", "Layer", "Offset (um)", "x (um)", "y (um)"]
    cells = [[f"``{row['name']}``", row["side"], row["layer"], microns(row["offset"], units),
              microns(row["x"], units), microns(row["y"], units)] for row in rows]
    widths = [max(len(line[column]) for line in cells + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for line in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def write_page(def_path, design, units, die, by_side, supplies):
    (die_x1, die_y1), (die_x2, die_y2) = die
    width = microns(2 * (die_x2 - die_x1), units)
    height = microns(2 * (die_y2 - die_y1), units)
    title = f"{design} pin order"
    text = (f"The die is {width} x {height} um. Each table lists the pins of one edge from the die's "
            "south-west corner onwards, so the west and east edges run from south to north and the "
            "north edge runs from west to east. The offset is the distance of the pin centre from that "
            "corner along the edge, and x and y give the centre itself.")
    if supplies:
        text += f" The supply pins ({', '.join(f'``{name}``' for name in supplies)}) are not listed."
    lines = [
        f".. Generated by scripts/pin_orders.py from {def_path}. Do not edit by hand.",
        "",
        title,
        "=" * len(title),
        "",
    ] + textwrap.wrap(text, 78, break_on_hyphens=False)

    for side in SIDES:
        pins = by_side.get(side, [])
        if not pins and side == "south":
            continue
        heading = f"{side.capitalize()} edge"
        lines += ["", heading, "-" * len(heading), ""]
        if not pins:
            lines.append("This edge has no pins.")
            continue
        ordered, spread = edge_order(pins)
        layers = sorted({pin["layer"] for pin in pins})
        text = f"{len(pins)} pins on {' and '.join(layers)}."
        if spread:
            quoted = [f"``{bus}``" for bus in spread]
            names = quoted[0] if len(quoted) == 1 else f"{', '.join(quoted[:-1])} and {quoted[-1]}"
            text += (f" The bits of {names} have other pins between them, so each of these buses "
                     "is listed as one block at the place of its first bit.")
        lines += textwrap.wrap(text, 78, break_on_hyphens=False) + [""]
        lines += table(ordered, units)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="RST file to write")
    parser.add_argument("--require", nargs="*", default=[], choices=SIDES,
                        help="sides that must have pins")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
        if design is None:
            raise DefError("no DESIGN line")
        units, die, statements = read_sections(args.def_file)
        by_side = {}
        supplies = []
        for line, words in statements:
            try:
                pin = parse_pin(line, words)
            except IndexError:
                raise DefError(f"line {line}: pin statement ends early: {' '.join(words)}") from None
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
                continue
            located = locate(pin, units, die)
            by_side.setdefault(located["side"], []).append(located)
        for side in args.require:
            if not by_side.get(side):
                raise DefError(f"no pins on the {side} edge")
    except (OSError, DefError, IndexError, ValueError) as error:
        print(f"pin_orders: {args.def_file}: {error}", file=sys.stderr)
        return 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(write_page(args.def_file, design, units, die, by_side, supplies))
    counts = ", ".join(f"{side} {len(by_side.get(side, []))}" for side in SIDES)
    print(f"pin_orders: {args.output}: {counts} pins, {len(supplies)} supply pins left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
