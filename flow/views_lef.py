#!/usr/bin/env python3
"""Redraw the obstructions and supply pins of a block abstract from the final DEF."""

import argparse
import re
import sys


def read_def(path):
    """Database units per micron, the DIEAREA points and the supply pins' shapes of a DEF, read up to the
    end of its PINS section."""
    units = None
    points = None
    pins = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pins.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] == ["PINS"]:
                in_pins = True
    if units is None or not points or not in_pins:
        sys.exit(f"views_lef: no UNITS, DIEAREA or PINS in {path}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    supplies = {}
    for text in " ".join(pins).split(";"):
        if not re.search(r"\+ USE (POWER|GROUND)\b", text):
            continue
        name = text.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT\b", text)[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None or place.group(3) != "N":
                sys.exit(f"views_lef: supply pin {name} has a port that is not placed upright")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            sys.exit(f"views_lef: supply pin {name} has no shapes")
        supplies[name] = shapes
    return units, points, supplies


def rectangles(points):
    """The rectilinear polygon as rectangles: horizontal slabs, with equal neighbours joined."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            sys.exit("views_lef: the die outline has a slanted edge")
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF as the abstract writer left it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, nargs="+", help="layers to obstruct, lowest first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, points, supplies = read_def(args.def_file)
    boxes = rectangles(points)
    left = min(x for x, _ in points)
    bottom = min(y for _, y in points)

    # the abstract stretches the supply straps to the SRAM edges, past the end of
    # their metal, so the supply pins take the straps' shapes from the DEF instead
    text = open(args.abstract).read()
    for name, shapes in supplies.items():
        pin = re.search(rf"^(\s*)PIN {re.escape(name)}\s*\n(.*?)^\s*END {re.escape(name)}\s*\n", text, re.S | re.M)
        if pin is None:
            sys.exit(f"views_lef: the abstract has no pin {name}")
        indent = pin.group(1)
        body = re.sub(r"^\s*PORT\s*\n.*?^\s*END\s*\n", "", pin.group(2), flags=re.S | re.M)
        lines = [f"{indent}PIN {name}", body.rstrip("\n"), f"{indent}  PORT"]
        for layer in sorted({shape[0] for shape in shapes}):
            lines.append(f"{indent}    LAYER {layer} ;")
            for _, x0, y0, x1, y1 in (shape for shape in shapes if shape[0] == layer):
                corners = " ".join(microns(value, units) for value in (x0 - left, y0 - bottom, x1 - left, y1 - bottom))
                lines.append(f"{indent}      RECT  {corners} ;")
        lines += [f"{indent}  END", f"{indent}END {name}"]
        text = text[:pin.start()] + "\n".join(lines) + "\n" + text[pin.end():]

    found = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.S | re.M)
    if found is None or len(re.findall(r"^\s*OBS\s*$", text, re.M)) != 1:
        sys.exit(f"views_lef: {args.abstract} needs exactly one OBS section")
    written = re.findall(r"LAYER\s+(\S+)\s*;", found.group(2))
    missing = [layer for layer in args.layers if layer not in written]
    if missing:
        sys.exit(f"views_lef: the abstract has no obstruction on {' '.join(missing)}")

    indent = found.group(1)
    lines = [f"{indent}OBS"]
    for layer in args.layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        for x0, y0, x1, y1 in boxes:
            corners = " ".join(microns(value, units) for value in (x0, y0, x1, y1))
            lines.append(f"{indent}   RECT  {corners} ;")
    lines.append(f"{indent}END")
    shaped = text[:found.start()] + "\n".join(lines) + "\n" + text[found.end():]
    # the router's stamp of its own build is no part of the view, and would
    # make two equal abstracts differ
    shaped = re.sub(r"\A(#[^\n]*\n)+", "", shaped)
    with open(args.out, "w") as handle:
        handle.write(shaped)

    dropped = [layer for layer in written if layer not in args.layers]
    print(f"views_lef: {args.out}, {len(boxes)} rectangles of the outline on {' '.join(args.layers)}, "
          f"obstructions dropped on {' '.join(dropped) or 'no layer'}, supply pins "
          + ", ".join(f"{name} {len(shapes)} shapes" for name, shapes in supplies.items()))


if __name__ == "__main__":
    main()
