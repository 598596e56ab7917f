#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))

from utilization import (REPO as ROOT, LayoutError, bounding, covered_area, inset, lef_files,  # noqa: E402
                         polygon_area, read_lef, read_settings, setting)

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam", "genvar", "integer", "always", "initial"}


def snap(value, step, offset=0.0, mode="round"):
    steps = (value - offset) / step
    if mode == "ceil":
        steps = math.ceil(steps - 1e-9)
    elif mode == "floor":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * step, 3)


def read_liberty(path):
    if not os.path.exists(path):
        raise LayoutError(f"missing Liberty {path}")
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    areas, flops = {}, set()
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        match = re.search(r"\barea\s*:\s*([\d.]+)", body)
        if match:
            areas[name] = float(match.group(1))
        if re.search(r"\bff\s*\(", body):
            flops.add(name)
    return areas, flops


def read_netlist(path, top):
    if not os.path.exists(path):
        raise LayoutError(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\\\w$][^\s(;#]*)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise LayoutError(f"{path}: no module {top}")

    ports = []
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:signed\b)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;()]*)")
    for statement in re.split(r"[;)]", modules[top]):
        for match in declaration.finditer(statement):
            names = [n.strip() for n in re.split(r",", match.group(4)) if n.strip()]
            for name in names:
                name = name.split()[0]
                if re.match(r"\b(input|output|inout)\b", name):
                    break
                if match.group(2) is None:
                    ports.append((match.group(1), name, None))
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    ports.append((match.group(1), name, (high, low)))

    counts = {}

    def leaf_counts(module, seen):
        if module in counts:
            return counts[module]
        if module in seen:
            raise LayoutError(f"{path}: recursive module {module}")
        total = {}
        for statement in modules[module].split(";"):
            match = re.match(r"\s*([\\\w$][^\s(#]*)\s*(?:#\s*\(.*?\)\s*)?([\\][^\s]+|[\w$][\w$\[\]\.]*)\s*\(", statement, re.S)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if master in modules:
                for leaf, number in leaf_counts(master, seen | {module}).items():
                    total[leaf] = total.get(leaf, 0) + number
            else:
                total[master] = total.get(master, 0) + 1
        counts[module] = total
        return total

    return ports, leaf_counts(top, set())


def port_bits(ports):
    bits = []
    for _, name, width in ports:
        if width is None:
            bits.append(name)
        else:
            bits += [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
    return bits


def select(bits, patterns):
    """Port bits in pattern order; name[a:b] selects a bit range of a bus."""
    chosen = []
    for pattern in patterns:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            wanted = [f"{match.group(1)}[{i}]" for i in range(low, high + 1)]
            found = [b for b in wanted if b in bits]
            if len(found) != len(wanted):
                raise LayoutError(f"netlist lacks bits of {pattern}")
        else:
            found = [b for b in bits if fnmatch.fnmatchcase(b, pattern)]
            if not found:
                raise LayoutError(f"no port matches {pattern}")
        chosen += [b for b in found if b not in chosen]
    return chosen


def macro_row_y(nominal, height, settings, row_height):
    """Lowest row-aligned y at or above nominal whose top edge lies in the window above a 6.9 um grid line."""
    grid = setting(settings, "macro_top_grid")
    low, high = (float(v) for v in setting(settings, "macro_top_window", list))
    rows = math.ceil(nominal / row_height - 1e-9)
    for _ in range(200):
        y = round(rows * row_height, 3)
        if low <= (y + height) % grid <= high:
            return y
        rows += 1
    raise LayoutError(f"no macro row near {nominal}")


def subtract(rect, window):
    x0, y0, x1, y1 = rect
    wx0, wy0, wx1, wy1 = window
    if wx0 >= x1 or wx1 <= x0 or wy0 >= y1 or wy1 <= y0:
        return [rect]
    pieces = []
    if wy0 > y0:
        pieces.append((x0, y0, x1, wy0))
    if wy1 < y1:
        pieces.append((x0, wy1, x1, y1))
    low, high = max(y0, wy0), min(y1, wy1)
    if wx0 > x0:
        pieces.append((x0, low, wx0, high))
    if wx1 < x1:
        pieces.append((wx1, low, x1, high))
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def write_macro_lefs(settings):
    """Run-time copies of the SRAM views with obstructions opened for the supply straps."""
    source_dir = os.path.join(setting(settings, "sram_dir", str), "lef")
    target_dir = os.path.join(ROOT, setting(settings, "sram_lef_dir", str))
    space = setting(settings, "sram_lef_opening_space")
    gate_area = setting(settings, "sram_antenna_gate_area")
    openings = setting(settings, "sram_lef_openings", list)
    os.makedirs(target_dir, exist_ok=True)
    for master in setting(settings, "sram_masters", list):
        path = os.path.join(source_dir, f"{master}.lef")
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        lines = open(path).read().splitlines()
        size = None
        pins, pin, layer = {}, None, None
        for line in lines:
            words = line.replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin:
                pins.setdefault((pin, layer), []).append(tuple(float(v) for v in words[1:5]))
        windows = {}
        for rule in openings:
            rule_master, rule_layer, kind, nets = rule
            if rule_master != master:
                continue
            for net in nets:
                rects = pins.get((net, rule_layer))
                if not rects:
                    raise LayoutError(f"{master} has no {net} pin on {rule_layer}")
                for x0, y0, x1, y1 in rects:
                    vertical = y1 - y0 > x1 - x0
                    if kind == "ends" and vertical:
                        windows.setdefault(rule_layer, []).append((x0 - space, -1.0, x1 + space, y0))
                        windows[rule_layer].append((x0 - space, y1, x1 + space, size[1] + 1.0))
                    elif kind == "ends":
                        windows.setdefault(rule_layer, []).append((-1.0, y0 - space, x0, y1 + space))
                        windows[rule_layer].append((x1, y0 - space, size[0] + 1.0, y1 + space))
                    elif kind == "sides" and vertical:
                        edge = (-1.0, y0, x0, y1) if x0 < size[0] - x1 else (x1, y0, size[0] + 1.0, y1)
                        windows.setdefault(rule_layer, []).append(edge)
                    elif kind == "sides":
                        edge = (x0, -1.0, x1, y0) if y0 < size[1] - y1 else (x0, y1, x1, size[1] + 1.0)
                        windows.setdefault(rule_layer, []).append(edge)
                    else:
                        raise LayoutError(f"unknown opening {kind}")
        output, layer, in_obs = [], None, False
        for line in lines:
            words = line.replace(";", " ").split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif words[:1] == ["END"] and in_obs and len(words) == 1:
                in_obs = False
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if in_obs and words[:1] == ["RECT"] and layer in windows:
                pieces = [tuple(float(v) for v in words[1:5])]
                for window in windows[layer]:
                    pieces = [q for p in pieces for q in subtract(p, window)]
                indent = line[:len(line) - len(line.lstrip())]
                output += [f"{indent}RECT {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;" for p in pieces]
                continue
            output.append(line)
            if words[:2] == ["DIRECTION", "INPUT"]:
                output.append(f"{line[:len(line) - len(line.lstrip())]}ANTENNAGATEAREA {gate_area} ;")
        with open(os.path.join(target_dir, f"{master}.lef"), "w") as handle:
            handle.write("\n".join(output) + "\n")


def read_pins(path):
    """Pin rectangles of a LEF macro by pin name, in the macro's own coordinates."""
    pins, pin = {}, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["RECT"] and pin:
            pins.setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
    return pins


def turned(rect, x, y, orient, height):
    x0, y0, x1, y1 = rect
    if orient == "R0":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "R90":
        return (x + height - y1, y + x0, x + height - y0, y + x1)
    raise LayoutError(f"no read regions for orientation {orient}")


def read_regions(settings, places, footprints, core_box):
    """A box outside the halo beside each read port, for the registers that take its data."""
    row_height = setting(settings, "row_height")
    site_width = setting(settings, "site_width")
    margin_x, margin_y = (float(v) for v in setting(settings, "core_margin", list))
    depth = setting(settings, "read_region_depth")
    reach = setting(settings, "read_region_reach")
    lef_dir = os.path.join(ROOT, setting(settings, "sram_lef_dir", str))
    pin_sets = {}
    regions = []
    for index, (name, master, x, y, orient, width, height) in enumerate(places):
        if master not in pin_sets:
            pin_sets[master] = read_pins(os.path.join(lef_dir, f"{master}.lef"))
        unturned_height = height if orient == "R0" else width
        fx0, fy0, fx1, fy1 = footprints[index]
        others = [f for i, f in enumerate(footprints) if i != index]
        for port in (0, 1):
            rects = [turned(r, x, y, orient, unturned_height) for pin, shapes in pin_sets[master].items()
                     if re.fullmatch(rf"dout{port}\[\d+\]", pin) for r in shapes]
            if not rects:
                raise LayoutError(f"{master} has no dout{port} pins")
            px0, py0 = min(r[0] for r in rects), min(r[1] for r in rects)
            px1, py1 = max(r[2] for r in rects), max(r[3] for r in rects)
            sides = {"south": abs(py0 - y), "north": abs(py1 - (y + height)),
                     "west": abs(px0 - x), "east": abs(px1 - (x + width))}
            side = min(sides, key=sides.get)
            if side in ("south", "north"):
                low, high = max(px0 - reach, core_box[0]), min(px1 + reach, core_box[2])
                if side == "north":
                    start, limit = fy1, core_box[3]
                    blocking = [f[1] for f in others if f[0] < high and f[2] > low and f[1] >= fy1]
                else:
                    start, limit = fy0, core_box[1]
                    blocking = [f[3] for f in others if f[0] < high and f[2] > low and f[3] <= fy0]
            else:
                low, high = max(py0 - reach, core_box[1]), min(py1 + reach, core_box[3])
                if side == "east":
                    start, limit = fx1, core_box[2]
                    blocking = [f[0] for f in others if f[1] < high and f[3] > low and f[0] >= fx1]
                else:
                    start, limit = fx0, core_box[0]
                    blocking = [f[2] for f in others if f[1] < high and f[3] > low and f[2] <= fx0]
            if side in ("north", "east"):
                room = min([limit] + blocking) - start
            else:
                room = start - max([limit] + blocking)
            step, offset = (row_height, margin_y) if side in ("south", "north") else (site_width, margin_x)
            least = row_height if side in ("south", "north") else setting(settings, "read_region_least")
            # ports that face each other take half of the channel each where a half holds a register,
            # else the whole of it, and the place step keeps them apart along the channel
            shared = blocking and room / 2 - step >= least
            if shared:
                room /= 2
            room = min(room, depth)
            # both halves of a shared channel end on the same row or site
            if side in ("north", "east"):
                inner = snap(start, step, offset, "ceil")
                outer = snap(start + room, step, offset, "round" if shared else "floor")
            else:
                inner = snap(start, step, offset, "floor")
                outer = snap(start - room, step, offset, "round" if shared else "ceil")
            if abs(outer - inner) < least - 1e-6:
                raise LayoutError(f"no room for the read registers beside {name} port {port} ({side})")
            low_grid = (site_width, margin_x) if side in ("south", "north") else (row_height, margin_y)
            low = snap(low, *low_grid, "ceil")
            high = snap(high, *low_grid, "floor")
            if side in ("south", "north"):
                box = (low, min(inner, outer), high, max(inner, outer))
            else:
                box = (min(inner, outer), low, max(inner, outer), high)
            regions.append((name, port, side, box))
    return regions


def plan(settings, netlist_path):
    design = setting(settings, "design", str)
    row_height = setting(settings, "row_height")
    site_width = setting(settings, "site_width")
    halo = setting(settings, "macro_halo")
    utilization = setting(settings, "target_utilization")
    sram_masters = setting(settings, "sram_masters", list)
    slow_lib = setting(settings, "slow_lib", str)

    ports, counts = read_netlist(netlist_path, design)
    areas, flops = read_liberty(slow_lib)
    macros = read_lef(lef_files(settings))

    cell_area = scan_area = 0.0
    flop_count = 0
    missing = []
    sram_count = {}
    for master, number in counts.items():
        if master in sram_masters:
            sram_count[master] = number
            continue
        if master not in areas:
            missing.append(master)
            continue
        area = areas[master]
        cell_area += area * number
        if master in flops:
            flop_count += number
            twin = re.sub(r"__(e?df)", r"__s\1", master)
            if master.split("__")[-1].startswith("s"):
                twin = master
            if twin not in areas:
                raise LayoutError(f"flop {master} has no scan twin {twin}")
            scan_area += areas[twin] * number
        else:
            scan_area += area * number
    if missing:
        raise LayoutError("cells without Liberty area: " + " ".join(sorted(missing)))

    curve_master, trace_master = sram_masters
    curve_w, curve_h = macros[curve_master]["size"]
    trace_h, trace_w = macros[trace_master]["size"]
    curve_slots = setting(settings, "curve_slots", list)
    trace_slots = setting(settings, "trace_slots", list)
    if sram_count.get(curve_master) != len(curve_slots) or sram_count.get(trace_master) != len(trace_slots):
        raise LayoutError(f"netlist has {sram_count} SRAMs, the floorplan places "
                          f"{len(curve_slots)} {curve_master} and {len(trace_slots)} {trace_master}")
    curve_fp = (curve_w + 2 * halo, curve_h + 2 * halo)
    trace_fp = (trace_w + 2 * halo, trace_h + 2 * halo)

    places = []
    curve_x0, curve_y0 = (float(v) for v in setting(settings, "curve_group_origin", list))
    columns = [snap(curve_x0 + halo, site_width, mode="ceil")]
    columns.append(snap(columns[0] + curve_w + 2 * halo, site_width, mode="ceil"))
    rows = [macro_row_y(curve_y0 + halo, curve_h, settings, row_height)]
    rows.append(macro_row_y(rows[0] + curve_h + 2 * halo, curve_h, settings, row_height))
    for name, column, row in curve_slots:
        places.append((name, curve_master, columns[int(column)], rows[int(row)],
                       setting(settings, "curve_orient", str), curve_w, curve_h))
    trace_x0, trace_y0 = (float(v) for v in setting(settings, "trace_row_origin", list))
    x = snap(trace_x0 + halo, site_width, mode="ceil")
    y = macro_row_y(trace_y0 + halo, trace_h, settings, row_height)
    for name in trace_slots:
        places.append((name, trace_master, x, y, setting(settings, "trace_orient", str), trace_w, trace_h))
        x = snap(x + trace_w + 2 * halo + setting(settings, "trace_space"), site_width, mode="ceil")

    footprints = [(x - halo, y - halo, x + w + halo, y + h + halo) for _, _, x, y, _, w, h in places]
    height = snap(max(b[3] for b in footprints) + setting(settings, "north_space"), row_height, mode="ceil")
    trace_east = max(b[2] for b in footprints)
    curve_east = max(b[2] for b, p in zip(footprints, places) if p[1] == curve_master)
    curve_south = min(b[1] for b, p in zip(footprints, places) if p[1] == curve_master)
    trace_north = max(b[3] for b, p in zip(footprints, places) if p[1] == trace_master)

    ref_w, ref_h = (float(v) for v in setting(settings, "reference_box", list))
    ref_nw, ref_nh = (float(v) for v in setting(settings, "reference_notch", list))
    ref_nx, ref_ny = ref_w - ref_nw, ref_h - ref_nh
    min_w = trace_east + setting(settings, "min_east_margin")
    min_nx = setting(settings, "notch_min_x")
    min_ny = setting(settings, "notch_min_y")
    if min_nx < curve_east or min_ny < trace_north:
        raise LayoutError("notch limits cut into the macro footprints")

    margin_x, margin_y = (float(v) for v in setting(settings, "core_margin", list))
    target_free = scan_area / utilization

    def outline(t):
        width = ref_w + t * (min_w - ref_w)
        notch_x = ref_nx + t * (min_nx - ref_nx)
        notch_y = ref_ny + t * (min_ny - ref_ny)
        return width, notch_x, notch_y

    def polygons(width, notch_x, notch_y):
        die = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]
        return die, inset(die, margin_x, margin_y)

    def free(width, notch_x, notch_y):
        _, core = polygons(width, notch_x, notch_y)
        return polygon_area(core) - covered_area(core, footprints)

    fixed = setting(settings, "fixed_outline", list) if "fixed_outline" in settings else []
    if fixed:
        width, notch_x, notch_y = (float(v) for v in fixed)
        low_use, high_use = (float(v) for v in setting(settings, "utilization_window", list))
        if not low_use <= scan_area / free(width, notch_x, notch_y) <= high_use:
            raise LayoutError(f"the fixed outline gives {scan_area / free(width, notch_x, notch_y):.1%} utilization, "
                              f"outside {low_use:.0%} to {high_use:.0%}")
    else:
        low, high = -1.0, 1.0
        if not free(*outline(high)) <= target_free <= free(*outline(low)):
            raise LayoutError(f"no outline between the reference and the tightest gives {target_free / 1e6:.3f} mm2 "
                              "of free area")
        for _ in range(60):
            middle = (low + high) / 2
            if free(*outline(middle)) > target_free:
                low = middle
            else:
                high = middle
        width, notch_x, notch_y = outline((low + high) / 2)
    width = snap(width, site_width)
    notch_x = snap(notch_x, site_width)
    notch_y = snap(notch_y, row_height)
    die, core = polygons(width, notch_x, notch_y)
    core_area = polygon_area(core)
    footprint_area = covered_area(core, footprints)
    free_area = core_area - footprint_area
    target_core = footprint_area + target_free

    bits = port_bits(ports)
    pins, notch_order = place_pins(settings, bits, width, height, notch_x, notch_y)
    unplaced = [b for b in bits if b not in {p[0] for p in pins}]
    if unplaced:
        raise LayoutError("ports without a side: " + " ".join(unplaced))

    channels = []
    if 0 < notch_x - curve_east <= setting(settings, "soft_channel_width"):
        channels.append((curve_east, curve_south, notch_x, height))
    regions = read_regions(settings, places, footprints, bounding(core))

    # The gap between the two curve rows carries the read registers of the ports
    # that face it and the routes along it. Logic placed beside those registers
    # overflowed global routing there, so the rest of the gap is a soft blockage.
    curve_boxes = [b for b, p in zip(footprints, places) if p[1] == curve_master]
    lower_top = max(b[3] for b in curve_boxes if b[1] == curve_south)
    upper_bottom = min(b[1] for b in curve_boxes if b[1] > curve_south)
    if upper_bottom > lower_top:
        taken = sorted((r[3][0], r[3][2]) for r in regions if r[3][1] < upper_bottom and r[3][3] > lower_top)
        start = bounding(core)[0]
        for x0, x1 in taken + [(curve_east, curve_east)]:
            if x0 > start:
                channels.append((start, lower_top, x0, upper_bottom))
            start = max(start, x1)

    return {
        "netlist": netlist_path, "cell_area": cell_area, "flops": flop_count, "scan_area": scan_area,
        "cells": sum(n for m, n in counts.items() if m not in sram_masters),
        "places": places, "footprints": footprints, "footprint_area": footprint_area,
        "target_core": target_core, "core_area": core_area, "free_area": free_area,
        "utilization": scan_area / free_area, "width": width, "height": height,
        "notch": (notch_x, notch_y), "notch_size": (width - notch_x, height - notch_y), "die": die, "core": core,
        "pins": pins, "notch_order": notch_order, "channels": channels, "regions": regions,
        "curve_fp": curve_fp, "trace_fp": trace_fp,
    }


def place_pins(settings, bits, width, height, notch_x, notch_y):
    pitch = setting(settings, "pin_pitch")
    corner = setting(settings, "pin_corner_space")
    horizontal_edge = setting(settings, "pin_layer_horizontal_edge", str)
    vertical_edge = setting(settings, "pin_layer_vertical_edge", str)
    # pins sit on the platform's routing tracks, pitch and offset
    met2 = (0.46, 0.23)
    met3 = (0.68, 0.34)
    pins = []

    def spread(names, span, fixed, along_x, layer, track, edge):
        start, end = span
        step = max(1, round(pitch / track[0])) * track[0]
        need = (len(names) - 1) * step
        if need > end - start:
            raise LayoutError(f"{len(names)} pins do not fit {edge} span {start}-{end}")
        first = snap((start + end - need) / 2, track[0], track[1])
        for index, name in enumerate(names):
            position = round(first + index * step, 3)
            pins.append((name, layer, position, fixed, edge) if along_x else (name, layer, fixed, position, edge))

    west = select(bits, setting(settings, "west_pins", list))
    south = select(bits, setting(settings, "south_pins", list))
    spread(west, [float(v) for v in setting(settings, "west_pin_span", list)], 0.0, False, vertical_edge, met3, "west")
    spread(south, [float(v) for v in setting(settings, "south_pin_span", list)], 0.0, True, horizontal_edge, met2, "south")

    corner_clock, corner_reset = select(bits, setting(settings, "notch_corner_pins", list))
    notch_south = [corner_clock] + select(bits, setting(settings, "notch_south_pins", list))
    notch_west = [corner_reset] + select(bits, setting(settings, "notch_west_pins", list))
    notch_order = []
    step2 = max(1, round(pitch / met2[0])) * met2[0]
    step3 = max(1, round(pitch / met3[0])) * met3[0]
    for index, name in enumerate(notch_south):
        x = round(snap(notch_x + corner, met2[0], met2[1], "ceil") + index * step2, 3)
        if x > width - corner:
            raise LayoutError("notch south edge is too short for its pins")
        pins.append((name, horizontal_edge, x, notch_y, "notch_south"))
        notch_order.append((name, "notch_south", horizontal_edge, x, notch_y))
    for index, name in enumerate(notch_west):
        y = round(snap(notch_y + corner, met3[0], met3[1], "ceil") + index * step3, 3)
        if y > height - corner:
            raise LayoutError("notch west edge is too short for its pins")
        pins.append((name, vertical_edge, notch_x, y, "notch_west"))
        notch_order.append((name, "notch_west", vertical_edge, notch_x, y))
    names = [p[0] for p in pins]
    doubled = {n for n in names if names.count(n) > 1}
    if doubled:
        raise LayoutError("ports on two sides: " + " ".join(sorted(doubled)))
    return pins, notch_order


def write_tcl(result, path):
    def flat(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    lines = [f"# generated by flow/floorplan.py from {result['netlist']}",
             f"set die_polygon {{{flat(result['die'])}}}",
             f"set core_polygon {{{flat(result['core'])}}}",
             f"set notch_corner {{{result['notch'][0]:.3f} {result['notch'][1]:.3f}}}",
             "set macro_places {"]
    for name, master, x, y, orient, _, _ in result["places"]:
        lines.append(f"  {{{name} {master} {x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines.append("set pin_places {")
    for name, layer, x, y, edge in result["pins"]:
        lines.append(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f} {edge}}}")
    lines.append("}")
    lines.append("set read_regions {")
    for name, port, side, box in result["regions"]:
        lines.append(f"  {{{name} {port} {side} " + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    lines.append("set channel_blockages {")
    for box in result["channels"]:
        lines.append("  {" + " ".join(f"{v:.3f}" for v in box) + "}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(result, settings, path):
    mm2 = 1e-6
    places = result["places"]
    rows = [
        ("netlist", result["netlist"]),
        ("standard cells", f"{result['cells']}"),
        ("cell area as synthesized", f"{result['cell_area']:.0f} um2"),
        ("flops", f"{result['flops']}"),
        ("cell area with scan flops", f"{result['scan_area']:.0f} um2"),
        ("curve footprint (R0, halo included)", f"{result['curve_fp'][0]:.2f} x {result['curve_fp'][1]:.2f} um"),
        ("trace footprint (R90, halo included)", f"{result['trace_fp'][0]:.2f} x {result['trace_fp'][1]:.2f} um"),
        ("macro footprints in the core", f"{result['footprint_area'] * mm2:.4f} mm2"),
        ("target utilization", f"{100 * setting(settings, 'target_utilization'):.0f} %"),
        ("core L area needed", f"{result['target_core'] * mm2:.4f} mm2"),
        ("bounding box", f"{result['width']:.2f} x {result['height']:.2f} um"),
        ("notch", f"{result['notch_size'][0]:.2f} x {result['notch_size'][1]:.2f} um, inner corner at "
                  f"({result['notch'][0]:.2f}, {result['notch'][1]:.2f})"),
        ("core L area", f"{result['core_area'] * mm2:.4f} mm2"),
        ("free L area", f"{result['free_area'] * mm2:.4f} mm2"),
        ("starting utilization", f"{100 * result['utilization']:.2f} %"),
    ]
    width = max(len(r[0]) for r in rows)
    lines = [f"{name.ljust(width)}  {value}" for name, value in rows]
    lines.append("")
    lines.append("macro      master                              x         y       orient")
    for name, master, x, y, orient, w, h in places:
        lines.append(f"{name:<10} {master:<35} {x:>8.3f} {y:>9.3f}  {orient}")
    lines.append("")
    lines.append("read registers  side          x0        y0        x1        y1")
    for name, port, side, box in result["regions"]:
        lines.append(f"{name + '.' + str(port):<15} {side:<6} " + " ".join(f"{v:>9.3f}" for v in box))
    lines.append("")
    lines.append(f"pins: {len(result['pins'])} ({sum(1 for p in result['pins'] if p[4] == 'west')} west, "
                 f"{sum(1 for p in result['pins'] if p[4] == 'south')} south, "
                 f"{sum(1 for p in result['pins'] if p[4].startswith('notch'))} on the notch)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_notch_pins(result, settings, path):
    length = setting(settings, "pin_length")
    widths = dict(zip(*[iter(setting(settings, "pin_widths", list))] * 2))
    lines = ["# generated by flow/floorplan.py",
             "# order  pin  edge  layer  x_um  y_um  shape_x0  shape_y0  shape_x1  shape_y1"]
    for index, (name, edge, layer, x, y) in enumerate(result["notch_order"]):
        half = float(widths[layer]) / 2.0
        if edge == "notch_south":
            shape = (x - half, y - length, x + half, y)
        else:
            shape = (x - length, y - half, x, y + half)
        lines.append(f"{index:<3} {name:<14} {edge:<12} {layer}  {x:9.3f}  {y:9.3f}  "
                     + "  ".join(f"{value:9.3f}" for value in shape))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes the outline, macro and pin places of the saft floorplan. The L is sized so that "
                    "the synthesized cells, each flop at the area of its scan twin, fill the target share of "
                    "the free L area, which is the core L area less the macro footprints with their halos.")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--netlist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--notch-pins", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        write_macro_lefs(settings)
        result = plan(settings, args.netlist or setting(settings, "netlist", str))
    except LayoutError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1
    write_tcl(result, args.tcl)
    write_report(result, settings, args.report)
    write_notch_pins(result, settings, args.notch_pins)
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
