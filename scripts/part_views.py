#!/usr/bin/env python3
"""Check that a folder of hand-off views is of one part: its sample bus width and its macros, in every view."""

import argparse
import os
import re
import struct
import sys

STRNAME = 0x06
ENDSTR = 0x07
SREF = 0x0A
AREF = 0x0B
SNAME = 0x12


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, message, detail=""):
        if ok:
            self.passed += 1
            print(f"  PASS  {message}")
        else:
            self.failed += 1
            print(f"  FAIL  {message}{': ' + detail if detail else ''}")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def bits_named(text, bus):
    pattern = re.compile(re.escape(bus) + r"\\?\[(\d+)\\?\]")
    return {int(match.group(1)) for match in pattern.finditer(text)}


def bits_detail(found, width):
    missing = sorted(set(range(width)) - found)
    extra = sorted(bit for bit in found if bit >= width)
    parts = []
    if missing:
        parts.append(f"{len(missing)} bits missing, first {missing[0]}")
    if extra:
        parts.append(f"bits above {width - 1} present, first {extra[0]}")
    return ", ".join(parts)


def check_bits(report, label, found, bus, width):
    report.item(found == set(range(width)), f"{label}: {bus}[{width - 1}:0] exactly", bits_detail(found, width))


def gds_references(path, top):
    """Count of each structure placed in the top structure, arrays counted once."""
    with open(path, "rb") as handle:
        data = handle.read()
    counts = {}
    structure = None
    seen_top = False
    referencing = False
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record == STRNAME:
            structure = body.rstrip(b"\0").decode("ascii", "replace")
            seen_top = seen_top or structure == top
        elif record == ENDSTR:
            structure = None
        elif record in (SREF, AREF):
            referencing = structure == top
        elif record == SNAME and referencing:
            name = body.rstrip(b"\0").decode("ascii", "replace")
            counts[name] = counts.get(name, 0) + 1
            referencing = False
        position += length
    if not seen_top:
        raise ValueError(f"{path}: no structure {top}")
    return counts


def netlist_macros(text, prefix):
    """Instance name to master of every instance whose master starts with the prefix."""
    pattern = re.compile(r"^\s*(" + re.escape(prefix) + r"\w*)\s+\\?(\S+)\s*\(", re.MULTILINE)
    return {match.group(2): match.group(1) for match in pattern.finditer(text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bus", required=True, help="NAME=WIDTH of the bus that sets the part")
    parser.add_argument("--macro", action="append", required=True, help="INSTANCE=MASTER, once for each macro")
    parser.add_argument("--macro-prefix", required=True, help="start of every macro master's name")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--notch-pins", required=True, help="the committed notch pin order")
    args = parser.parse_args()

    bus, width = args.bus.split("=")
    width = int(width)
    macros = dict(entry.split("=") for entry in args.macro)
    masters = {}
    for master in macros.values():
        masters[master] = masters.get(master, 0) + 1
    top = args.top
    view = lambda name: os.path.join(args.views, name)

    files = [f"{top}.gds", f"{top}.lef", f"{top}_pins.lef", f"{top}.v", f"{top}.pg.v"]
    files += [f"{top}_{corner}.lib" for corner in args.corners]
    files += [f"{top}_{corner}.spef" for corner in args.corners]
    files += [f"{top}_{grade}_{mode}.sdc" for grade in args.grades for mode in args.modes]
    files += [f"{top}_notch_pins.txt", f"{top}_cells.rst"]

    report = Report()
    print(f"part_views: {args.views}, {bus} of {width} bits, {len(macros)} macros")

    missing = [name for name in files if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    report.item(not missing, f"all {len(files)} views present", ", ".join(missing) + " missing or empty")
    present = [name for name in files if name not in missing]

    for name in present:
        path = view(name)
        try:
            if name.endswith(".gds"):
                counts = gds_references(path, top)
                placed = {name: count for name, count in counts.items() if name.startswith(args.macro_prefix)}
                report.item(placed == masters, f"{name}: macros placed in {top}",
                            f"{placed} where {masters} are expected")
                continue

            text = read_text(path)
            if name.endswith(".lef"):
                report.item(re.search(rf"^MACRO {re.escape(top)}\s*$", text, re.MULTILINE) is not None,
                            f"{name}: abstract of {top}")
                pins = {int(bit) for bit in re.findall(rf"^\s*PIN {re.escape(bus)}\[(\d+)\]\s*$", text, re.MULTILINE)}
                check_bits(report, name, pins, bus, width)
            elif name.endswith(".v"):
                declared = re.search(rf"^\s*input\s+\[(\d+):0\]\s+{re.escape(bus)}\s*;", text, re.MULTILINE)
                report.item(declared is not None and int(declared.group(1)) == width - 1,
                            f"{name}: input [{width - 1}:0] {bus}",
                            f"declared as [{declared.group(1)}:0]" if declared else "no declaration")
                found = netlist_macros(text, args.macro_prefix)
                report.item(found == macros, f"{name}: macro instances and masters",
                            f"{len(found)} found, differing at {sorted(set(found.items()) ^ set(macros.items()))[:3]}")
            elif name.endswith(".lib"):
                cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)
                report.item(cell is not None and cell.group(1) == top, f"{name}: cell {top}",
                            f"cell {cell.group(1)}" if cell else "no cell")
                bus_type = re.search(rf"type\s*\(\s*\"?{re.escape(bus)}\"?\s*\)\s*\{{([^}}]*)\}}", text)
                bit_width = re.search(r"bit_width\s*:\s*(\d+)", bus_type.group(1)) if bus_type else None
                report.item(bit_width is not None and int(bit_width.group(1)) == width,
                            f"{name}: bus type {bus} of {width} bits",
                            f"bit_width {bit_width.group(1)}" if bit_width else "no bus type")
            elif name.endswith(".spef"):
                head, ports = (text.split("\n*PORTS\n", 1) + [""])[:2]
                report.item(bool(ports), f"{name}: *PORTS section")
                check_bits(report, f"{name} ports", bits_named(ports.split("\n*D_NET", 1)[0], bus), bus, width)
                mapped = set(re.findall(r"^\*\d+ (\S+)$", head.split("\n*NAME_MAP\n", 1)[-1], re.MULTILINE))
                absent = [instance for instance in macros if instance.replace(".", "\\.") not in mapped]
                report.item(not absent, f"{name}: every macro instance in the name map", f"absent: {', '.join(absent)}")
            elif name.endswith(".sdc"):
                check_bits(report, name, bits_named(text, bus), bus, width)
            elif name.endswith("_notch_pins.txt"):
                committed = read_text(args.notch_pins)
                report.item(text == committed, f"{name}: equal to the committed pin order")
                listed = {int(bit) for bit in re.findall(rf"^\d+\s+{re.escape(bus)}\[(\d+)\]\s", text, re.MULTILINE)}
                check_bits(report, name, listed, bus, width)
            elif name.endswith("_cells.rst"):
                report.item("approved" in text.lower(), f"{name}: cell-list report with its approved list")
        except (OSError, ValueError, UnicodeDecodeError) as error:
            report.item(False, f"{name}: read", str(error))

    print(f"part_views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
