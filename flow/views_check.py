#!/usr/bin/env python3
"""Checks of the block's views against the final layout, and the wrapper that times the block by its views."""

import argparse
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
    report.expect(not wrong_direction, "pin directions equal", ", ".join(wrong_direction[:8]))
    report.expect(not wrong_use, "pin uses equal", ", ".join(wrong_use[:8]))
    report.expect(not wrong_shapes, "pin shapes equal, layer and place", ", ".join(wrong_shapes[:8]))
    report.expect(not bad_layer, f"signal pins on {' '.join(args.pin_layers)}, supply pins on {' '.join(args.supply_layers)}",
                  ", ".join(sorted(set(bad_layer))[:8]))
    report.expect(not outside, "pin shapes inside the outline", ", ".join(sorted(set(outside))[:8]))
    report.expect(not off_edge, "signal pins on the outline's edges", ", ".join(sorted(set(off_edge))[:8]))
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
    args = parser.parse_args()
    try:
        passed = {"lef": check_lef, "gds": check_gds, "netlists": check_netlists, "wrapper": write_wrapper}[args.command](args)
    except (ViewError, OSError, ValueError, IndexError) as error:
        sys.exit(f"views_check {args.command}: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
