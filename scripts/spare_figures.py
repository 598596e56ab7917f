#!/usr/bin/env python3
"""Write the specification's tables of spare cells from a build: the spares by kind and cluster, their area and
reach, the placed utilization with and without them, the spare flops' clock arrival against their neighbours',
and the spares' share of the 80 MHz power."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

from integration_figures import digest, heading, shown, table
from spares import LayoutError, Floor, centre, read_settings, setting, survey

NUMBER = r"[-+0-9.]+"
SPARE_FLOP = re.compile(rf"^    spare flop (\S+) +arrival +({NUMBER}) +(\d+) neighbours mean +({NUMBER}) +offset +({NUMBER})$")
SPARE_SUMMARY = re.compile(rf"^  (\S+) +(\S+) +(\d+) spare flops from their neighbours' mean ({NUMBER}) to ({NUMBER})$")
CLOCK_HEAD = re.compile(r"^  (core_clk|adc_clk) +(\S+) +\d+ registers ")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
SPARE = re.compile(r"^spare_([fs]\d+)_")


class FigureError(Exception):
    pass


def read_clock(path):
    """Each spare flop's arrival, neighbour mean and offset, and the summary line of each clock."""
    flops, summaries = {}, {}
    clock = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = CLOCK_HEAD.match(line)
            if match:
                clock = match.group(1)
                continue
            match = SPARE_FLOP.match(line)
            if match:
                if clock is None:
                    raise FigureError(f"{path}: a spare flop line before any clock: {line.strip()}")
                pin, arrival, count, mean, offset = match.groups()
                flops[pin] = (clock, float(arrival), int(count), float(mean), float(offset))
                continue
            match = SPARE_SUMMARY.match(line)
            if match:
                summaries[match.group(1)] = (int(match.group(3)), float(match.group(4)), float(match.group(5)))
                continue
            if "spare flop" in line:
                raise FigureError(f"{path}: unparsed spare flop line: {line.strip()}")
    if not flops:
        raise FigureError(f"{path} lacks its spare flop lines")
    for name, (count, _, _) in summaries.items():
        listed = sum(1 for entry in flops.values() if entry[0] == name)
        if listed != count:
            raise FigureError(f"{path}: {name} lists {listed} spare flops, its summary {count}")
    if sum(count for count, _, _ in summaries.values()) != len(flops):
        raise FigureError(f"{path}: the summaries do not count every spare flop")
    return flops, summaries


def read_netlist(path):
    """Cells of the final netlist with their connections."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in text.split(");", 1)[1].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "endmodule", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise FigureError(f"unread statement in {path}: {statement[:80]}")
        cell, name, pins = match.groups()
        cells[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins) if net})
    return cells


def read_power(signoff):
    """Sign-off's figures and its power by instance, in mW."""
    with open(os.path.join(signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw"):
        if key not in figures:
            raise FigureError(f"{signoff}/report.json lacks {key}")
    power = {}
    with open(os.path.join(signoff, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = {key: 1e3 * float(row[f"{key}_w"]) for key in ("internal", "switching", "leakage", "total")}
    if not power:
        raise FigureError(f"{signoff}/power/instances.tsv has no rows")
    return figures, power


def power_share(figures, power, cells):
    """The spares' own power, and the switching power of each spare flop's clock net driver, apportioned by the
    number of loads on that net."""
    spares = [name for name in power if SPARE.match(name)]
    if not spares:
        raise FigureError("the power table has no spare cells")
    own = sum(power[name]["total"] for name in spares)
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin in ("X", "Y", "GCLK", "Q", "Q_N", "LO", "HI"):
                drivers[net] = name
            else:
                loads[net].append(name)
    clock = 0.0
    flops = [name for name in spares if "CLK" in cells.get(name, ("", {}))[1]]
    for name in flops:
        net = cells[name][1]["CLK"]
        driver = drivers.get(net)
        if driver is None or driver not in power:
            raise FigureError(f"the clock net {net} of {name} has no driver in the power table")
        clock += power[driver]["switching"] / len(loads[net])
    logic = figures["power_mw"] - figures["macro_power_mw"]
    return {"cells": len(spares), "flops": len(flops), "own": own, "clock": clock, "logic": logic,
            "clock_power": figures["clock_power_mw"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="the final netlist of the layout")
    parser.add_argument("--clock", nargs=2, required=True, metavar="CORNER=REPORT",
                        help="the clock report at ss and at ff")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the 80 MHz configuration")
    parser.add_argument("--build", required=True, help="the build that the figures describe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        values = read_settings()
        floor = Floor(args.def_file, values)
        found = survey(floor, values)
        corners = []
        for item in args.clock:
            corner, _, path = item.partition("=")
            if not corner or not path:
                raise FigureError(f"--clock {item} is not CORNER=REPORT")
            corners.append((corner, *read_clock(path)))
        if set(corners[0][1]) != set(corners[1][1]):
            raise FigureError("the clock reports list different spare flops")
        figures, power = read_power(args.signoff)
        share = power_share(figures, power, read_netlist(args.netlist))
        inputs = [args.def_file, args.netlist] + [item.partition("=")[2] for item in args.clock] + \
            [os.path.join(args.signoff, "report.json"), os.path.join(args.signoff, "power", "instances.tsv")]
        sources = ", ".join(f"``{shown(path)}`` ({digest(path)})" for path in inputs)
    except (FigureError, LayoutError, OSError, ValueError, KeyError) as error:
        print(f"spare_figures: {error}", file=sys.stderr)
        return 1

    flop_master = setting(values, "spare_flop", str)
    lines = [f"These tables were generated by ``scripts/spare_figures.py`` (``make spare-figures``) from {args.build}. "
             f"They were read from {sources}, each given with the start of its SHA-256.", ""]

    lines += heading("Spare cells by kind")
    kinds = found["kinds"]
    rows = [[f"``{master}``", kinds[master], f"{kinds[master] * floor.area(master):.2f}"] for master in sorted(kinds)]
    rows.append(["total", sum(kinds.values()), f"{found['area']:.2f}"])
    lines += table(["Cell", "Count", "Area (um2)"], rows)

    lines += heading("Spare clusters")
    rows = []
    for cluster in sorted(found["clusters"], key=lambda c: (c[0], int(c[1:]))):
        cells = found["clusters"][cluster]
        points = [centre(c, floor.macros) for _, _, c in cells]
        area = sum(floor.area(master) for _, master, _ in cells)
        flops = sum(1 for _, master, _ in cells if master == flop_master)
        ties = sum(1 for _, master, _ in cells if master == "conb_1")
        rows.append([cluster, "full" if cluster.startswith("f") else "small",
                     f"({sum(p[0] for p in points) / len(points):.1f} {sum(p[1] for p in points) / len(points):.1f})",
                     len(cells), ties, flops, f"{area:.2f}"])
    lines += table(["Cluster", "Kind", "Centre (um)", "Cells", "Ties", "Flops", "Area (um2)"], rows)

    lines += heading("Spare area, reach and utilization")
    free = floor.figures["free_area"]
    rows = [
        ["Clusters", f"{found['full']} full, {found['small']} small"],
        ["Spare area", f"{found['area']:.1f} um2, {100 * found['area'] / free:.3f} % of the free L area "
                       f"(budget {found['budget']:.1f} um2, {100 * setting(values, 'spare_budget'):g} %)"],
        ["Farthest bulk register from a full cluster",
         f"{found['bulk'][0]:.1f} um (limit {setting(values, 'spare_bulk_reach'):g} um), "
         f"``{found['bulk'][1]}``, of {found['bulk_count']}"],
        ["Farthest channel register from a small cluster",
         f"{found['channel'][0]:.1f} um (limit {setting(values, 'spare_channel_reach'):g} um), "
         f"``{found['channel'][1]}``, of {found['channel_count']}"],
        ["Placed utilization with spares", f"{100 * found['utilization']:.2f} %"],
        ["Placed utilization without spares", f"{100 * found['utilization_without']:.2f} %"],
    ]
    lines += table(["Figure", "Value"], rows)

    lines += heading("Spare flops' clock arrival against their neighbours")
    lines += [f"Each spare flop's clock arrival against the mean arrival of the registers of its clock within "
              f"{setting(values, 'spare_clock_reach'):g} um, or of its {setting(values, 'spare_clock_neighbors'):g} "
              f"nearest registers where fewer lie within that reach, in ns.", ""]
    rows = []
    for corner, _, summaries in corners:
        for clock in sorted(summaries):
            count, low, high = summaries[clock]
            rows.append([corner, clock, count, f"{low:+.3f}", f"{high:+.3f}"])
    lines += table(["Corner", "Clock", "Spare flops", "Least offset", "Largest offset"], rows)
    rows = []
    first, second = corners[0][1], corners[1][1]
    for pin in sorted(first, key=lambda p: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", p)]):
        a, b = first[pin], second[pin]
        rows.append([f"``{pin}``", a[0], f"{a[1]:.3f}", f"{a[3]:.3f}", f"{a[4]:+.3f}", f"{b[1]:.3f}", f"{b[3]:.3f}",
                     f"{b[4]:+.3f}"])
    lines += table(["Clock pin", "Clock", f"{corners[0][0]} arrival", "neighbours", "offset",
                    f"{corners[1][0]} arrival", "neighbours", "offset"], rows)

    lines += heading("Spares' share of the 80 MHz power")
    lines += ["The spares' own power is the sum of sign-off's power table over the spare cells. The clock power "
              "spent on the spare flops is the switching power of the tree cell that drives each spare flop's clock "
              "net, apportioned by the number of loads on that net; it is an estimate.", ""]
    rows = [
        ["Logic power (power_mw - macro_power_mw)", f"{share['logic']:.3f}",
         f"{share['own']:.4f} ({100 * share['own'] / share['logic']:.3f} %)", f"{share['cells']} spare cells"],
        ["Clock power (clock_power_mw)", f"{share['clock_power']:.3f}",
         f"{share['clock']:.4f} ({100 * share['clock'] / share['clock_power']:.3f} %)",
         f"{share['flops']} spare flop clock pins"],
    ]
    lines += table(["Figure", "Sign-off (mW)", "Spares' share (mW)", "Counted"], rows)

    partial = f"{args.out}.partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(partial, args.out)
    print(f"spare_figures: {sum(kinds.values())} spare cells in {len(found['clusters'])} clusters, "
          f"{len(first)} spare flops, {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
