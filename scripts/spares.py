#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

from utilization import (PHYSICAL_ONLY, LayoutError, def_statements, inset, lef_files, macro_box, measure,
                         polygon_spans, read_def, read_lef, read_settings, setting)

SPARE = re.compile(r"^spare_([fs]\d+)_")
LIBRARY = "sky130_fd_sc_hd__"


def plain(name):
    return name.replace("\\", "")


def read_regions(path):
    """Fence boxes by region name, and the fence of each component that has one. A region of another
    type (a unit's registers held to a box) lets other cells in, so it is no fence."""
    with open(path) as handle:
        lines = handle.readlines()
    units = 1000.0
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3].rstrip(";"))
            break
    boxes = {}
    for tokens in def_statements(lines, "REGIONS"):
        if "TYPE" not in tokens or tokens[tokens.index("TYPE") + 1] != "FENCE":
            continue
        numbers = [float(t) / units for t in tokens if re.fullmatch(r"-?\d+", t)]
        boxes.setdefault(tokens[1], []).extend(
            (numbers[i], numbers[i + 1], numbers[i + 2], numbers[i + 3]) for i in range(0, len(numbers) - 3, 4))
    member = {}
    for tokens in def_statements(lines, "COMPONENTS"):
        if "REGION" in tokens and tokens[tokens.index("REGION") + 1] in boxes:
            member[plain(tokens[1])] = tokens[tokens.index("REGION") + 1]
    return boxes, member


def cross_spans(points, y):
    """The polygon's spans along x at height y."""
    return polygon_spans([(py, px) for px, py in points], y)


def containing(spans, value):
    for low, high in spans:
        if low <= value <= high:
            return low, high
    return None


def find_channels(core, halos, width, least):
    """Free strips beside a macro halo, at least one row and narrower than width, merged along their length."""
    horizontal, vertical = [], []
    for name, (x0, y0, x1, y1) in halos:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        others = [box for other, box in halos if other != name]
        column = containing(polygon_spans(core, middle_x), middle_y)
        row = containing(cross_spans(core, middle_y), middle_x)
        if column is None or row is None:
            continue
        above = min([column[1]] + [b[1] for b in others if b[0] <= middle_x < b[2] and b[1] >= y1])
        below = max([column[0]] + [b[3] for b in others if b[0] <= middle_x < b[2] and b[3] <= y0])
        right = min([row[1]] + [b[0] for b in others if b[1] <= middle_y < b[3] and b[0] >= x1])
        left = max([row[0]] + [b[2] for b in others if b[1] <= middle_y < b[3] and b[2] <= x0])
        for low, high, strips in ((y1, above, horizontal), (below, y0, horizontal)):
            if least <= high - low < width:
                span = containing(cross_spans(core, (low + high) / 2), middle_x)
                strips.append([max(x0, span[0]), low, min(x1, span[1]), high])
        for low, high in ((x1, right), (left, x0)):
            if least <= high - low < width:
                span = containing(polygon_spans(core, (low + high) / 2), middle_y)
                vertical.append([low, max(y0, span[0]), high, min(y1, span[1])])

    def merge(strips, along, gap):
        across = 1 - along
        strips = sorted(strips, key=lambda s: (round(s[across], 2), round(s[across + 2], 2), s[along]))
        result = []
        for strip in strips:
            last = result[-1] if result else None
            if last and abs(last[across] - strip[across]) < 0.5 and abs(last[across + 2] - strip[across + 2]) < 0.5 \
                    and strip[along] <= last[along + 2] + gap:
                last[along + 2] = max(last[along + 2], strip[along + 2])
            else:
                result.append(list(strip))
        return result

    # an end within a channel's width of the core edge runs on to the edge
    def extend(strips, along):
        for strip in strips:
            middle = (strip[1 - along] + strip[3 - along]) / 2
            spans = cross_spans(core, middle) if along == 0 else polygon_spans(core, middle)
            span = containing(spans, (strip[along] + strip[along + 2]) / 2)
            for end, edge in ((along, span[0]), (along + 2, span[1])):
                piece = list(strip)
                piece[along], piece[along + 2] = sorted((strip[end], edge))
                clear = not any(piece[0] < b[2] and b[0] < piece[2] and piece[1] < b[3] and b[1] < piece[3]
                                for _, b in halos)
                if abs(edge - strip[end]) < width and clear:
                    strip[end] = edge
        return strips

    channels = [("row", tuple(s)) for s in extend(merge(horizontal, 0, width), 0)]
    channels += [("column", tuple(s)) for s in extend(merge(vertical, 1, width), 1)]
    return channels


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def centre(component, macros):
    x0, y0, x1, y1 = macro_box(component, macros[component["master"]])
    return (x0 + x1) / 2, (y0 + y1) / 2


def is_register(macro):
    pins = macro["pins"]
    return not macro["class"].startswith("BLOCK") and ("CLK" in pins or "CLK_N" in pins) \
        and ("Q" in pins or "Q_N" in pins)


class Floor:
    """The placed block as the spare plan sees it: core, halos, channels, fences and registers."""

    def __init__(self, def_file, values):
        self.values = values
        self.macros = read_lef(lef_files(values))
        self.layout = read_def(def_file)
        margins = [float(v) for v in setting(values, "core_margin", list)]
        halo = setting(values, "macro_halo")
        self.core = inset(self.layout["die"], *margins)
        self.figures = measure(self.layout, self.macros, halo, margins)
        self.halos = []
        for name, component in self.layout["components"].items():
            if self.macros[component["master"]]["class"].startswith("BLOCK"):
                x0, y0, x1, y1 = macro_box(component, self.macros[component["master"]])
                self.halos.append((plain(name), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        self.channels = find_channels(self.core, self.halos, setting(values, "spare_channel_width"),
                                      setting(values, "row_height"))
        self.fences, self.member = read_regions(def_file)
        self.registers, self.spares = [], {}
        for name, component in self.layout["components"].items():
            name = plain(name)
            match = SPARE.match(name)
            if match:
                self.spares[name] = (match.group(1), component)
            elif is_register(self.macros[component["master"]]) and component["location"] is not None:
                x, y = centre(component, self.macros)
                self.registers.append((name, x, y))

    def channel_of(self, x, y):
        for index, (_, box) in enumerate(self.channels):
            if inside(box, x, y):
                return index
        return None

    def area(self, master):
        width, height = self.macros[LIBRARY + master]["size"]
        return width * height


def cluster_cells(values, kind):
    pairs = setting(values, f"spare_{kind}", list)
    return [(pairs[i], int(pairs[i + 1])) for i in range(0, len(pairs), 2)]


def tied_pins(floor, values, kind):
    count = 0
    for master, number in cluster_cells(values, kind):
        pins = floor.macros[LIBRARY + master]["pins"]
        inputs = [p for p, d in pins.items() if d == "INPUT" and p not in ("VPWR", "VGND", "VPB", "VNB")]
        if master == setting(values, "spare_flop", str):
            inputs = [p for p in inputs if p not in ("CLK", "SCD", "SCE")]
        count += number * len(inputs)
    return count


def cluster_area(floor, values, kind):
    ties = math.ceil(tied_pins(floor, values, kind) / setting(values, "spare_tie_fanout"))
    cells = sum(number * floor.area(master) for master, number in cluster_cells(values, kind))
    return cells + ties * floor.area("conb_1"), ties


def nearest(points, x, y):
    return min(math.hypot(x - px, y - py) for px, py in points) if points else math.inf


def plan(floor, values):
    reach = setting(values, "spare_bulk_reach") - setting(values, "spare_reach_margin")
    fenced = set(floor.member)
    # global placement leaves a few registers over the macros, which legalization moves out
    bulk = [(n, x, y) for n, x, y in floor.registers
            if floor.channel_of(x, y) is None and not any(inside(box, x, y) for _, box in floor.halos)]
    if not bulk:
        raise LayoutError("no register lies outside the channels")

    # Farthest-point seeds, each step settled by a few centroid moves, until one
    # more cluster is not needed. Each cluster stands on an unfenced register.
    free = [m for m in bulk if m[0] not in fenced]
    cx = sum(m[1] for m in bulk) / len(bulk)
    cy = sum(m[2] for m in bulk) / len(bulk)
    seeds = [min(free, key=lambda m: (math.hypot(m[1] - cx, m[2] - cy), m[0]))[1:]]
    while True:
        anchors = list(seeds)
        for _ in range(8):
            groups = [[] for _ in anchors]
            for _, x, y in bulk:
                groups[min(range(len(anchors)), key=lambda i: math.hypot(anchors[i][0] - x, anchors[i][1] - y))].append((x, y))
            moved = []
            for anchor, group in zip(anchors, groups):
                if group:
                    gx = sum(p[0] for p in group) / len(group)
                    gy = sum(p[1] for p in group) / len(group)
                    anchor = min(free, key=lambda m: (math.hypot(m[1] - gx, m[2] - gy), m[0]))[1:]
                moved.append(anchor)
            if moved == anchors:
                break
            anchors = moved
        distances = [(nearest(anchors, x, y), x, y) for _, x, y in bulk]
        worst = max(distances)
        if worst[0] <= reach:
            break
        seeds.append(max(distances)[1:])

    # clusters that the others make redundant, the least used first
    def load(anchor):
        return sum(1 for _, x, y in bulk if nearest(anchors, x, y) == math.hypot(anchor[0] - x, anchor[1] - y))

    for anchor in sorted(anchors, key=lambda a: (load(a), a)):
        rest = [a for a in anchors if a != anchor]
        if rest and max(nearest(rest, x, y) for _, x, y in bulk) <= reach:
            anchors = rest
    worst = (max(nearest(anchors, x, y) for _, x, y in bulk),)

    clusters = [(f"f{index}", "full", x, y, "bulk") for index, (x, y) in enumerate(anchors)]
    worst = worst[0]
    spacing = setting(values, "spare_channel_pitch")
    small = 0
    for index, (direction, (x0, y0, x1, y1)) in enumerate(floor.channels):
        length = x1 - x0 if direction == "row" else y1 - y0
        count = max(1, math.ceil(length / spacing))
        for step in range(count):
            along = (step + 0.5) * length / count
            x, y = ((x0 + along, (y0 + y1) / 2) if direction == "row" else ((x0 + x1) / 2, y0 + along))
            clusters.append((f"s{small}", "small", x, y, f"channel{index}"))
            small += 1

    full_area, _ = cluster_area(floor, values, "full")
    small_area, _ = cluster_area(floor, values, "small")
    total = len(anchors) * full_area + small * small_area
    budget = setting(values, "spare_budget") * floor.figures["free_area"]
    return {"worst": worst, "clusters": clusters, "bulk": len(bulk), "area": total, "budget": budget,
            "full_area": full_area, "small_area": small_area}


def write_plan(floor, result, path):
    with open(path, "w") as handle:
        handle.write("# cluster kind x y where\n")
        for name, kind, x, y, where in result["clusters"]:
            handle.write(f"{name} {kind} {x:.3f} {y:.3f} {where}\n")


def survey(floor, values):
    """Spares of a placed or routed layout by cluster and kind, their area and reach."""
    clusters, kinds, area, loose = {}, {}, 0.0, []
    for name, (cluster, component) in sorted(floor.spares.items()):
        master = component["master"].replace(LIBRARY, "")
        clusters.setdefault(cluster, []).append((name, master, component))
        kinds[master] = kinds.get(master, 0) + 1
        area += floor.area(master)
        if component["location"] is None:
            raise LayoutError(f"spare {name} is not placed")
        if master != setting(values, "spare_flop", str) and component["status"] != "FIXED":
            loose.append(name)
    centres = {"full": [], "small": []}
    wrong = []
    for cluster, cells in sorted(clusters.items()):
        kind = "full" if cluster.startswith("f") else "small"
        points = [centre(c, floor.macros) for _, _, c in cells]
        centres[kind].append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        found = {}
        for _, master, _ in cells:
            found[master] = found.get(master, 0) + 1
        ties = found.pop("conb_1", 0)
        expected = dict(cluster_cells(values, kind))
        if found != expected or ties < 1:
            wrong.append(cluster)
    bulk, channel = [], []
    for name, x, y in floor.registers:
        if floor.channel_of(x, y) is None:
            bulk.append((nearest(centres["full"], x, y), name))
        else:
            channel.append((nearest(centres["small"], x, y), name))
    cells = floor.figures["cell_area"]
    return {"clusters": clusters, "kinds": kinds, "area": area, "loose": loose, "wrong": wrong,
            "full": len(centres["full"]), "small": len(centres["small"]),
            "bulk": max(bulk) if bulk else (0.0, ""), "channel": max(channel) if channel else (0.0, ""),
            "bulk_count": len(bulk), "channel_count": len(channel),
            "utilization": cells / floor.figures["free_area"],
            "utilization_without": (cells - area) / floor.figures["free_area"],
            "budget": setting(values, "spare_budget") * floor.figures["free_area"]}


def main():
    parser = argparse.ArgumentParser(description="Spare cell plan of a placed saft layout, and the spares' "
                                     "figures and limits in a later layout.")
    parser.add_argument("command", choices=("plan", "check"))
    parser.add_argument("def_file")
    parser.add_argument("--out", help="plan: the cluster file that the spare stage reads")
    parser.add_argument("--budget", type=float, help="share of the free L area, in place of spare_budget")
    parser.add_argument("--busiest", action="store_true",
                        help="check: print only the full cluster that is nearest to the most bulk registers")
    parser.add_argument("--pending", help="check: open-items file whose row KEY may list the bulk registers' "
                        "distance miss; every other limit still fails")
    parser.add_argument("--key", default="saft-spares", help="check: the row of --pending, a key without a colon")
    args = parser.parse_args()
    if ":" in args.key:
        parser.error(f"--key {args.key}: a project step's key has no colon, since sign-off reads NAME:CHECK rows")
    try:
        values = read_settings()
        if args.budget is not None:
            values["spare_budget"] = str(args.budget)
        floor = Floor(args.def_file, values)
        if args.command == "plan":
            if not args.out:
                raise LayoutError("plan needs --out")
            result = plan(floor, values)
            for direction, box in floor.channels:
                print(f"channel  {direction:6s} ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})")
            full = sum(1 for c in result["clusters"] if c[1] == "full")
            print(f"bulk registers {result['bulk']}, full clusters {full}, "
                  f"farthest bulk register {result['worst']:.1f} um")
            print(f"small clusters {len(result['clusters']) - full}")
            print(f"spare area {result['area']:.1f} um2 of a budget of {result['budget']:.1f} um2 "
                  f"(full {result['full_area']:.2f}, small {result['small_area']:.2f} um2)")
            if result["area"] > result["budget"]:
                raise LayoutError(f"the plan needs {result['area']:.1f} um2, over the budget of "
                                  f"{result['budget']:.1f} um2")
            write_plan(floor, result, args.out)
            return 0
        figures = survey(floor, values)
        if args.busiest:
            counts = {}
            full = [(c, [centre(cell, floor.macros) for _, _, cell in cells])
                    for c, cells in figures["clusters"].items() if c.startswith("f")]
            points = {c: (sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps)) for c, ps in full}
            for _, x, y in floor.registers:
                if floor.channel_of(x, y) is None and points:
                    best = min(points, key=lambda c: math.hypot(points[c][0] - x, points[c][1] - y))
                    counts[best] = counts.get(best, 0) + 1
            print(max(sorted(counts), key=lambda c: counts[c]))
            return 0
    except LayoutError as error:
        print(f"spares: FAIL, {error}", file=sys.stderr)
        return 1

    bulk_reach = setting(values, "spare_bulk_reach")
    channel_reach = setting(values, "spare_channel_reach")
    low, high = (float(v) for v in setting(values, "utilization_window", list))
    print(f"spare clusters        {figures['full']} full, {figures['small']} small")
    print(f"spare cells           {sum(figures['kinds'].values())}")
    for master in sorted(figures["kinds"]):
        print(f"  {master:18s}  {figures['kinds'][master]}")
    print(f"spare area            {figures['area']:.1f} um2 of a budget of {figures['budget']:.1f} um2")
    print(f"bulk registers        {figures['bulk_count']}, farthest {figures['bulk'][0]:.1f} um from a full cluster "
          f"({figures['bulk'][1]})")
    print(f"channel registers     {figures['channel_count']}, farthest {figures['channel'][0]:.1f} um from a small "
          f"cluster ({figures['channel'][1]})")
    print(f"utilization           {100 * figures['utilization']:.2f} % with spares, "
          f"{100 * figures['utilization_without']:.2f} % without")
    for cluster in sorted(figures["clusters"], key=lambda c: (c[0], int(c[1:]))):
        cells = figures["clusters"][cluster]
        points = [centre(c, floor.macros) for _, _, c in cells]
        print(f"  cluster {cluster:4s} {len(cells):3d} cells at ({sum(p[0] for p in points) / len(points):8.2f} "
              f"{sum(p[1] for p in points) / len(points):8.2f})")

    failures, listed = [], None
    if not figures["kinds"]:
        failures.append("the layout has no spare cells")
    if figures["area"] > figures["budget"]:
        failures.append(f"spare area {figures['area']:.1f} um2 over the budget of {figures['budget']:.1f} um2")
    if not low <= figures["utilization"] <= high:
        failures.append(f"utilization {100 * figures['utilization']:.2f} % outside {100 * low:g} to {100 * high:g} %")
    if figures["bulk"][0] > bulk_reach:
        listed = (f"bulk register {figures['bulk'][1]} is {figures['bulk'][0]:.1f} um from a full cluster, "
                  f"over {bulk_reach:g} um")
    if figures["channel"][0] > channel_reach:
        failures.append(f"channel register {figures['channel'][1]} is {figures['channel'][0]:.1f} um from a small "
                        f"cluster, over {channel_reach:g} um")
    if figures["wrong"]:
        failures.append(f"{len(figures['wrong'])} clusters lack cells of their kind: {' '.join(figures['wrong'][:5])}")
    if figures["loose"]:
        failures.append(f"{len(figures['loose'])} spare gates are not held in place: {' '.join(figures['loose'][:3])}")
    reason = pending_row(args.pending, args.key) if args.pending else None
    if listed and reason is None:
        failures.append(listed)
    elif listed and listed_figure(reason) is None:
        failures.append(f"{listed}, and row {args.key} of {args.pending} does not start with its figure in um")
    elif listed and round(figures["bulk"][0], 1) > listed_figure(reason):
        failures.append(f"{listed}, farther than the {listed_figure(reason):g} um listed in {args.pending}")
    elif reason is not None and not listed:
        failures.append(f"every bulk register is within {bulk_reach:g} um of a full cluster, but row {args.key} of "
                        f"{args.pending} lists the distance as open")
    for failure in failures:
        print(f"spares: FAIL, {failure}", file=sys.stderr)
    if failures:
        return 1
    if listed:
        print(f"spares: OPEN, {listed}, listed in {args.pending} as {args.key} at {listed_figure(reason):g} um")
    else:
        print("spares: every limit holds")
    return 0


def listed_figure(reason):
    """The distance with which a row's reason starts, '227.4 um ...', or None."""
    match = re.match(r"(\d+(?:\.\d+)?) um\b", reason)
    return float(match.group(1)) if match else None


def pending_row(path, key):
    """The reason of row KEY in the open-items file, or None. A missing file is an error."""
    if not os.path.exists(path):
        raise SystemExit(f"spares: FAIL, no open-items file {path}")
    with open(path) as handle:
        for line in handle:
            name, _, reason = line.strip().partition(" ")
            if name == key:
                return reason.strip() or "listed"
    return None


if __name__ == "__main__":
    sys.exit(main())
