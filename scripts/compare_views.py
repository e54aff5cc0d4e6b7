#!/usr/bin/env python3
"""Compare the abstract and timing views of two hand-off folders of the block."""

import argparse
import bisect
import itertools
import math
import os
import re
import sys
from collections import Counter
from decimal import Decimal


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing file")
    with open(path, encoding="latin-1") as handle:
        return handle.read()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Abstract (LEF)

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+|"')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                      "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FIXEDMASK", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE",
                    "SYMMETRY", "SITE", "SOURCE", "POWER", "PROPERTY"}
PIN_STATEMENTS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN", "PROPERTY"}


def canonical(word):
    if not NUMBER.fullmatch(word):
        return word
    text = format(Decimal(word).normalize(), "f")
    return "0" if text == "-0" else text


class LefReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = [(match.group(), match.start()) for match in LEF_TOKEN.finditer(self.text)
                       if not match.group().startswith("#")]
        self.index = 0

    def error(self, message):
        position = self.tokens[max(self.index - 1, 0)][1] if self.tokens else 0
        return ViewError(f"{self.path}:{line_of(self.text, position)}: {message}")

    def more(self):
        return self.index < len(self.tokens)

    def next(self):
        if not self.more():
            raise self.error("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        if token == '"':
            raise self.error("unterminated string")
        return token

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return [canonical(word) for word in words]
            words.append(word)

    def skip_block(self, keyword):
        while True:
            if self.next().upper() == "END" and self.more() and self.tokens[self.index][0].upper() == keyword:
                self.index += 1
                return


def shape_text(reader, keyword, words):
    mask = ""
    if words[:1] and words[0].upper() == "MASK":
        mask = f" MASK {words[1]}" if len(words) > 1 else ""
        words = words[2:]
    if keyword == "VIA":
        if len(words) != 3 or not all(NUMBER.fullmatch(word) for word in words[:2]):
            raise reader.error(f"cannot read VIA {' '.join(words)}")
        return f"VIA {words[0]} {words[1]} {words[2]}{mask}"
    if not words or len(words) % 2 or not all(NUMBER.fullmatch(word) for word in words):
        raise reader.error(f"cannot read {keyword} {' '.join(words)}")
    points = [(Decimal(words[i]), Decimal(words[i + 1])) for i in range(0, len(words), 2)]

    if keyword == "RECT":
        if len(points) != 2:
            raise reader.error(f"RECT needs two points: {' '.join(words)}")
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif keyword == "POLYGON":
        if len(points) > 1 and points[0] == points[-1]:
            points.pop()
        if len(points) < 3:
            raise reader.error(f"POLYGON needs three points: {' '.join(words)}")
        candidates = []
        for ring in (points, points[::-1]):
            start = ring.index(min(ring))
            candidates.append(ring[start:] + ring[:start])
        points = min(candidates)
    else:
        points = min(points, points[::-1])

    coordinates = " ".join(f"{canonical(str(x))} {canonical(str(y))}" for x, y in points)
    return f"{keyword} {coordinates}{mask}"


def read_geometry(reader):
    shapes = Counter()
    layer = None
    while True:
        keyword = reader.next().upper()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if "ITERATE" in (word.upper() for word in words):
            raise reader.error(f"{keyword} ITERATE is not supported")
        if keyword == "LAYER":
            layer = " ".join(words)
        elif keyword == "WIDTH":
            if layer is None:
                raise reader.error("WIDTH before LAYER")
            layer = f"{layer.split(' WIDTH ')[0]} WIDTH {' '.join(words)}"
        elif keyword == "CLASS":
            shapes[("CLASS", " ".join(words))] += 1
        elif keyword == "VIA":
            shapes[("VIA", shape_text(reader, keyword, words))] += 1
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise reader.error(f"{keyword} before LAYER")
            shapes[(layer, shape_text(reader, keyword, words))] += 1
        else:
            raise reader.error(f"unexpected {keyword} in a PORT or OBS section")


def read_pin(reader, name):
    statements = Counter()
    ports = []
    while True:
        keyword = reader.next().upper()
        if keyword == "END":
            end = reader.next()
            if end != name:
                raise reader.error(f"END {end} closes PIN {name}")
            return {"statements": statements, "ports": ports}
        if keyword == "PORT":
            ports.append(read_geometry(reader))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            statements[" ".join([keyword] + reader.statement())] += 1
        else:
            raise reader.error(f"unexpected {keyword} in PIN {name}")


def read_macro(reader, name):
    macro = {"statements": Counter(), "pins": {}, "obstructions": Counter()}
    while True:
        keyword = reader.next().upper()
        if keyword == "END":
            end = reader.next()
            if end != name:
                raise reader.error(f"END {end} closes MACRO {name}")
            return macro
        if keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise reader.error(f"PIN {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(reader)
        elif keyword in MACRO_STATEMENTS:
            macro["statements"][" ".join([keyword] + reader.statement())] += 1
        else:
            raise reader.error(f"unexpected {keyword} in MACRO {name}")


def read_lef(path):
    reader = LefReader(path)
    macros = {}
    while reader.more():
        keyword = reader.next().upper()
        if keyword == "MACRO":
            name = reader.next()
            if name in macros:
                raise reader.error(f"MACRO {name} appears twice")
            macros[name] = read_macro(reader, name)
        elif keyword == "END":
            if reader.next().upper() != "LIBRARY":
                raise reader.error("END outside a section")
            break
        elif keyword in LIBRARY_BLOCKS:
            reader.skip_block(keyword)
        elif keyword in LIBRARY_STATEMENTS:
            reader.statement()
        else:
            raise reader.error(f"unexpected {keyword}")
    return macros


def compare_counters(old, new):
    return sorted((old - new).elements()), sorted((new - old).elements())


def compare_lef(old_dir, new_dir, block, report):
    name = f"{block}.lef"
    macros = []
    for folder in (old_dir, new_dir):
        path = os.path.join(folder, name)
        try:
            found = read_lef(path)
        except ViewError as error:
            report.abstract_fail("file", str(error))
            continue
        if not found:
            report.abstract_fail("file", f"{path}: no MACRO")
        elif block not in found:
            report.abstract_fail("file", f"{path}: no MACRO {block} (found {', '.join(sorted(found))})")
        else:
            macros.append(found[block])
    if len(macros) != 2:
        return
    old, new = macros

    # macro statements
    removed, added = compare_counters(old["statements"], new["statements"])
    for statement in removed:
        report.abstract_fail("macro", f"removed {statement}")
    for statement in added:
        report.abstract_fail("macro", f"added {statement}")

    # pins
    old_pins, new_pins = old["pins"], new["pins"]
    for pin in sorted(set(old_pins) - set(new_pins)):
        report.abstract_fail(f"pin {pin}", "removed")
    for pin in sorted(set(new_pins) - set(old_pins)):
        report.abstract_fail(f"pin {pin}", "added")

    common = sorted(set(old_pins) & set(new_pins))
    shape_count = 0
    for pin in common:
        old_pin, new_pin = old_pins[pin], new_pins[pin]
        removed, added = compare_counters(old_pin["statements"], new_pin["statements"])
        for statement in removed:
            report.abstract_fail(f"pin {pin}", f"removed {statement}")
        for statement in added:
            report.abstract_fail(f"pin {pin}", f"added {statement}")

        old_shapes = sum(old_pin["ports"], Counter())
        new_shapes = sum(new_pin["ports"], Counter())
        shape_count += sum(old_shapes.values())
        removed, added = compare_counters(old_shapes, new_shapes)
        for layer, shape in removed:
            report.abstract_fail(f"pin {pin} {layer}", f"shape removed {shape}")
        for layer, shape in added:
            report.abstract_fail(f"pin {pin} {layer}", f"shape added {shape}")

        if not removed and not added:
            old_ports = sorted(sorted(port.elements()) for port in old_pin["ports"])
            new_ports = sorted(sorted(port.elements()) for port in new_pin["ports"])
            if old_ports != new_ports:
                report.abstract_fail(f"pin {pin}", f"same shapes regrouped from {len(old_ports)} "
                                     f"into {len(new_ports)} PORT sections")

    # obstructions
    removed, added = compare_counters(old["obstructions"], new["obstructions"])
    for layer, shape in removed:
        report.abstract_fail(f"OBS {layer}", f"shape removed {shape}")
    for layer, shape in added:
        report.abstract_fail(f"OBS {layer}", f"shape added {shape}")

    obstruction_count = sum(old["obstructions"].values())
    if not common:
        report.abstract_fail("pins", "no pins to compare")
    report.abstract_counts = (len(common), shape_count, obstruction_count)
    print(f"lef: {len(common)} pins, {shape_count} pin shapes, {obstruction_count} obstruction shapes "
          f"compared, {len(report.abstract)} differences")


# Timing models (Liberty)

LIB_TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\r?\n|/\*.*?\*/)+)
  | "(?P<string>(?:[^"\\]|\\.)*)"
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"/\\]|/(?!\*)|\\(?!\r?\n))+)
''', re.S | re.X)

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3}
TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint", "retaining_rise", "retaining_fall",
               "retain_rise_slew", "retain_fall_slew"}
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups", "position")

    def __init__(self, kind, args, position):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []
        self.position = position


def liberty_tokens(text, path):
    tokens = []
    position = 0
    match_at = LIB_TOKEN.match
    while position < len(text):
        match = match_at(text, position)
        if match is None:
            raise ViewError(f"{path}:{line_of(text, position)}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("word", match.group(kind).replace("\\\r\n", "").replace("\\\n", ""), position))
        elif kind != "space":
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    root = Group("", [], 0)
    stack = [root]
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2]
        return ViewError(f"{path}:{line_of(text, position)}: {message}")

    def take():
        nonlocal index
        if index >= len(tokens):
            raise fail("unexpected end of file")
        index += 1
        return tokens[index - 1]

    while index < len(tokens):
        kind, name, position = take()
        if kind == "punct" and name == "}":
            if len(stack) == 1:
                raise fail("unmatched '}'")
            stack.pop()
            continue
        if kind != "word":
            raise fail(f"expected a name, found {name!r}")

        kind, separator, _ = take()
        if separator == ":":
            words = []
            kind, word, _ = take()
            while word != ";" or kind != "punct":
                if kind != "word":
                    raise fail(f"unexpected {word!r} in attribute {name}")
                words.append(word)
                kind, word, _ = take()
            if not words:
                raise fail(f"attribute {name} has no value")
            stack[-1].attributes[name] = " ".join(words)
        elif separator == "(":
            args = []
            words = []
            kind, word, _ = take()
            while word != ")" or kind != "punct":
                if kind == "word":
                    words.append(word)
                elif word == ",":
                    args.append(" ".join(words))
                    words = []
                else:
                    raise fail(f"unexpected {word!r} in {name}(...)")
                kind, word, _ = take()
            if words or args:
                args.append(" ".join(words))
            kind, word, _ = take()
            if word == "{" and kind == "punct":
                group = Group(name, args, position)
                stack[-1].groups.append(group)
                stack.append(group)
            elif word == ";" and kind == "punct":
                stack[-1].attributes[name] = args
            else:
                raise fail(f"expected '{{' or ';' after {name}(...), found {word!r}")
        else:
            raise fail(f"expected ':' or '(' after {name}, found {separator!r}")

    if len(stack) > 1:
        raise ViewError(f"{path}:{line_of(text, stack[-1].position)}: group {stack[-1].kind} is not closed")
    return root


def numbers(value):
    text = " ".join(value) if isinstance(value, list) else value
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"not a list of numbers: {text[:60]!r}") from None


class Table:
    __slots__ = ("variables", "indexes", "values")

    def __init__(self, variables, indexes, values):
        self.variables = variables
        self.indexes = indexes
        self.values = values


def read_table(group, templates, time, capacitance):
    name = group.args[0] if group.args else ""
    template = templates.get(name)
    if template is None and name != "scalar":
        raise ViewError(f"{group.kind} uses unknown template {name!r}")
    template_attributes = template.attributes if template else {}

    variables = []
    indexes = []
    for number in (1, 2, 3):
        variable = template_attributes.get(f"variable_{number}")
        index = group.attributes.get(f"index_{number}", template_attributes.get(f"index_{number}"))
        if variable is None and index is None:
            break
        if variable is None or index is None:
            raise ViewError(f"{group.kind} has index_{number} or variable_{number} without the other")
        if "capacitance" in variable:
            scale = capacitance
        elif "transition" in variable or "time" in variable:
            scale = time
        else:
            scale = 1.0
        points = [value * scale for value in numbers(index)]
        if not points or any(b <= a for a, b in zip(points, points[1:])):
            raise ViewError(f"index_{number} of {group.kind} is not increasing")
        variables.append(variable)
        indexes.append(points)

    if "values" not in group.attributes:
        raise ViewError(f"{group.kind} has no values")
    values = [value * time for value in numbers(group.attributes["values"])]
    size = math.prod(len(index) for index in indexes)
    if len(values) != size:
        raise ViewError(f"{group.kind} has {len(values)} values for {size} index points")
    return Table(tuple(variables), indexes, values)


def unit_scale(text, scales, what, path):
    match = re.fullmatch(r"\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in scales:
        raise ViewError(f"{path}: cannot read {what} {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def read_model(path, block):
    text = read_text(path)
    root = parse_liberty(text, path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise ViewError(f"{path}: expected exactly one library group")
    library = libraries[0]

    def where(group):
        return f"{path}:{line_of(text, group.position)}"

    # units
    time_text = library.attributes.get("time_unit")
    if not isinstance(time_text, str):
        raise ViewError(f"{path}: no time_unit")
    time = unit_scale(time_text, TIME_SCALE, "time_unit", path)
    load = library.attributes.get("capacitive_load_unit")
    if not isinstance(load, list) or len(load) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit (value, unit)")
    capacitance = unit_scale("".join(load), CAPACITANCE_SCALE, "capacitive_load_unit", path)

    # cell
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise ViewError(f"{path}: no cell")
    named = [cell for cell in cells if cell.args[:1] == [block]]
    if not named:
        found = ", ".join(cell.args[0] if cell.args else "?" for cell in cells)
        raise ViewError(f"{path}: no cell {block} (found {found})")
    cell = named[0]

    templates = {group.args[0]: group for group in library.groups
                 if group.kind == "lu_table_template" and group.args}
    pin_groups = []
    for group in cell.groups:
        if group.kind in ("pin", "pg_pin"):
            pin_groups.append(group)
        elif group.kind in ("bus", "bundle"):
            pin_groups.append(group)
            pin_groups.extend(member for member in group.groups if member.kind == "pin")

    pins = {}
    arcs = {}
    for group in pin_groups:
        if group.kind == "pg_pin":
            direction = f"pg {group.attributes.get('pg_type', '?')}"
        else:
            direction = group.attributes.get("direction", "?")
        loads = {}
        for attribute in PIN_CAPACITANCES:
            if attribute in group.attributes:
                try:
                    values = numbers(group.attributes[attribute])
                    if len(values) != 1:
                        raise ViewError(f"{attribute} is not one number")
                except ViewError as error:
                    raise ViewError(f"{where(group)}: {error}") from None
                loads[attribute] = values[0] * capacitance

        for pin in group.args:
            if pin in pins:
                raise ViewError(f"{where(group)}: pin {pin} appears twice")
            pins[pin] = (direction, loads)
            occurrences = Counter()
            for timing in group.groups:
                if timing.kind != "timing":
                    continue
                attributes = timing.attributes
                condition = " ".join(f"{name} {attributes[name]}" for name in ("when", "sdf_cond")
                                     if name in attributes)
                arc = (pin, attributes.get("related_pin", "-"),
                       attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), condition)
                for table in timing.groups:
                    if table.kind not in TIME_TABLES:
                        raise ViewError(f"{where(table)}: {table.kind} in a timing group of pin {pin} "
                                        "is not a table this check compares")
                    key = arc + (table.kind,)
                    occurrences[key] += 1
                    if occurrences[key] > 1:
                        key += (f"#{occurrences[key]}",)
                    try:
                        arcs[key] = read_table(table, templates, time, capacitance)
                    except ViewError as error:
                        raise ViewError(f"{where(table)}: {error}") from None

    return {"pins": pins, "arcs": arcs, "time_unit": time_text.strip(),
            "capacitive_load_unit": ",".join(load)}


def arc_name(key):
    pin, related, timing_type, sense, condition, kind = key[:6]
    words = [f"pin {pin}", f"related {related}", timing_type, sense, condition, kind] + list(key[6:])
    return " ".join(word for word in words if word)


def interpolate(table, point):
    corners = []
    for index, x in zip(table.indexes, point):
        if len(index) == 1:
            corners.append(((0, 1.0),))
            continue
        j = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        t = (x - index[j]) / (index[j + 1] - index[j])
        corners.append(((j, 1.0 - t), (j + 1, t)))
    sizes = [len(index) for index in table.indexes]
    total = 0.0
    for combination in itertools.product(*corners):
        offset = 0
        weight = 1.0
        for (position, share), size in zip(combination, sizes):
            offset = offset * size + position
            weight *= share
        total += weight * table.values[offset]
    return total


def same_points(old, new):
    return len(old) == len(new) and all(math.isclose(a, b, rel_tol=1e-9, abs_tol=1e-9)
                                         for a, b in zip(old, new))


def compare_tables(old, new):
    """Largest signed difference (new - old), its index point and the numbers of the changed indexes."""
    changed = [number for number, (before, after) in enumerate(zip(old.indexes, new.indexes), 1)
               if not same_points(before, after)]
    points = list(itertools.product(*old.indexes))

    # Compare on the old index points; with a changed index the new table is interpolated there.
    if changed:
        new_values = [interpolate(new, point) for point in points]
    else:
        new_values = new.values
    largest = 0.0
    largest_at = points[0]
    for point, before, after in zip(points, old.values, new_values):
        if abs(after - before) > abs(largest):
            largest = after - before
            largest_at = point
    return largest, largest_at, changed


def point_text(point):
    return "(" + ", ".join(f"{value:g}" for value in point) + ")"


def compare_corner(corner, old_dir, new_dir, block, args, report):
    summary = {"corner": corner, "compared": 0, "over": [], "largest": None, "failures": []}
    report.corners.append(summary)

    def fail(text):
        summary["failures"].append(text)
        report.fail(f"{corner}: {text}")

    name = f"{block}_{corner}.lib"
    models = []
    for folder in (old_dir, new_dir):
        try:
            models.append(read_model(os.path.join(folder, name), block))
        except ViewError as error:
            fail(str(error))
    if len(models) != 2:
        return
    old, new = models
    print(f"{corner}: time unit {old['time_unit']} and {new['time_unit']}, capacitive load unit "
          f"{old['capacitive_load_unit']} and {new['capacitive_load_unit']}; differences in ps and fF")

    # pins
    old_pins, new_pins = old["pins"], new["pins"]
    changed_pins = set(old_pins) ^ set(new_pins)
    for pin in sorted(set(old_pins) - set(new_pins)):
        count = sum(1 for key in old["arcs"] if key[0] == pin)
        fail(f"pin {pin} removed (with {count} arcs)")
    for pin in sorted(set(new_pins) - set(old_pins)):
        count = sum(1 for key in new["arcs"] if key[0] == pin)
        fail(f"pin {pin} added (with {count} arcs)")
    for pin in sorted(set(old_pins) & set(new_pins)):
        (old_direction, old_loads), (new_direction, new_loads) = old_pins[pin], new_pins[pin]
        if old_direction != new_direction:
            fail(f"pin {pin} direction {old_direction} -> {new_direction}")
        for attribute in PIN_CAPACITANCES:
            if (attribute in old_loads) != (attribute in new_loads):
                print(f"{corner} capacitance: pin {pin} {attribute} only in the "
                      f"{'old' if attribute in old_loads else 'new'} model")
            elif attribute in old_loads:
                delta = new_loads[attribute] - old_loads[attribute]
                if abs(delta) > args.ff:
                    print(f"{corner} capacitance: pin {pin} {attribute} {old_loads[attribute]:.4f} -> "
                          f"{new_loads[attribute]:.4f} fF ({delta:+.4f})")

    # arcs present on one side
    old_arcs, new_arcs = old["arcs"], new["arcs"]
    for key in sorted(set(old_arcs) - set(new_arcs)):
        if key[0] not in changed_pins:
            fail(f"arc only in the old model: {arc_name(key)}")
    for key in sorted(set(new_arcs) - set(old_arcs)):
        if key[0] not in changed_pins:
            fail(f"arc only in the new model: {arc_name(key)}")

    # tables
    results = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        old_table, new_table = old_arcs[key], new_arcs[key]
        if old_table.variables != new_table.variables:
            fail(f"table variables {', '.join(old_table.variables)} -> {', '.join(new_table.variables)}: "
                 f"{arc_name(key)}")
            continue
        largest, largest_at, changed = compare_tables(old_table, new_table)
        results.append((key, largest, largest_at, changed))
        for number in changed:
            before = ",".join(f"{value:g}" for value in old_table.indexes[number - 1])
            after = ",".join(f"{value:g}" for value in new_table.indexes[number - 1])
            print(f"{corner} index_{number} changed from {before} to {after}, new table interpolated: "
                  f"{arc_name(key)}")
        if args.all_arcs:
            print(f"{corner} arc {largest:+9.3f} ps  {arc_name(key)}")

    summary["compared"] = len(results)
    summary["index_changed"] = sum(1 for result in results if result[3])
    if not results:
        fail("no timing arcs compared")
        return
    largest_result = max(results, key=lambda result: abs(result[1]))
    if largest_result[1]:
        summary["largest"] = largest_result
    summary["over"] = sorted((result for result in results if abs(result[1]) > args.ps),
                             key=lambda result: -abs(result[1]))
    for key, largest, largest_at, _ in summary["over"]:
        print(f"{corner} over {args.ps:g} ps: {largest:+9.3f} ps at {point_text(largest_at)}  "
              f"{arc_name(key)}")
    largest_text = "largest 0.000 ps"
    if summary["largest"]:
        key, largest, largest_at, _ = summary["largest"]
        largest_text = f"largest {largest:+.3f} ps at {point_text(largest_at)} ({arc_name(key)})"
    print(f"{corner}: {len(results)} arcs compared, {len(summary['over'])} over {args.ps:g} ps, "
          f"{summary['index_changed']} with a changed index, {largest_text}")


# Report

class Report:
    def __init__(self):
        self.failures = 0
        self.abstract = []
        self.abstract_counts = None
        self.corners = []

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def abstract_fail(self, item, text):
        self.abstract.append((item, text))
        self.fail(f"lef: {item}: {text}")


def literal(text):
    return f"``{text}``" if text and text != "-" else "-"


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(headers), border] + [line(row) for row in rows] + [border, ""]


def write_rst(path, args, report, limit=200):
    lines = ["View comparison", "===============", "",
             f"Old views: ``{args.old}``. New views: ``{args.new}``. Timing differences are in ps, "
             f"taken as new minus old at the old index points, and listed above {args.ps:g} ps.", "",
             "Abstract", "--------", ""]

    if report.abstract:
        rows = [(literal(item), text) for item, text in report.abstract]
    elif report.abstract_counts:
        pins, shapes, obstructions = report.abstract_counts
        rows = [("all", f"equal: {pins} pins, {shapes} pin shapes, {obstructions} obstruction shapes")]
    else:
        rows = [("all", "not compared")]
    lines += rst_table(("Item", "Difference"), rows)

    lines += ["Timing", "------", ""]
    rows = []
    for summary in report.corners:
        if summary["largest"]:
            key, largest, _, _ = summary["largest"]
            largest_cells = (f"{largest:+.3f}", literal(key[0]), literal(key[1]), key[5])
        else:
            largest_cells = ("0.000" if summary["compared"] else "-", "-", "-", "-")
        rows.append((summary["corner"], summary["compared"], len(summary["over"])) + largest_cells
                    + (summary.get("index_changed", 0), len(summary["failures"])))
    lines += rst_table(("Corner", "Arcs compared", f"Over {args.ps:g} ps", "Largest (ps)", "Pin",
                        "Related pin", "Kind", "Index changed", "Failures"), rows)

    for summary in report.corners:
        if summary["failures"]:
            lines += [f"Failures in the {summary['corner']} corner:", ""]
            lines += [f"- {text}" for text in summary["failures"][:limit]]
            if len(summary["failures"]) > limit:
                lines.append(f"- and {len(summary['failures']) - limit} more")
            lines.append("")

    for summary in report.corners:
        over = summary["over"]
        if not over:
            continue
        title = f"Arcs over {args.ps:g} ps, {summary['corner']} corner"
        lines += [title, "~" * len(title), ""]
        rows = [(literal(key[0]), literal(key[1]), " ".join(word for word in key[2:5] if word), key[5],
                 f"{largest:+.3f}") for key, largest, _, _ in over[:limit]]
        lines += rst_table(("Pin", "Related pin", "Type", "Kind", "Difference (ps)"), rows)
        if len(over) > limit:
            lines += [f"And {len(over) - limit} more arcs over {args.ps:g} ps.", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the old release")
    parser.add_argument("new", help="hand-off folder of the new release")
    parser.add_argument("--block", default="spr_recon")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--ps", type=float, default=1.0, help="list arcs that changed by more than this")
    parser.add_argument("--ff", type=float, default=0.05,
                        help="list pin capacitances that changed by more than this")
    parser.add_argument("--all-arcs", action="store_true", help="print the largest difference of every arc")
    parser.add_argument("--rst", help="also write a reStructuredText section to this file")
    args = parser.parse_args()

    report = Report()
    print(f"compare_views: old {args.old}, new {args.new}")
    for folder in (args.old, args.new):
        if not os.path.isdir(folder):
            report.fail(f"{folder}: not a folder")

    compare_lef(args.old, args.new, args.block, report)
    for corner in args.corners:
        compare_corner(corner, args.old, args.new, args.block, args, report)

    if args.rst:
        write_rst(args.rst, args, report)
    print(f"compare_views: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
