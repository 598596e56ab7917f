#!/usr/bin/env python3

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(REPO, "flow", "settings.tcl")
PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
           "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}


class LayoutError(Exception):
    pass


def read_settings(path=SETTINGS):
    """Plain `set name value` lines of a Tcl settings file, with $name and $::env(NAME) substituted, and
    the overrides that test for an environment variable."""
    values = {}

    def substitute(match):
        if match.group(1):
            if match.group(1) not in os.environ:
                raise LayoutError(f"{path}: environment has no {match.group(1)}")
            return os.environ[match.group(1)]
        if match.group(2) not in values:
            raise LayoutError(f"{path}: ${match.group(2)} is used before it is set")
        return values[match.group(2)]

    with open(path) as handle:
        lines = handle.read().splitlines()
    statements, pending = [], ""
    for line in lines:
        pending = f"{pending} {line.strip()}" if pending else line
        if pending.count("{") == pending.count("}"):
            statements.append(pending)
            pending = ""
    if pending:
        raise LayoutError(f"{path}: unbalanced braces")
    for line in statements:
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = re.sub(r"\$::env\((\w+)\)|\$(\w+)", substitute, match.group(2))
        # an override from the environment, as the flow's scripts take it
        match = re.fullmatch(r"if \{\[info exists ::env\((\w+)\)\]\} \{ set (\w+) \$::env\(\1\) \}", line.strip())
        if match and match.group(1) in os.environ:
            values[match.group(2)] = os.environ[match.group(1)]
    return values


def tcl_list(text):
    items, stack, word = [], [], ""
    current = items
    for char in text.strip():
        if char == "{":
            stack.append(current)
            current.append([])
            current = current[-1]
        elif char == "}":
            if word:
                current.append(word)
                word = ""
            current = stack.pop()
        elif char.isspace():
            if word:
                current.append(word)
                word = ""
        else:
            word += char
    if word:
        current.append(word)
    if stack:
        raise LayoutError(f"unbalanced braces in {text!r}")
    return items[0] if len(items) == 1 and isinstance(items[0], list) else items


def setting(values, name, kind=float):
    if name not in values:
        raise LayoutError(f"flow/settings.tcl has no {name}")
    raw = values[name]
    if kind is list:
        return tcl_list(raw)
    if kind is str:
        return raw.strip("{}\"")
    return kind(raw)


def lef_files(values):
    sram_dir = os.path.join(REPO, setting(values, "sram_lef_dir", str))
    files = [setting(values, "tech_lef", str), setting(values, "cell_lef", str)]
    files += [os.path.join(sram_dir, f"{name}.lef") for name in setting(values, "sram_masters", list)]
    return files


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_statements(lines, section):
    statements, current, inside = [], [], False
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            break
        for word in words:
            if word == ";":
                if current:
                    statements.append(current)
                current = []
            elif word.endswith(";") and not word.endswith("\\;"):
                current.append(word[:-1])
                statements.append(current)
                current = []
            else:
                current.append(word)
    return statements


def read_def(path):
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    with open(path) as handle:
        lines = handle.readlines()
    layout = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {}, "special": {}}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = float(words[3].rstrip(";"))
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", line)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            layout["die"] = points
        elif words[:1] == ["COMPONENTS"]:
            break
    units = layout["units"]
    if layout["die"] is None:
        raise LayoutError(f"{path}: no DIEAREA")
    layout["die"] = [(x / units, y / units) for x, y in layout["die"]]

    for tokens in def_statements(lines, "COMPONENTS"):
        if tokens[0] != "-":
            raise LayoutError(f"{path}: unparsed component {' '.join(tokens[:6])}")
        name, master = tokens[1], tokens[2]
        status, location, orient = "UNPLACED", None, "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                location = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
                orient = tokens[index + 5]
        layout["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}

    for tokens in def_statements(lines, "PINS"):
        name = tokens[1]
        pin = {"net": name, "direction": "INPUT", "layers": [], "rect": None, "location": None, "orient": "N", "use": "SIGNAL"}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layers"].append(tokens[index + 1])
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(tokens):
                    if re.fullmatch(r"-?\d+", tokens[cursor]):
                        numbers.append(float(tokens[cursor]) / units)
                    elif tokens[cursor] not in ("(", ")", "MASK") and not tokens[cursor].isdigit():
                        break
                    cursor += 1
                if len(numbers) == 4 and pin["rect"] is None:
                    pin["rect"] = tuple(numbers)
            elif token in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
                pin["orient"] = tokens[index + 5]
            index += 1
        layout["pins"][name] = pin

    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special")):
        for tokens in def_statements(lines, section):
            name = tokens[1]
            net = {"conns": [], "layers": set(), "use": "SIGNAL"}
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                net["conns"].append((tokens[index + 1], tokens[index + 2]))
                index += 4
            routing = False
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(tokens):
                    routing = True
                    layer = tokens[index + 1]
                    if token == "SHIELD":
                        layer = tokens[index + 2]
                    net["layers"].add(layer)
                elif token == "USE":
                    net["use"] = tokens[index + 1]
                elif token in ("RECT", "POLYGON") and routing:
                    net["layers"].add(tokens[index + 1])
                index += 1
            layout[key][name] = net
    return layout


def pin_box(pin):
    if pin["location"] is None or pin["rect"] is None:
        return None
    x, y = pin["location"]
    x0, y0, x1, y1 = pin["rect"]
    orient = pin["orient"]
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for px, py in corners:
        if orient == "N":
            turned.append((px, py))
        elif orient == "S":
            turned.append((-px, -py))
        elif orient == "E":
            turned.append((py, -px))
        elif orient == "W":
            turned.append((-py, px))
        elif orient == "FN":
            turned.append((-px, py))
        elif orient == "FS":
            turned.append((px, -py))
        elif orient == "FE":
            turned.append((py, px))
        elif orient == "FW":
            turned.append((-py, -px))
        else:
            raise LayoutError(f"pin orientation {orient}")
    xs = [x + px for px, _ in turned]
    ys = [y + py for _, py in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def macro_box(component, macro):
    width, height = macro["size"]
    if ORIENTS.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def inset(points, margin_x, margin_y):
    """A rectilinear polygon moved inward by the margins, edge by edge."""
    signed = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if signed < 0:
        points = points[::-1]
    count = len(points)
    result = []
    for index in range(count):
        before, here, after = points[index - 1], points[index], points[(index + 1) % count]
        x, y = here
        for start, end in ((before, here), (here, after)):
            dx, dy = end[0] - start[0], end[1] - start[1]
            if dy == 0 and dx != 0:
                y = start[1] + (margin_y if dx > 0 else -margin_y)
            elif dx == 0 and dy != 0:
                x = start[0] + (-margin_x if dy > 0 else margin_x)
            else:
                raise LayoutError("polygon is not rectilinear")
        result.append((round(x, 6), round(y, 6)))
    return result


def polygon_spans(points, x):
    crossings = sorted(y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
                       if y0 == y1 and min(x0, x1) <= x < max(x0, x1))
    return list(zip(crossings[0::2], crossings[1::2]))


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def covered_area(points, boxes):
    """Area of the union of boxes that lies inside a rectilinear polygon."""
    xs = sorted({p[0] for p in points} | {b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2.0
        inside = polygon_spans(points, middle)
        spans = merged([(b[1], b[3]) for b in boxes if b[0] <= middle < b[2]])
        for low, high in inside:
            for box_low, box_high in spans:
                overlap = min(high, box_high) - max(low, box_low)
                if overlap > 0:
                    total += overlap * (right - left)
    return total


def measure(layout, macros, halo, margins):
    core = inset(layout["die"], *margins)
    core_area = polygon_area(core)
    cell_area, cells, footprints, unknown = 0.0, 0, [], set()
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            unknown.add(component["master"])
            continue
        if macro["class"].startswith("BLOCK"):
            if component["location"] is None:
                raise LayoutError(f"macro of {component['master']} is not placed")
            x0, y0, x1, y1 = macro_box(component, macro)
            footprints.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        elif not PHYSICAL_ONLY.search(component["master"]):
            cell_area += macro["size"][0] * macro["size"][1]
            cells += 1
    if unknown:
        raise LayoutError("masters without LEF: " + " ".join(sorted(unknown)))
    macro_area = covered_area(core, footprints)
    free_area = core_area - macro_area
    return {"core_area": core_area, "macro_footprint_area": macro_area, "free_area": free_area,
            "cell_area": cell_area, "cells": cells, "utilization": cell_area / free_area if free_area > 0 else 0.0}


def bounding(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser(
        description="Cell area over the free L area of a saft layout DEF. The free L area is the core polygon "
                    "less the macro footprints, each macro grown by its halo. Taps, fill and decap cells do not "
                    "count as cell area.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()
    try:
        values = read_settings(args.settings)
        macros = read_lef(lef_files(values))
        margins = [float(v) for v in setting(values, "core_margin", list)]
        figures = measure(read_def(args.def_file), macros, setting(values, "macro_halo"), margins)
    except LayoutError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    print(f"cells                 {figures['cells']}")
    print(f"cell area             {figures['cell_area']:.1f} um2")
    print(f"core L area           {figures['core_area']:.1f} um2")
    print(f"macro footprints      {figures['macro_footprint_area']:.1f} um2")
    print(f"free L area           {figures['free_area']:.1f} um2")
    print(f"utilization           {100.0 * figures['utilization']:.2f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
