#!/usr/bin/env python3
"""Cell area of a flat netlist by unit, and the change from a second netlist."""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.]+)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
OUTPUT = re.compile(r'^\s*direction\s*:\s*"?output')
INSTANCE = re.compile(r'^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
UNIT = re.compile(r'\\?(u_[a-z_]+)')


def read_liberty(path):
    areas = {}
    outputs = collections.defaultdict(set)
    cell = pin = None
    for line in open(path):
        if match := CELL.match(line):
            cell = match.group(1)
        elif (match := AREA.match(line)) and cell and cell not in areas:
            areas[cell] = float(match.group(1))
        elif match := PIN.match(line):
            pin = match.group(1)
        elif OUTPUT.match(line) and cell:
            outputs[cell].add(pin)
    if not areas:
        sys.exit(f"unit_area: no cell areas in {path}")
    return areas, outputs


# A register keeps its unit's name in flat synthesis. Any other cell counts
# for the unit whose cells its output reaches most, followed to the first
# named cells.
def unit_areas(path, areas, outputs):
    instances = INSTANCE.findall(open(path).read())
    if not instances:
        sys.exit(f"unit_area: no kit cells in {path}")
    loads = collections.defaultdict(list)
    pins = {}
    for cell, name, text in instances:
        pins[name] = (cell, CONNECTION.findall(text))
        for pin, net in pins[name][1]:
            if pin not in outputs.get(cell, ()):
                loads[net.strip()].append(name)

    owners = {}
    for cell, name, _ in instances:
        if match := UNIT.match(name):
            owners[name] = match.group(1)
    pending = [name for _, name, _ in instances if name not in owners]
    for _ in range(64):
        left = []
        for name in pending:
            cell, connections = pins[name]
            votes = collections.Counter()
            for pin, net in connections:
                if pin in outputs.get(cell, ()):
                    for load in loads[net.strip()]:
                        if load in owners:
                            votes[owners[load]] += 1
            if votes:
                owners[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    total = collections.Counter()
    for cell, name, _ in instances:
        if cell in areas and not any(kind in cell for kind in ("tapvpwrvgnd", "fill", "decap")):
            total[owners.get(name, "top")] += areas[cell]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("netlist")
    parser.add_argument("other", nargs="?", help="a second netlist of the same design")
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    first = unit_areas(args.netlist, areas, outputs)
    second = unit_areas(args.other, areas, outputs) if args.other else first
    units = sorted(set(first) | set(second), key=lambda unit: second[unit] - first[unit] if args.other else unit)
    for unit in units:
        change = f" {second[unit] - first[unit]:+10.0f}" if args.other else ""
        other = f" {second[unit]:10.0f}" if args.other else ""
        print(f"{unit:24} {first[unit]:10.0f}{other}{change}")
    change = f" {sum(second.values()) - sum(first.values()):+10.0f}" if args.other else ""
    other = f" {sum(second.values()):10.0f}" if args.other else ""
    print(f"{'total':24} {sum(first.values()):10.0f}{other}{change}")


if __name__ == "__main__":
    main()
