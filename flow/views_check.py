#!/usr/bin/env python3
"""Checks of the block's views against the final layout, and the wrapper that times the block by its views."""

import argparse
import hashlib
import re
import sys
from collections import Counter

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r";|[^\s;]+", text)


def statement(tokens, index):
    """The words of the statement that starts at index, and the index after its semicolon."""
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def lef_shapes(tokens, index, where):
    """Rectangles of a PORT or OBS group as (layer, x0, y0, x1, y1) in microns, up to its bare END."""
    shapes = []
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(numbers) != 4:
                raise ViewError(f"unread RECT in {where}: {' '.join(words)}")
            shapes.append((layer, *map(float, numbers)))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise ViewError(f"{where} has a {words[0]}, which this check does not read")
    return shapes, index + 1


def read_lef(path, macro_name):
    tokens = lef_tokens(path)
    macro = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO":
            name = tokens[index + 1]
            index += 2
            found = {"name": name, "pins": {}, "obs": [], "size": None, "class": None, "foreign": None,
                     "origin": (0.0, 0.0)}
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    index += 2
                    while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        if tokens[index] == "PORT":
                            shapes, index = lef_shapes(tokens, index + 1, f"pin {pin_name}")
                            pin["shapes"] += shapes
                        else:
                            words, index = statement(tokens, index)
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                    found["pins"][pin_name] = pin
                    index += 2
                elif word == "OBS":
                    shapes, index = lef_shapes(tokens, index + 1, "OBS")
                    found["obs"] += shapes
                else:
                    words, index = statement(tokens, index)
                    if words[0] == "SIZE":
                        found["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS":
                        found["class"] = " ".join(words[1:])
                    elif words[0] == "FOREIGN":
                        found["foreign"] = words[1]
                    elif words[0] == "ORIGIN":
                        found["origin"] = (float(words[1]), float(words[2]))
            index += 2
            if name == macro_name:
                macro = found
        else:
            index += 1
    if macro is None:
        raise ViewError(f"{path} has no MACRO {macro_name}")
    return macro


def read_def(path):
    """Units, die outline and pins of a DEF; the file is read up to the end of its PINS section."""
    units = None
    outline = None
    pins = {}
    section = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                section.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
    if units is None or outline is None or not in_pins:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    for text in " ".join(section).split(";"):
        tokens = text.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"{path}: unread pin statement {' '.join(tokens[:6])}")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        current = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ViewError(f"{path}: unread word {tokens[index]} in pin {name}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT":
                current = {"shapes": [], "place": None}
                ports.append(current)
            elif keyword == "LAYER":
                if current is None:
                    current = {"shapes": [], "place": None}
                    ports.append(current)
                layer = tokens[index]
                index += 1
                while tokens[index] != "(":
                    index += 2
                x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
                x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
                current["shapes"].append((layer, x0, y0, x1, y1))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if current is None:
                    raise ViewError(f"{path}: pin {name} is placed before any shape")
                current["place"] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
                index += 5
            elif keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            else:
                raise ViewError(f"{path}: pin {name} has + {keyword}, which this check does not read")
        for port in ports:
            if port["place"] is None:
                raise ViewError(f"{path}: pin {name} has a port without a place")
            px, py, orient = port["place"]
            if orient not in ORIENTS:
                raise ViewError(f"{path}: pin {name} has orientation {orient}")
            for layer, x0, y0, x1, y1 in port["shapes"]:
                ax, ay = ORIENTS[orient](x0, y0)
                bx, by = ORIENTS[orient](x1, y1)
                pin["shapes"].append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
        pins[name] = pin
    return units, outline, pins


def inside(points, x, y):
    """Whether a point lies inside the polygon (never called on its boundary)."""
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


def grid_cells(points, boxes):
    """Cells of the grid made of every polygon and box coordinate, each with whether it is in the polygon
    and whether a box covers it."""
    xs = sorted({x for x, _ in points} | {b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({y for _, y in points} | {b[1] for b in boxes} | {b[3] for b in boxes})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            covered = any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes)
            cells.append(((x0, y0, x1, y1), inside(points, cx, cy), covered))
    return cells


def on_boundary(points, box):
    """Whether a side of the box lies along an edge of the polygon."""
    x0, y0, x1, y1 = box
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if ya == yb and ya in (y0, y1) and min(x1, max(xa, xb)) > max(x0, min(xa, xb)):
            return True
        if xa == xb and xa in (x0, x1) and min(y1, max(ya, yb)) > max(y0, min(ya, yb)):
            return True
    return False


def notch_edges(points):
    """The two edges at each inner corner of a rectilinear outline, named by the side of the notch that they
    form, as {name: (axis, level, low, high, corner)}."""
    twice_area = sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]))
    edges = {}
    for index, (x, y) in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        turn = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if turn == 0 or (turn > 0) == (twice_area > 0):
            continue
        for (xa, ya), (xb, yb) in ((before, (x, y)), ((x, y), after)):
            if ya == yb:
                name = "notch_south" if inside(points, (xa + xb) / 2, ya - 0.5) else "notch_north"
                edge = ("y", ya, min(xa, xb), max(xa, xb), (x, y))
            else:
                name = "notch_west" if inside(points, xa - 0.5, (ya + yb) / 2) else "notch_east"
                edge = ("x", xa, min(ya, yb), max(ya, yb), (x, y))
            if name in edges:
                raise ViewError(f"the outline has more than one {name} edge")
            edges[name] = edge
    return edges


def touches(edge, box):
    """Whether a side of the box lies on the edge, within its length."""
    axis, level, low, high, _ = edge
    x0, y0, x1, y1 = box
    if axis == "y":
        return level in (y0, y1) and low <= x0 and x1 <= high
    return level in (x0, x1) and low <= y0 and y1 <= high


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {message}")
        else:
            self.failed += 1
            print(f"  FAIL  {message}{': ' + detail if detail else ''}")


def check_lef(args):
    macro = read_lef(args.lef, args.top)
    units, outline, def_pins = read_def(args.def_file)
    report = Report()

    def dbu(value):
        return round(value * units)

    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, bottom = min(xs), min(ys)
    width, height = max(xs) - left, max(ys) - bottom
    print(f"die outline {len(outline)} points, bounding box {width / units} by {height / units} um")
    report.expect(macro["class"] == "BLOCK", "class BLOCK", str(macro["class"]))
    report.expect(macro["foreign"] == args.top, f"foreign cell {args.top}", str(macro["foreign"]))
    report.expect(macro["origin"] == (0.0, 0.0), "origin 0 0", str(macro["origin"]))
    report.expect(macro["size"] is not None and (dbu(macro["size"][0]), dbu(macro["size"][1])) == (width, height),
                  "size equals the die's bounding box", f"LEF {macro['size']}, DEF {width / units} by {height / units}")

    def placed(shapes):
        return Counter((layer, dbu(a) + left, dbu(b) + bottom, dbu(c) + left, dbu(d) + bottom)
                       for layer, a, b, c, d in shapes)

    lef_names, def_names = set(macro["pins"]), set(def_pins)
    report.expect(lef_names == def_names, f"pin names equal ({len(lef_names)} in the LEF, {len(def_names)} in the DEF)",
                  f"only in the LEF {sorted(lef_names - def_names)[:8]}, only in the DEF {sorted(def_names - lef_names)[:8]}")

    wrong_direction, wrong_use, wrong_shapes, off_edge, outside, bad_layer = [], [], [], [], [], []
    layer_counts = Counter()
    edges = notch_edges(outline)
    on_notch = {name: set() for name in edges}
    supply_layers = set(args.supply_layers)
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = macro["pins"][name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            wrong_direction.append(f"{name} {lef_pin['direction']}/{def_pin['direction']}")
        if lef_pin["use"] != def_pin["use"]:
            wrong_use.append(f"{name} {lef_pin['use']}/{def_pin['use']}")
        shapes = placed(lef_pin["shapes"])
        if shapes != Counter(def_pin["shapes"]):
            wrong_shapes.append(f"{name} ({sum(shapes.values())} in the LEF, {len(def_pin['shapes'])} in the DEF)")
        supply = def_pin["use"] in ("POWER", "GROUND")
        allowed = supply_layers if supply else set(args.pin_layers)
        for layer, *box in shapes:
            layer_counts[(("supply" if supply else "signal"), layer)] += 1
            if layer not in allowed:
                bad_layer.append(f"{name} on {layer}")
            cells = grid_cells(outline, [box])
            if any(covered and not within for _, within, covered in cells):
                outside.append(name)
            if not supply and not on_boundary(outline, box):
                off_edge.append(name)
            for edge_name, edge in edges.items():
                if not supply and touches(edge, box):
                    on_notch[edge_name].add(name)
    report.expect(not wrong_direction, "pin directions equal", ", ".join(wrong_direction[:8]))
    report.expect(not wrong_use, "pin uses equal", ", ".join(wrong_use[:8]))
    report.expect(not wrong_shapes, "pin shapes equal, layer and place", ", ".join(wrong_shapes[:8]))
    report.expect(not bad_layer, f"signal pins on {' '.join(args.pin_layers)}, supply pins on {' '.join(args.supply_layers)}",
                  ", ".join(sorted(set(bad_layer))[:8]))
    report.expect(not outside, "pin shapes inside the outline", ", ".join(sorted(set(outside))[:8]))
    report.expect(not off_edge, "signal pins on the outline's edges", ", ".join(sorted(set(off_edge))[:8]))
    notch_names = set().union(*on_notch.values()) if on_notch else set()
    astray = sorted(notch_names & set(outside))
    report.expect(not edges or (all(on_notch.values()) and not astray),
                  f"{len(notch_names)} signal pins on the notch edges ("
                  + ", ".join(f"{edge_name} {len(names)}" for edge_name, names in sorted(on_notch.items()))
                  + "), each wholly inside the outline", ", ".join(astray[:8]) or "an edge without pins")
    for (kind, layer), count in sorted(layer_counts.items()):
        print(f"  {kind} pin shapes on {layer}: {count}")
    for supply in ("POWER", "GROUND"):
        names = [name for name, pin in macro["pins"].items() if pin["use"] == supply]
        report.expect(len(names) == 1, f"one {supply.lower()} pin ({', '.join(names) or 'none'})")

    obstructions = {}
    for layer, *box in macro["obs"]:
        obstructions.setdefault(layer, []).append((dbu(box[0]) + left, dbu(box[1]) + bottom,
                                                   dbu(box[2]) + left, dbu(box[3]) + bottom))
    report.expect(list(obstructions) == args.obstructed, f"obstructions on {' '.join(args.obstructed)} alone",
                  " ".join(obstructions))
    for layer, boxes in obstructions.items():
        cells = grid_cells(outline, boxes)
        spill = sum((c[2] - c[0]) * (c[3] - c[1]) for c, within, covered in cells if covered and not within)
        open_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c, within, covered in cells if within and not covered)
        report.expect(spill == 0 and open_area == 0, f"{layer} obstruction covers the outline exactly",
                      f"{spill / units ** 2:.1f} um2 outside it, {open_area / units ** 2:.1f} um2 of it open")

    used = {layer for pin in macro["pins"].values() for layer, *_ in pin["shapes"]} | set(obstructions)
    for layer in args.free_layers:
        report.expect(layer not in used, f"nothing on {layer}")

    print(f"views_check lef: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def check_gds(args):
    import klayout.db as db

    macro = read_lef(args.lef, args.top)
    units, outline, _ = read_def(args.def_file)
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    layers = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        name, _, target = line.partition(" : ")
        layer, _, datatype = target.partition("/")
        if layer.isdigit() and datatype.isdigit():
            layers[name.strip()] = (int(layer), int(datatype))
    report = Report()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report.expect(tops == [args.top], f"one top cell, {args.top}", " ".join(tops))
    top = layout.cell(args.top)
    if top is None or round(layout.dbu * units) != 1:
        raise ViewError(f"{args.gds}: no cell {args.top}, or a grid other than the DEF's")

    # shapes of the top cell alone, so that the macros' own pins stay out
    def region(name):
        if name not in layers:
            raise ViewError(f"{args.tech} maps no layer {name}")
        index = layout.find_layer(*layers[name])
        return db.Region() if index is None else db.Region(top.shapes(index))

    outline_region = db.Region(db.Polygon([db.Point(x, y) for x, y in outline]))
    boundary = region("prBoundary.boundary")
    report.expect((boundary ^ outline_region).is_empty(), "boundary equals the DEF outline",
                  f"{(boundary ^ outline_region).area() / units ** 2:.1f} um2 apart")

    pin_layers = sorted({layer for pin in macro["pins"].values() for layer, *_ in pin["shapes"]})
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    for layer in pin_layers:
        expected = db.Region()
        for pin in macro["pins"].values():
            for name, x0, y0, x1, y1 in pin["shapes"]:
                if name == layer:
                    expected.insert(db.Box(round(x0 * units) + left, round(y0 * units) + bottom,
                                           round(x1 * units) + left, round(y1 * units) + bottom))
        pins = region(f"{layer}.pin")
        report.expect((pins ^ expected).is_empty(), f"{layer} pin shapes equal the abstract's",
                      f"{(pins ^ expected).area() / units ** 2:.2f} um2 apart")
        report.expect((pins - region(f"{layer}.drawing")).is_empty(), f"{layer} pin shapes drawn in metal too")

    labels = set()
    for layer in pin_layers:
        name = f"{layer}.label"
        index = layout.find_layer(*layers[name]) if name in layers else None
        if index is None:
            continue
        labels |= {shape.text.string for shape in top.shapes(index).each(db.Shapes.STexts)}
    missing = sorted(set(macro["pins"]) - labels)
    report.expect(not missing, f"a label for every pin ({len(labels)} labels)", " ".join(missing[:8]))

    print(f"views_check gds: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def netlist_parts(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if module is None:
        raise ViewError(f"{path} has no module {top}")
    ports = [name.strip() for name in module.group(1).split(",")]
    instances = {}
    for cell, name, pins in re.findall(r"^ (sky130_\w+) (\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        instances[name.strip()] = (cell, dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
    if not instances:
        raise ViewError(f"{path} has no instances")
    return ports, instances


def check_netlists(args):
    ports, instances = netlist_parts(args.netlist, args.top)
    supplied_ports, supplied = netlist_parts(args.supplied, args.top)
    report = Report()
    supplies = {"VPWR": "VPWR", "VPB": "VPWR", "vccd1": "VPWR", "VGND": "VGND", "VNB": "VGND", "vssd1": "VGND"}

    report.expect(sorted(supplied_ports) == sorted(ports + ["VPWR", "VGND"]),
                  "ports equal, with VPWR and VGND added", " ".join(sorted(set(supplied_ports) ^ set(ports))))
    missing = sorted(set(instances) - set(supplied))
    report.expect(not missing, f"every instance of {args.netlist} present", " ".join(missing[:8]))
    physical = re.compile(args.physical)
    extra = Counter(cell for name, (cell, _) in supplied.items() if name not in instances)
    unexpected = sorted(cell for cell in extra if not physical.search(cell))
    report.expect(not unexpected, f"{sum(extra.values())} instances added, all of physical cells", " ".join(unexpected[:8]))
    changed = sorted(name for name, (cell, pins) in instances.items()
                     if name in supplied and (supplied[name][0] != cell or
                                              {pin: net for pin, net in supplied[name][1].items() if pin not in supplies} != pins))
    report.expect(not changed, "the other instances alike in cell and signal connections", " ".join(changed[:8]))
    unsupplied = sorted(name for name, (_, pins) in supplied.items()
                        if not {"VPWR", "VGND"} <= {supplies[pin] for pin in pins if pin in supplies}
                        or any(pins[pin] != supplies[pin] for pin in pins if pin in supplies))
    report.expect(not unsupplied, "every instance on VPWR and VGND, each supply pin on its own rail", " ".join(unsupplied[:8]))
    print(f"  {len(instances)} instances in {args.netlist}, {len(supplied)} in {args.supplied}")
    for cell, count in sorted(extra.items()):
        print(f"  added {cell}: {count}")
    print(f"views_check netlists: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def write_wrapper(args):
    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if header is None:
        raise ViewError(f"{args.netlist} has no module {args.top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              header.group(2), re.M):
        for name in names.split(","):
            declarations[name.strip()] = f"{direction} {width + ' ' if width else ''}{name.strip()};"
    missing = [port for port in ports if port not in declarations]
    if missing:
        raise ViewError(f"{args.netlist}: ports without a declaration: {' '.join(missing[:8])}")

    lines = [f"module {args.wrapper} ({', '.join(ports)});"]
    lines += [f"  {declarations[port]}" for port in ports]
    lines.append(f"  {args.top} u_{args.top} (")
    lines += [f"    .{port}({port}){',' if number < len(ports) - 1 else ''}" for number, port in enumerate(ports)]
    lines += ["  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"views_check wrapper: {args.out}, {len(ports)} ports of {args.top}")
    return True


def read_notch_pins(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 10 or not words[0].isdigit():
            raise ViewError(f"{path} line {number} unread: {line.strip()}")
        rows.append({"order": int(words[0]), "pin": words[1], "edge": words[2], "layer": words[3],
                     "x": float(words[4]), "y": float(words[5]), "shape": [float(word) for word in words[6:10]]})
    if not rows:
        raise ViewError(f"{path} lists no pins")
    return rows


def check_notch(args):
    rows = read_notch_pins(args.pins)
    units, outline, def_pins = read_def(args.def_file)
    macro = read_lef(args.lef, args.top)
    edges = notch_edges(outline)
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    report = Report()
    print(f"notch edges of the outline: " + ", ".join(
        f"{name} {'y' if edge[0] == 'y' else 'x'} = {edge[1] / units} um from {edge[2] / units} to {edge[3] / units}"
        for name, edge in sorted(edges.items())))

    orders = [row["order"] for row in rows]
    report.expect(orders == list(range(len(rows))), f"orders 0 to {len(rows) - 1} in turn")
    names = [row["pin"] for row in rows]
    report.expect(len(set(names)) == len(names), "each pin listed once",
                  " ".join(sorted(name for name, count in Counter(names).items() if count > 1)[:8]))
    unknown = sorted({row["edge"] for row in rows} - set(edges))
    report.expect(not unknown, f"every edge a notch edge of the outline ({' '.join(sorted(edges))})", " ".join(unknown))

    # each pin's shape in the DEF and in the abstract, against its row
    lef_boxes = {name: [(layer, round(a * units) + left, round(b * units) + bottom, round(c * units) + left,
                         round(d * units) + bottom) for layer, a, b, c, d in pin["shapes"]]
                 for name, pin in macro["pins"].items()}
    def_boxes = {name: pin["shapes"] for name, pin in def_pins.items()}
    for source, boxes in (("DEF", def_boxes), ("LEF", lef_boxes)):
        misplaced = []
        astray = []
        for row in rows:
            edge = edges.get(row["edge"])
            shapes = [shape for shape in boxes.get(row["pin"], []) if shape[0] == row["layer"]]
            if edge is None or len(shapes) != 1 or not touches(edge, shapes[0][1:]):
                misplaced.append(row["pin"])
                continue
            _, x0, y0, x1, y1 = shapes[0]
            at = ((x0 + x1) / 2, edge[1]) if edge[0] == "y" else (edge[1], (y0 + y1) / 2)
            if abs(at[0] - round(row["x"] * units)) > 1 or abs(at[1] - round(row["y"] * units)) > 1:
                misplaced.append(row["pin"])
            elif any(abs(value - round(listed * units)) > 1 for value, listed in zip(shapes[0][1:], row["shape"])):
                misplaced.append(row["pin"])
            if any(covered and not within for _, within, covered in grid_cells(outline, [shapes[0][1:]])):
                astray.append(row["pin"])
        report.expect(not misplaced, f"{source}: each pin on its edge, layer and place", " ".join(misplaced[:8]))
        report.expect(not astray, f"{source}: each pin wholly inside the outline", " ".join(astray[:8]))

    # order outward from the inner corner along each edge in turn
    unordered = []
    runs = [row["edge"] for row in rows]
    runs = [edge for index, edge in enumerate(runs) if index == 0 or runs[index - 1] != edge]
    for name in set(runs):
        edge = edges.get(name)
        if edge is None:
            continue
        along = 0 if edge[0] == "y" else 1
        distances = [abs((row["x"], row["y"])[along] * units - edge[4][along]) for row in rows if row["edge"] == name]
        if any(later <= earlier for earlier, later in zip(distances, distances[1:])):
            unordered.append(name)
    report.expect(len(runs) == len(set(runs)) and not unordered,
                  "each edge's pins together, in order outward from the inner corner",
                  f"edges in turn {' '.join(runs)}, out of order on {' '.join(unordered) or 'none'}")

    # every signal pin that the DEF has on a notch edge
    found = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")
             for layer, *box in pin["shapes"] for edge in edges.values() if touches(edge, box)}
    missing = sorted(found - set(names))
    report.expect(not missing, f"every DEF pin on a notch edge listed ({len(found)})", " ".join(missing[:8]))
    for name in sorted(edges):
        listed = [row["pin"] for row in rows if row["edge"] == name]
        if listed:
            print(f"  {name}: {len(listed)} pins, {listed[0]} to {listed[-1]}")

    print(f"views_check notch: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+|\s+', re.S)


def read_liberty(path):
    """Groups of a Liberty file as dicts of kind, arguments, simple and complex attributes and inner groups."""
    words = [word for word in LIBERTY_TOKEN.findall(open(path).read())
             if not (word[0].isspace() or word.startswith("/*") or word == "\\\n")]
    root = {"kind": "file", "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unmatched closing brace")
            stack.pop()
            index += 1
        elif word == ";":
            index += 1
        elif following == ":":
            end = index + 2
            while end < len(words) and words[end] not in (";", "}"):
                end += 1
            stack[-1]["attributes"][word] = " ".join(words[index + 2:end]).strip('"')
            index = end + 1 if end < len(words) and words[end] == ";" else end
        elif following == "(":
            end = index + 2
            while end < len(words) and words[end] != ")":
                end += 1
            arguments = [item.strip('"') for item in words[index + 2:end] if item != ","]
            end += 1
            if end < len(words) and words[end] == "{":
                group = {"kind": word, "args": arguments, "attributes": {}, "complex": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1]["complex"].setdefault(word, []).append(arguments)
                index = end
        else:
            raise ViewError(f"{path}: unread word {word!r}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, data, value):
    if len(axis) == 1:
        return data[0]
    index = max(0, min(len(axis) - 2, sum(1 for point in axis[1:-1] if point <= value)))
    x0, x1 = axis[index], axis[index + 1]
    return data[index] + (data[index + 1] - data[index]) * (value - x0) / (x1 - x0)


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group["args"][0]) if group["args"] else None
        if template is None:
            raise ViewError(f"{where}: no template {group['args']}")
        self.variables, self.axes = [], []
        for number in (1, 2):
            variable = template["attributes"].get(f"variable_{number}")
            if variable is None:
                break
            index = group["complex"].get(f"index_{number}") or template["complex"].get(f"index_{number}")
            if not index:
                raise ViewError(f"{where}: no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group["complex"]["values"][0]]
        shape = [len(self.axes[0])] + ([len(self.axes[1])] if len(self.axes) == 2 else [])
        if len(self.axes) == 1 and len(rows) == 1 and len(rows[0]) == shape[0]:
            self.rows = rows
        elif len(self.axes) == 2 and len(rows) == shape[0] and all(len(row) == shape[1] for row in rows):
            self.rows = rows
        else:
            raise ViewError(f"{where}: values do not fit the index")

    def at(self, point):
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def clock_to_output(path, top):
    """Tables of every clock-to-output arc of the block's model, keyed by pin, clock, edge, early or late, and
    rise or fall."""
    library = read_liberty(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {top}")
    arcs = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["kind"] == "bus":
            pending += group["groups"]
        if group["kind"] != "pin" or group["attributes"].get("direction") != "output":
            continue
        for timing in group["groups"]:
            kind = timing["attributes"].get("timing_type")
            if timing["kind"] != "timing" or kind not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing["attributes"] else "late"
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    key = (group["args"][0], timing["attributes"].get("related_pin"), kind, side, table["kind"])
                    if key in arcs:
                        raise ViewError(f"{path}: two tables for {' '.join(map(str, key))}")
                    arcs[key] = Table(table, templates, f"{path} {group['args'][0]}")
    return library, arcs


def check_models(args):
    report = Report()
    corners = args.corners
    arcs = {}
    for corner, path in zip(corners, args.libs):
        library, arcs[corner] = clock_to_output(path, args.top)
        match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
        if match is None:
            raise ViewError(f"unread corner name {corner}")
        temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
        voltage = float(f"{match.group(3)}.{match.group(4)}")
        attributes = library["attributes"]
        written = (float(attributes.get("nom_temperature", "nan")), float(attributes.get("nom_voltage", "nan")))
        report.expect(library["args"] == [f"{args.top}_{corner}"] and written == (temperature, voltage),
                      f"{path}: library {args.top}_{corner} at {temperature:g} C and {voltage:.2f} V",
                      f"library {library['args']}, {written[0]:g} C and {written[1]:.2f} V")

    keys = set(arcs[corners[0]])
    same = all(set(arcs[corner]) == keys for corner in corners)
    report.expect(same and keys, f"the same {len(keys)} clock-to-output tables in every model",
                  " ".join(f"{corner} {len(arcs[corner])}" for corner in corners))

    # each table at the corners of the range that all models share, slowest model first
    unordered = []
    lowest = {corner: {"early": [], "late": []} for corner in corners}
    for key in sorted(keys & set.intersection(*(set(arcs[corner]) for corner in corners))):
        tables = [arcs[corner][key] for corner in corners]
        variables = tables[0].variables
        if any(table.variables != variables and sorted(table.variables) != sorted(variables) for table in tables):
            unordered.append(f"{key[0]} {key[3]} {key[4]} (other variables)")
            continue
        ranges = []
        for variable in variables:
            spans = [table.axes[table.variables.index(variable)] for table in tables]
            low, high = max(min(axis) for axis in spans), min(max(axis) for axis in spans)
            if low > high:
                unordered.append(f"{key[0]} {key[3]} {key[4]} (no shared {variable})")
                break
            ranges.append((variable, low, high))
        else:
            points = [{}]
            for variable, low, high in ranges:
                points = [dict(point, **{variable: value}) for point in points for value in (low, high)]
            for point in points:
                delays = [table.at(point) for table in tables]
                if any(faster >= slower for slower, faster in zip(delays, delays[1:])):
                    unordered.append(f"{key[0]} {key[3]} {key[4]} " + " ".join(f"{delay:.3f}" for delay in delays))
                    break
            for corner, table in zip(corners, tables):
                lowest[corner][key[3]].append(table.at({variable: low for variable, low, _ in ranges}))
    report.expect(not unordered, f"every clock-to-output delay falls from {' to '.join(corners)}",
                  "; ".join(unordered[:6]))
    for corner in corners:
        early, late = lowest[corner]["early"], lowest[corner]["late"]
        if early and late:
            print(f"  {corner}: clock to output at the least slew and load, early {min(early):.3f} to {max(early):.3f} ns,"
                  f" late {min(late):.3f} to {max(late):.3f} ns")
    print(f"views_check models: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def rst_tables(path):
    """The simple tables of a reStructuredText file, each under the heading before it, with its header row first."""
    lines = open(path).read().splitlines()
    tables = {}
    heading = None
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"=+|-+", following) and not re.fullmatch(r"[= ]+", line):
            heading = line.strip()
            index += 2
            continue
        if re.fullmatch(r"=+( +=+)+", line):
            starts = [match.start() for match in re.finditer(r"=+", line)]
            rows = []
            rules = 1
            index += 1
            while index < len(lines) and rules < 3:
                if re.fullmatch(r"=+( +=+)+", lines[index]):
                    rules += 1
                elif lines[index].strip():
                    text = lines[index]
                    rows.append([text[start:end].strip() for start, end in zip(starts, starts[1:] + [None])])
                index += 1
            if rules < 3 or heading in tables:
                raise ViewError(f"{path}: unread table under {heading}")
            tables[heading] = rows
            continue
        index += 1
    return lines, tables


def check_cells(args):
    lines, tables = rst_tables(args.report)
    report = Report()
    for heading in ("Sources", "Removals", "Removed cells", "Approved cells"):
        if heading not in tables:
            raise ViewError(f"{args.report} has no table under {heading}")
    approved = [line.strip() for line in open(args.approved) if line.strip()]
    dont_use = [line.strip() for line in open(args.dont_use) if line.strip()]

    sources = {row[0]: row[1:] for row in tables["Sources"][1:]}
    for kind, path in (("Liberty", args.liberty), ("LEF", args.lef)):
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        listed = sources.get(kind, ["", ""])
        report.expect(listed[-1] == digest, f"{kind} SHA-256 equals the installed {path.split('/')[-1]}",
                      f"report {listed[-1][:16]}, installed {digest[:16]}")

    removed = {row[0]: row[1] for row in tables["Removed cells"][1:]}
    listed_approved = [row[0] for row in tables["Approved cells"][1:]]
    report.expect(len(removed) == len(tables["Removed cells"]) - 1 and sorted(removed) == sorted(dont_use),
                  f"removed cells equal the don't-use list ({len(dont_use)})",
                  " ".join(sorted(set(removed) ^ set(dont_use))[:8]))
    report.expect(listed_approved == approved, f"approved cells equal the approved list ({len(approved)})",
                  " ".join(sorted(set(listed_approved) ^ set(approved))[:8]))
    report.expect(not set(removed) & set(listed_approved), "no cell both removed and approved")

    counts = {row[0]: row[1] for row in tables["Removals"][1:]}
    tally = Counter(removed.values())
    wrong = [f"{rule} {counts.get(rule)} against {tally.get(rule, 0)}" for rule in sorted(set(counts) - {"total"} | set(tally))
             if not str(counts.get(rule, "")).isdigit() or int(counts[rule]) != tally.get(rule, 0)]
    report.expect(not wrong and counts.get("total") == str(len(removed)),
                  f"a count for each rule ({', '.join(f'{rule} {count}' for rule, count in counts.items())})",
                  "; ".join(wrong) or f"total {counts.get('total')}")
    found = re.search(r"holds (\d+) cells, of which (\d+) are removed and (\d+) are approved", " ".join(lines))
    report.expect(found is not None and [int(value) for value in found.groups()] ==
                  [len(removed) + len(listed_approved), len(removed), len(listed_approved)],
                  "library, removed and approved totals agree", found.group(0) if found else "no totals")

    _, instances = netlist_parts(args.netlist, args.top)
    used = Counter(cell for cell, _ in instances.values() if not re.match(args.macros, cell))
    outside = sorted(cell for cell in used if cell not in set(approved))
    report.expect(not outside, f"every cell of {args.netlist.split('/')[-1]} approved ({len(used)} kinds)",
                  " ".join(outside[:8]))
    print(f"views_check cells: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def def_components(path):
    components = {}
    inside_section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside_section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside_section and words[:1] == ["-"]:
                components[words[1].replace("\\", "")] = words[2]
    raise ViewError(f"{path} has no COMPONENTS section")


def lef_pin_names(paths):
    pins = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = set()
            elif macro and words[:1] == ["PIN"]:
                pins[macro].add(words[1])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return pins


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) (rising|falling) scan_in (\S+) scan_out (\S+) output ([+-]) length (\d+)")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        found = header.fullmatch(" ".join(words))
        if found:
            chains.append({"number": int(found.group(1)), "clock": found.group(2), "scan_in": found.group(4),
                           "scan_out": found.group(5), "length": int(found.group(7)), "members": []})
        elif chains and len(words) == 4 and words[0].isdigit() and words[3] in ("+", "-"):
            chains[-1]["members"].append((int(words[0]), words[1], words[2]))
        else:
            raise ViewError(f"{path} line {number} unread: {line.strip()}")
    return chains


def read_stitched(path):
    stitched = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ViewError(f"{path} line {number} unread: {line.strip()}")
        stitched.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", "")))
    return {chain: [name for _, name in sorted(members)] for chain, members in stitched.items()}


def check_scan(args):
    chains = read_chains(args.chains)
    components = def_components(args.def_file)
    _, _, ports = read_def(args.def_file)
    pins = lef_pin_names(args.lef)
    unknown = sorted({master for master in components.values() if master not in pins})
    if unknown:
        raise ViewError(f"masters without a LEF: {' '.join(unknown[:8])}")
    scan_flops = {name for name, master in components.items()
                  if {"SCD", "SCE"} <= pins[master] and pins[master] & {"Q", "Q_N"}}
    report = Report()

    report.expect(len(chains) == args.count, f"{args.count} chains", f"{len(chains)} in {args.chains}")
    report.expect([chain["number"] for chain in chains] == list(range(len(chains))), "chains numbered in turn")
    inputs = [chain["scan_in"] for chain in chains]
    outputs = [chain["scan_out"] for chain in chains]
    report.expect(all(ports.get(name, {}).get("direction") == "INPUT" for name in inputs) and len(set(inputs)) == len(inputs),
                  "each chain from an input port of its own", " ".join(inputs))
    report.expect(all(ports.get(name, {}).get("direction") == "OUTPUT" for name in outputs)
                  and len(set(outputs)) == len(outputs), "each chain to an output port of its own", " ".join(outputs))
    report.expect(all(chain["clock"] in args.clocks for chain in chains),
                  f"each chain on one clock of {' '.join(args.clocks)}", " ".join(chain["clock"] for chain in chains))
    uneven = [str(chain["number"]) for chain in chains
              if chain["length"] != len(chain["members"])
              or [position for position, _, _ in chain["members"]] != list(range(len(chain["members"])))]
    report.expect(not uneven, "each length equal to its flops, numbered from 0", " ".join(uneven))

    listed = Counter(name for chain in chains for _, name, _ in chain["members"])
    wrong_cell = [name for chain in chains for _, name, master in chain["members"] if components.get(name) != master]
    strangers = sorted(name for name in listed if name not in scan_flops)
    twice = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(scan_flops - set(listed))
    report.expect(not strangers and not wrong_cell, "every listed flop a scan flop of the DEF with its cell",
                  " ".join((strangers + wrong_cell)[:6]))
    report.expect(not twice, "no flop in two places", " ".join(twice[:6]))
    report.expect(not missing, f"every scan flop of the DEF on a chain ({len(scan_flops)})",
                  f"{len(missing)} missing, first {' '.join(missing[:4])}")
    total = sum(chain["length"] for chain in chains)
    report.expect(total == len(scan_flops), f"lengths sum to the scan flop count ({total} of {len(scan_flops)})")

    # the flow's own stitch list, which the shift simulation takes its lengths from
    if args.stitched:
        stitched = read_stitched(args.stitched)
        traced = {chain["number"]: [name for _, name, _ in chain["members"]] for chain in chains}
        report.expect(sorted(stitched) == sorted(traced), f"the chains of {args.stitched}",
                      f"{' '.join(map(str, sorted(stitched)))} listed")
        lengths = [str(chain) for chain in traced if len(stitched.get(chain, [])) != len(traced[chain])]
        report.expect(not lengths, "each length as stitched", f"chains {' '.join(lengths)} differ")
        moved = [f"{chain}:{position}" for chain in traced for position, (name, listed) in
                 enumerate(zip(traced[chain], stitched.get(chain, []))) if name != listed]
        report.expect(not moved, "each flop in its stitched place", f"{len(moved)} differ, first {' '.join(moved[:4])}")
    for chain in chains:
        print(f"  chain {chain['number']}: {chain['scan_in']} to {chain['scan_out']}, {chain['clock']}, "
              f"{chain['length']} flops")
    print(f"views_check scan: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def sdc_commands(path):
    """The commands of a written SDC as word lists, with continued lines joined."""
    text = re.sub(r"\\\n", " ", open(path).read())
    return [line.split() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_grade(args):
    clocks = {}
    bounds = {"set_input_delay": set(), "set_output_delay": set(), "set_max_delay": set()}
    for words in sdc_commands(args.sdc):
        if words[0] == "create_clock" and "-name" in words and "-period" in words:
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-min" not in words:
            bounds[words[0]].add(round(float(words[1]), 4))
        elif words[0] == "set_max_delay":
            bounds[words[0]].add(round(float(words[-1]), 4))
    expected = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        expected[name] = float(period)
    report = Report()

    print(f"{args.sdc} against the values of {args.config}")
    for name, period in expected.items():
        report.expect(name in clocks and abs(clocks[name] - period) < 1e-4, f"{name} period {period:g} ns",
                      f"{clocks.get(name, 'no clock')} in the SDC")
    report.expect(set(clocks) == set(expected), f"clocks {' '.join(sorted(expected))} alone", " ".join(sorted(clocks)))
    for command, values in (("set_input_delay", args.input_max), ("set_output_delay", args.output_max),
                            ("set_max_delay", args.max_delay)):
        wanted = {round(value, 4) for value in values}
        report.expect(bounds[command] == wanted, f"{command} bounds {' '.join(f'{value:g}' for value in sorted(wanted))}",
                      f"{' '.join(f'{value:g}' for value in sorted(bounds[command])) or 'none'} in the SDC")
    print(f"views_check grade: {report.passed} passed, {report.failed} failed")
    return report.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="the abstract's size, pins, layers and obstructions against the DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--pin-layers", nargs="+", required=True)
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--obstructed", nargs="+", required=True)
    lef.add_argument("--free-layers", nargs="+", default=[])
    gds = commands.add_parser("gds", help="the layout's top cell, outline, pins and labels against the abstract")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    gds.add_argument("--top", required=True)
    netlists = commands.add_parser("netlists", help="the netlist with supply pins against the one without")
    netlists.add_argument("--netlist", required=True)
    netlists.add_argument("--supplied", required=True)
    netlists.add_argument("--top", required=True)
    netlists.add_argument("--physical", required=True, help="pattern of the cells that only the layout needs")
    wrapper = commands.add_parser("wrapper", help="a netlist that instantiates the block with its own ports")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--out", required=True)
    notch = commands.add_parser("notch", help="the pin order beside the notch against the DEF and the abstract")
    notch.add_argument("--pins", required=True)
    notch.add_argument("--def", dest="def_file", required=True)
    notch.add_argument("--lef", required=True)
    notch.add_argument("--top", required=True)
    models = commands.add_parser("models", help="the timing models' corners and clock-to-output order")
    models.add_argument("--libs", nargs="+", required=True, help="models, slowest first")
    models.add_argument("--corners", nargs="+", required=True)
    models.add_argument("--top", required=True)
    cells = commands.add_parser("cells", help="the cell-list report against the lists, the library and the netlist")
    cells.add_argument("--report", required=True)
    cells.add_argument("--approved", required=True)
    cells.add_argument("--dont-use", required=True)
    cells.add_argument("--liberty", required=True)
    cells.add_argument("--lef", required=True)
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--top", required=True)
    cells.add_argument("--macros", required=True, help="pattern of the macro cells")
    scan = commands.add_parser("scan", help="the scan chain description against the DEF")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--def", dest="def_file", required=True)
    scan.add_argument("--lef", nargs="+", required=True)
    scan.add_argument("--count", type=int, required=True)
    scan.add_argument("--clocks", nargs="+", required=True)
    scan.add_argument("--stitched", help="the chain list that the layout flow wrote")
    grade = commands.add_parser("grade", help="a speed grade's hand-off constraints against the grade's values")
    grade.add_argument("--sdc", required=True)
    grade.add_argument("--config", required=True, help="the grade's sign-off configuration, for the report")
    grade.add_argument("--clock", nargs="+", required=True, help="NAME=PERIOD for each clock, ns")
    grade.add_argument("--input-max", nargs="+", type=float, required=True, help="every late input budget, ns")
    grade.add_argument("--output-max", nargs="+", type=float, required=True, help="every late output budget, ns")
    grade.add_argument("--max-delay", nargs="+", type=float, required=True, help="every set_max_delay bound, ns")
    args = parser.parse_args()
    if getattr(args, "corners", None) and len(args.corners) != len(args.libs):
        parser.error("one corner for each model")
    checks = {"lef": check_lef, "gds": check_gds, "netlists": check_netlists, "wrapper": write_wrapper,
              "notch": check_notch, "models": check_models, "cells": check_cells, "scan": check_scan,
              "grade": check_grade}
    try:
        passed = checks[args.command](args)
    except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"views_check {args.command}: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
