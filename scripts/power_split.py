#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit, clock subtree and clock gate, from a sign-off run folder and its layout."""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
SINK_PINS = {"CLK", "clk0", "clk1"}
CLOCKS = ("core_clk", "adc_clk")
TOLERANCE = 0.005
RARE = 0.01
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PARTS = ("pin to root", "root", "trunk", "branches", "padding", "gates", "below gates", "leaf wire")


def fail(message):
    sys.exit(f"power_split: {message}")


def short(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


def read_netlist(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    body = text.split(");", 1)[1]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        if statement.startswith("assign"):
            fail(f"{path} holds an assign, which the trace does not follow: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unread statement in {path}: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins) if net}
        cells[name.lstrip("\\")] = (cell, connections)
    return cells


def read_power(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"]] = (row["cell"], *(1e3 * float(row[key]) for key in
                                                    ("internal_w", "switching_w", "leakage_w", "total_w")))
    return table


def read_activity(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def is_register(cell):
    return re.match(r"(s?df|s?edf|dl[xr])", short(cell)) is not None


def is_gate(cell):
    return "dlclkp" in cell


def is_buffer(cell):
    return re.search(r"__(clk)?(buf|inv|clkdlybuf\w*)_\d+$", cell) is not None


def trace_clocks(cells):
    loads = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))

    tree = {}
    sinks = {}
    others = []
    diodes = []
    for clock in CLOCKS:
        if clock not in loads:
            fail(f"no net on port {clock}")
        frontier = [(clock, None, True)]
        while frontier:
            following = []
            for net, gate, from_port in frontier:
                for name, pin in loads[net]:
                    cell, connections = cells[name]
                    outputs = [connections[out] for out in OUTPUTS if out in connections]
                    if is_gate(cell) and pin == "CLK":
                        tree[name] = {"clock": clock, "gate": gate, "role": "gate", "cell": cell,
                                      "output": connections["GCLK"]}
                        following.append((connections["GCLK"], name, False))
                    elif is_buffer(cell) and pin == "A":
                        role = "root" if from_port else "branch"
                        tree[name] = {"clock": clock, "gate": gate, "role": role if outputs else "load",
                                      "cell": cell, "output": outputs[0] if outputs else None}
                        following.extend((out, gate, False) for out in outputs)
                    elif "__diode_" in cell and pin == "DIODE":
                        # an antenna diode that the router's repair put on a clock net
                        diodes.append(name)
                    elif pin in SINK_PINS:
                        sinks[name if pin == "CLK" else f"{name}/{pin}"] = {"clock": clock, "gate": gate, "cell": cell, "pin": pin}
                    else:
                        others.append(f"{name}/{pin}")
            frontier = following

    # leaf buffers drive no further buffer, and SRAM clock-pin buffers are a part of their own
    for name, entry in tree.items():
        driven = [load for load, _ in loads[entry["output"]]] if entry["output"] else []
        entry["fanout"] = len(driven)
        if entry["role"] not in ("root", "branch") or entry["output"] is None:
            continue
        if any(cells[load][0].startswith("sky130_sram") for load in driven):
            entry["role"] = "sram"
        elif entry["role"] == "branch" and not any(load in tree and tree[load]["role"] not in ("gate", "load") for load in driven):
            entry["role"] = "leaf"
    return tree, sinks, others, diodes


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def array_of(unit):
    return re.sub(r"\d+$", "*", re.sub(r"\[\d+\]$", "[*]", unit))


def group_of(name, cell, tree):
    if cell.startswith("sky130_sram"):
        return "macro"
    if name in tree:
        return "clock"
    if is_register(cell):
        return "sequential"
    return "combinational"


def signal_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def largest_signals(names, power, count):
    signals = collections.defaultdict(list)
    for name in names:
        signals[signal_of(name)].append(power[name][4])
    ranked = sorted(signals.items(), key=lambda item: -sum(item[1]))
    for signal, values in ranked[:count]:
        print(f"    {signal:44s} {len(values):5d}  {sum(values):7.3f}")
    rest = [value for _, values in ranked[count:] for value in values]
    if rest:
        print(f"    {f'{len(ranked) - count} other signals':44s} {len(rest):5d}  {sum(rest):7.3f}")


def cycles(activity, pin):
    rate = activity.get(pin)
    return None if rate is None else rate[0] / 2.0


def read_clock_report(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    summary = {}
    clock = None
    title = None
    for line in open(path):
        words = line.split()
        match = re.match(r"\s+(core_clk|adc_clk)\s+\S+\s+(\d+) registers\s+mean\s+(\S+)\s+least\s+(\S+)\s+largest\s+(\S+)\s+skew\s+(\S+)", line)
        if match:
            clock = match.group(1)
            summary[clock] = {"registers": int(match.group(2)), "mean": float(match.group(3)),
                              "skew": float(match.group(6)), "paths": {}}
            continue
        match = re.match(r"\s+(?:core_clk|adc_clk)\s+\S+\s+registers by buffer levels:(.*)", line)
        if match and clock:
            levels = [int(pair.split(":")[0]) for pair in re.findall(r"\d+: \d+", match.group(1))]
            summary[clock]["levels"] = (min(levels), max(levels))
            continue
        match = re.match(r"\s+(?:core_clk|adc_clk)\s+\S+\s+(\d+) tree buffers and inverters", line)
        if match and clock:
            summary[clock]["buffers"] = int(match.group(1))
            continue
        match = re.match(r"\s+(median register|latest register|median SRAM pin) (\S+)", line)
        if match and clock:
            title = match.group(1)
            summary[clock]["paths"][title] = {"sink": match.group(2)}
            continue
        if words[:1] == ["parts:"] and clock and title:
            parts = dict((name, float(value)) for name, value in re.findall(r"([a-z ]+?) ([-0-9.]+)(?:,|$)", line.split("parts:")[1].split(", total")[0]))
            parts["total"] = float(line.rsplit("total", 1)[1])
            summary[clock]["paths"][title]["parts"] = {key.strip(): value for key, value in parts.items()}
            continue
        match = re.match(r"\s+(\d+) buffer levels", line)
        if match and clock and title:
            summary[clock]["paths"][title]["levels"] = int(match.group(1))
    if "core_clk" not in summary:
        fail(f"no core_clk summary in {path}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="sign-off's run folder of the configuration")
    parser.add_argument("layout_dir", help="the layout folder that holds final.v, clock_slow.rpt and clock_fast.rpt")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff_dir, "report.json")))
    figures = report["figures"]
    power = read_power(os.path.join(args.signoff_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff_dir, "activity", "activity.tcl"))
    cells = read_netlist(os.path.join(args.layout_dir, "final.v"))
    slow = read_clock_report(os.path.join(args.layout_dir, "clock_slow.rpt"))
    fast = read_clock_report(os.path.join(args.layout_dir, "clock_fast.rpt"))

    # netlist against the power table
    missing = [name for name in cells if name not in power]
    differing = [name for name in cells if name in power and power[name][0] != cells[name][0]]
    if missing or differing:
        fail(f"{len(missing)} netlist cells are not in the power table and {len(differing)} have another cell there")
    physical = collections.Counter(short(power[name][0]).rsplit("_", 1)[0] for name in power if name not in cells)
    print(f"netlist {len(cells)} cells, power table {len(power)} rows; rows off the netlist: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items())))
    off_netlist = sum(power[name][4] for name in power if name not in cells)
    print(f"  their power {off_netlist * 1e3:.3f} uW")

    tree, sinks, others, diodes = trace_clocks(cells)
    if others:
        fail(f"{len(others)} clock loads are neither tree cells nor clock pins: {' '.join(others[:5])}")
    if diodes:
        print(f"antenna diodes on clock nets {len(diodes)} ({' '.join(sorted(diodes)[:5])}), "
              f"{sum(power[name][4] for name in diodes) * 1e3:.3f} uW, classed as combinational")
    registers = {name for name in cells if is_register(cells[name][0])}
    unclocked = registers - set(sinks)
    if unclocked:
        fail(f"{len(unclocked)} registers lie off both clock trees: {' '.join(sorted(unclocked)[:5])}")
    sram_pins = sum(1 for entry in sinks.values() if entry["pin"] != "CLK")
    print(f"clock trace: {len(sinks) - sram_pins} registers and {sram_pins} SRAM clock pins, no other load")

    # groups against sign-off
    print()
    print("groups                  sign-off (mW)  table (mW)   off      internal  switching  leakage  cells")
    sums = collections.Counter()
    parts = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = group_of(name, cell, tree)
        sums[group] += total
        counts[group] += 1
        parts[group].update({"internal": internal, "switching": switching, "leakage": leakage})
    worst = 0.0
    for group in ("clock", "sequential", "combinational"):
        expected = figures[f"{group}_power_mw"]
        off = (sums[group] - expected) / expected
        worst = max(worst, abs(off))
        print(f"  {group:20s}  {expected:12.3f}  {sums[group]:10.3f}  {100 * off:+6.3f}%  {parts[group]['internal']:8.3f}"
              f"  {parts[group]['switching']:9.3f}  {parts[group]['leakage']:7.3f}  {counts[group]}")
    by_name = sum(entry[4] for name, entry in power.items()
                  if is_gate(entry[0]) or name.startswith(("clkbuf_", "sram_clock_", "sram_late_", "clock_root_")))
    print(f"  clock by name only    {figures['clock_power_mw']:12.3f}  {by_name:10.3f}  "
          f"{100 * (by_name - figures['clock_power_mw']) / figures['clock_power_mw']:+6.3f}%  "
          f"(clkbuf_*, sram_clock_*, sram_late_*, clock_root_* and gates)")
    for name, entry in sorted(tree.items()):
        if entry["role"] == "load":
            print(f"  traced tree cell without an output: {name} {short(entry['cell'])} {power[name][4] * 1e3:.3f} uW")

    table_total = sum(sums.values())
    extra = figures["power_mw"] - table_total
    macro_extra = figures["macro_power_mw"] - sums["macro"]
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print()
    print(f"power_mw                {figures['power_mw']:10.3f}")
    for kind in ("internal", "switching", "leakage"):
        table_kind = sum(parts[group][kind] for group in parts)
        print(f"  {kind:20s}  {figures[f'{kind}_power_mw']:10.3f}  table {table_kind:10.3f}")
    print(f"  power table total     {table_total:10.3f}, power_mw above it by {extra:.3f}")
    print(f"macro_power_mw          {figures['macro_power_mw']:10.3f}")
    print(f"  macro rows of the table {sums['macro']:8.3f} in {counts['macro']} rows, macro_power_mw above them by {macro_extra:.3f}")
    for name in sorted(name for name in power if power[name][0].startswith("sky130_sram")):
        print(f"    {name:20s} {power[name][0]:36s} {power[name][4]:7.3f}")
    print(f"logic power (power_mw - macro_power_mw)  {logic:.3f}, clock + sequential + combinational {sums['clock'] + sums['sequential'] + sums['combinational']:.3f}")
    print(f"release 1.2 targets: logic power at most {0.85 * logic:.3f} (85%), clock_power_mw at most "
          f"{0.75 * figures['clock_power_mw']:.3f} (75%)")
    if abs(extra - macro_extra) > 1e-6:
        fail("power_mw and macro_power_mw lie above the table by different amounts")

    # units
    gate_of_unit = {}
    for name, entry in tree.items():
        if entry["role"] == "gate":
            gate_of_unit[unit_of(name)] = name
    below = collections.Counter()
    for name, entry in tree.items():
        if entry["gate"] and entry["role"] != "gate":
            below[entry["gate"]] += power[name][4]
    units = collections.defaultdict(lambda: {"registers": 0, "power": 0.0, "gate": 0.0, "below": 0.0, "gated": 0})
    for name in registers:
        unit = units[unit_of(name)]
        unit["registers"] += 1
        unit["power"] += power[name][4]
        unit["gated"] += sinks[name]["gate"] is not None
    for unit, gate in gate_of_unit.items():
        units[unit]["gate"] = power[gate][4]
        units[unit]["below"] = below[gate]
    print()
    print(f"units, share of the logic power {logic:.3f} mW (registers, own gate and the tree below it)")
    print("  unit                  registers  gated  registers (mW)  gate (uW)  below gate (mW)  total (mW)  share")
    arrays = collections.defaultdict(list)
    for unit in sorted(units):
        arrays[array_of(unit)].append(unit)

    def unit_line(label, members):
        total = {key: sum(units[unit][key] for unit in members) for key in ("registers", "power", "gate", "below", "gated")}
        together = total["power"] + total["gate"] + total["below"]
        print(f"  {label:22s} {total['registers']:9d}  {total['gated']:5d}  {total['power']:14.3f}  {1e3 * total['gate']:9.1f}"
              f"  {total['below']:15.3f}  {together:10.3f}  {100 * together / logic:5.1f}%")
        return total

    grand = collections.Counter()
    for label in sorted(arrays, key=lambda key: -sum(units[unit]["power"] for unit in arrays[key])):
        members = arrays[label]
        grand.update(unit_line(label, members))
        if len(members) > 1:
            for unit in sorted(members):
                unit_line("  " + unit, [unit])
    above = sum(power[name][4] for name, entry in tree.items() if entry["gate"] is None and entry["role"] != "gate")
    print(f"  {'clock tree above gates, SRAM buffers, adc_clk tree':74s} {above:10.3f}  {100 * above / logic:5.1f}%")
    print(f"  {'combinational cells (flat names, no unit)':74s} {sums['combinational']:10.3f}  {100 * sums['combinational'] / logic:5.1f}%")
    accounted = grand["power"] + grand["gate"] + grand["below"] + above + sums["combinational"]
    print(f"  total {grand['registers']} registers, {accounted:.3f} mW")

    # clock tree parts
    print()
    print(f"clock tree parts, clock_power_mw {figures['clock_power_mw']:.3f}")
    kinds = sorted({short(entry["cell"]) for entry in tree.values()})
    print(f"  {'part':44s}" + "".join(f"{kind:>11s}" for kind in kinds) + "  power (mW)  share   one load  its power (mW)")
    labels = {"root": "root", "branch": "branches", "leaf": "leaf buffers", "sram": "SRAM clock-pin buffers",
              "load": "antenna loads", "gate": "clock gates"}
    order = [("core_clk", False, "root"), ("core_clk", False, "branch"), ("core_clk", False, "leaf"),
             ("core_clk", False, "sram"), ("core_clk", False, "load"), ("core_clk", False, "gate"),
             ("core_clk", True, "branch"), ("core_clk", True, "leaf"),
             ("adc_clk", False, "root"), ("adc_clk", False, "branch"), ("adc_clk", False, "leaf")]
    # parts that only some layouts have, such as gates on adc_clk or antenna loads behind a gate
    order += sorted({(entry["clock"], entry["gate"] is not None and entry["role"] != "gate", entry["role"])
                     for entry in tree.values()} - set(order))
    part_power = collections.Counter()
    part_kinds = collections.defaultdict(collections.Counter)
    chained = collections.Counter()
    chained_power = collections.Counter()
    for name, entry in tree.items():
        part = (entry["clock"], entry["gate"] is not None and entry["role"] != "gate", entry["role"])
        if part not in order:
            fail(f"{name} falls in no part of the clock tree: {part}")
        part_power[part] += power[name][4]
        part_kinds[part][short(entry["cell"])] += 1
        if entry["role"] == "branch" and entry["fanout"] == 1:
            chained[part] += 1
            chained_power[part] += power[name][4]
    for part in order:
        clock, gated_part, role = part
        label = f"{clock} {'below' if gated_part else 'above'} gates, {labels[role]}"
        print(f"  {label:44s}" + "".join(f"{part_kinds[part][kind]:>11d}" for kind in kinds)
              + f"  {part_power[part]:10.3f}  {100 * part_power[part] / figures['clock_power_mw']:5.1f}%"
              + (f"  {chained[part]:9d}  {chained_power[part]:14.3f}" if part[2] == "branch" else ""))
    print(f"  {'total':44s}" + "".join(f"{sum(part_kinds[part][kind] for part in part_kinds):>11d}" for kind in kinds)
          + f"  {sum(part_power.values()):10.3f}")
    subtotals = collections.Counter()
    for part, value in part_power.items():
        clock, gated_part, role = part
        if role == "gate":
            label = "core_clk clock gates"
        elif clock == "adc_clk":
            label = "adc_clk tree"
        else:
            label = f"core_clk {'below' if gated_part else 'above'} gates"
        subtotals[label] += value
    for label, value in sorted(subtotals.items()):
        print(f"  subtotal {label:35s} {value:10.3f}  {100 * value / figures['clock_power_mw']:5.1f}%")
    for clock in CLOCKS:
        buffers = sum(1 for entry in tree.values() if entry["clock"] == clock and entry["role"] not in ("gate", "load"))
        print(f"  {clock} tree buffers traced {buffers}, in the clock report {slow[clock].get('buffers', 'none')}")

    # subtrees below the gates
    print()
    print("subtrees below the gates")
    print(f"  {'gate':36s}  GCLK net" + "".join(f"{kind:>11s}" for kind in ("clkbuf_4", "clkbuf_8"))
          + "  branches (mW)  leaves (mW)  total (mW)")
    gate_names = sorted(name for name, entry in tree.items() if entry["role"] == "gate")
    below_types = collections.Counter()
    for gate in gate_names:
        members = [name for name, entry in tree.items()
                   if entry["gate"] == gate and entry["role"] not in ("gate", "load")]
        types = collections.Counter(short(tree[name]["cell"]) for name in members)
        below_types.update(types)
        if set(types) - {"clkbuf_4", "clkbuf_8"}:
            fail(f"below {gate} there are cells other than clkbuf_4 and clkbuf_8: {dict(types)}")
        branch = sum(power[name][4] for name in members if tree[name]["role"] == "branch")
        leaf = sum(power[name][4] for name in members if tree[name]["role"] == "leaf")
        print(f"  {gate:36s}  {tree[gate]['output']:8s}{types['clkbuf_4']:>11d}{types['clkbuf_8']:>11d}"
              f"  {branch:13.3f}  {leaf:11.3f}  {branch + leaf:10.3f}")
    print(f"  {'total':36s}  {'':8s}{below_types['clkbuf_4']:>11d}{below_types['clkbuf_8']:>11d}"
          f"  {'':13s}  {'':11s}  {sum(below.values()):10.3f}")

    # names against the trace
    subtree_names = []
    leaf_names = []
    for name, entry in tree.items():
        if entry["role"] == "gate" or not name.startswith("clkbuf_"):
            continue
        expected = tree[entry["gate"]]["output"] if entry["gate"] else entry["clock"]
        if not name.endswith("_" + expected):
            subtree_names.append(f"{name} (below {entry['gate'] or entry['clock']})")
        if name.startswith("clkbuf_leaf_") != (entry["role"] == "leaf"):
            leaf_names.append(f"{name} ({labels[entry['role']]})")
    print(f"  clkbuf_* names without the traced subtree's net: {len(subtree_names)}")
    for line in sorted(subtree_names):
        print(f"    {line}")
    print(f"  clkbuf_* names that call a buffer leaf or not, against the trace: {len(leaf_names)}")
    for line in sorted(leaf_names):
        print(f"    {line}")

    # gates
    core_cycles = cycles(activity, "core_clk")
    print()
    print(f"clock gates, core_clk {2 * core_cycles:.4g} toggles/s ({core_cycles:.4g} cycles/s)")
    print(f"  {'gate':36s}  cell       open (GCLK/CLK)  GATE duty  registers  registers (mW)  gate (mW)")
    gated = collections.defaultdict(list)
    for name, entry in sinks.items():
        if entry["gate"]:
            gated[entry["gate"]].append(name)
    for gate in gate_names:
        clock_rate = activity[f"{gate}.CLK"][0]
        opened = activity[f"{gate}.GCLK"][0] / clock_rate
        duty = activity[f"{gate}.GATE"][1]
        members = gated[gate]
        print(f"  {gate:36s}  {short(tree[gate]['cell']):9s}  {100 * opened:14.2f}%  {100 * duty:8.2f}%"
              f"  {len(members):9d}  {sum(power[name][4] for name in members):14.3f}  {power[gate][4]:9.4f}")
        stray = [name for name in members if abs(activity[f"{name}.CLK"][0] - activity[f"{gate}.GCLK"][0]) > 1e-3 * clock_rate]
        if stray:
            print(f"    {len(stray)} registers clocked at another rate than the gate's output")
    print(f"  {len(gate_names)} gates, {sum(len(gated[gate]) for gate in gate_names)} registers, "
          f"{sum(power[name][4] for gate in gate_names for name in gated[gate]):.3f} mW in them")

    # registers clocked every cycle
    print()
    print(f"registers without a gate, by unit; changes per clock cycle, rare below {RARE:g}, those that never change included")
    print(f"  {'unit':22s} {'clock':8s}  registers  power (mW)  Q mean  Q median  D mean  rare  rare (mW)  never  never (mW)")
    free = collections.defaultdict(list)
    for name, entry in sinks.items():
        if entry["gate"] is None and name in registers:
            free[(array_of(unit_of(name)), entry["clock"])].append(name)
    totals = collections.Counter()
    rare_names = []
    for key in sorted(free, key=lambda key: -sum(power[name][4] for name in free[key])):
        members = free[key]
        rates = {}
        data = []
        for name in members:
            clocked = cycles(activity, f"{name}.CLK")
            if not clocked or f"{name}.Q" not in activity or f"{name}.D" not in activity:
                fail(f"no activity at {name}")
            rates[name] = activity[f"{name}.Q"][0] / clocked
            data.append(activity[f"{name}.D"][0] / clocked)
        rare = [name for name in members if rates[name] < RARE]
        never = [name for name in members if rates[name] == 0]
        counts_now = {"registers": len(members), "power": sum(power[name][4] for name in members),
                      "rare": len(rare), "rare_power": sum(power[name][4] for name in rare),
                      "never": len(never), "never_power": sum(power[name][4] for name in never)}
        print(f"  {key[0]:22s} {key[1]:8s}  {len(members):9d}  {counts_now['power']:10.3f}  {statistics.mean(rates.values()):6.4f}"
              f"  {statistics.median(rates.values()):8.4f}  {statistics.mean(data):6.4f}  {len(rare):4d}  {counts_now['rare_power']:9.3f}"
              f"  {len(never):5d}  {counts_now['never_power']:10.3f}")
        totals.update(counts_now)
        rare_names.extend(rare)
    print(f"  {'total':31s}  {totals['registers']:9d}  {totals['power']:10.3f}  {'':6s}  {'':8s}  {'':6s}  {totals['rare']:4d}"
          f"  {totals['rare_power']:9.3f}  {totals['never']:5d}  {totals['never_power']:10.3f}")
    print("  rare registers by signal, registers and mW")
    largest_signals(rare_names, power, 12)

    # gated registers that hold while their gate is open
    print()
    print("gated registers, Q changes per clock edge that reaches them")
    print("  gate                                  registers  Q per edge, mean  held (below 0.01)  held (mW)")
    held_names = []
    for gate in gate_names:
        members = gated[gate]
        rates = [activity[f"{name}.Q"][0] / cycles(activity, f"{name}.CLK") for name in members]
        held = [name for name, rate in zip(members, rates) if rate < RARE]
        print(f"  {gate:36s}  {len(members):9d}  {statistics.mean(rates):16.4f}  {len(held):17d}  {sum(power[name][4] for name in held):9.3f}")
        held_names.extend(held)
    print(f"  {len(held_names)} held registers, {sum(power[name][4] for name in held_names):.3f} mW; by signal, registers and mW")
    largest_signals(held_names, power, 12)

    # what the targets ask
    print()
    print(f"cut needed for release 1.2: logic power {logic - 0.85 * logic:.3f} mW, clock_power_mw "
          f"{figures['clock_power_mw'] * 0.25:.3f} mW ({100 * figures['clock_power_mw'] * 0.25 / (0.15 * logic):.1f}% of the logic cut)")
    print(f"  clocked every cycle: core_clk tree above the gates {subtotals['core_clk above gates']:.3f} mW, "
          f"adc_clk tree {subtotals['adc_clk tree']:.3f} mW, registers without a gate {totals['power']:.3f} mW")
    held_power = sum(power[name][4] for name in held_names)
    print(f"  rare registers without a gate {totals['rare_power']:.3f} mW, held registers behind gates "
          f"{held_power:.3f} mW, together {totals['rare_power'] + held_power:.3f} mW")

    # clock report parts
    print()
    print("clock reports (ns)")
    for clock in CLOCKS:
        for corner, summary in (("ss", slow), ("ff", fast)):
            entry = summary[clock]
            print(f"  {clock} {corner}: {entry['registers']} registers, mean {entry['mean']:.3f}, skew {entry['skew']:.3f}, "
                  f"buffer levels {entry['levels'][0]} to {entry['levels'][1]}")
            for title, path in entry["paths"].items():
                print(f"    {title} {path['sink']}, {path['levels']} levels")
                print("      " + ", ".join(f"{part} {path['parts'][part]:.3f}" for part in PARTS)
                      + f", total {path['parts']['total']:.3f}")

    if worst > TOLERANCE:
        print(f"\nFAIL a group is off sign-off's figure by {100 * worst:.2f}% (at most {100 * TOLERANCE:g}%)")
        sys.exit(1)
    print(f"\nPASS every group within {100 * TOLERANCE:g}% of sign-off's figure")


if __name__ == "__main__":
    main()
