#!/usr/bin/env python3
"""Trace the scan chains of a routed DEF from each scan input through SCD to a scan output."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"(clk)?buf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+")
INVERTER = re.compile(r"(clk)?inv_\d+|clkinvlp_\d+")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}
CLOCK_PINS = {"CLK": "rising", "CLK_N": "falling"}
STEP_LIMIT = 10000


class TraceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    """Signal pins of every macro, with their directions."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = None
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif macro and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not pins:
        raise TraceError("no MACRO in the LEF files")
    return pins


def read_def(path):
    """Components, port directions and net connections of a DEF."""
    components = {}
    ports = {}
    connections = {}
    section = None
    net = None
    header = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    ports[pin] = None
                if "DIRECTION" in words:
                    ports[pin] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if net is None and words[0] == "-":
                    net = words[1]
                    header = words[2:]
                elif header is not None:
                    header += words
                if header is not None and ("+" in header or ";" in header):
                    cut = min(header.index(mark) for mark in ("+", ";") if mark in header)
                    pairs = header[:cut]
                    if len(pairs) % 4 or any(pairs[index] != "(" or pairs[index + 3] != ")"
                                             for index in range(0, len(pairs), 4)):
                        raise TraceError(f"{path}: unread connections of net {net}")
                    connections[net] = [(None if pairs[index + 1] == "PIN" else pairs[index + 1], pairs[index + 2])
                                        for index in range(0, len(pairs), 4)]
                    header = None
                if net is not None and line.rstrip().endswith(";"):
                    net = None
                    header = None
    if not components or not ports or not connections:
        raise TraceError(f"{path}: no COMPONENTS, PINS or NETS section")
    return components, ports, connections


class Design:
    def __init__(self, def_path, lef_paths):
        self.components, self.ports, connections = read_def(def_path)
        self.pins = read_lef_pins(lef_paths)
        unknown = sorted({master for master in self.components.values() if master not in self.pins})
        if unknown:
            raise TraceError(f"masters without a LEF: {' '.join(unknown[:8])}")
        self.net_of = {}
        self.driver = {}
        for net, ends in connections.items():
            drivers = []
            for inst, pin in ends:
                self.net_of[(inst, pin)] = net
                if inst is None:
                    if self.ports.get(pin) == "INPUT":
                        drivers.append((None, pin))
                elif self.pins[self.components[inst]].get(pin) == "OUTPUT":
                    drivers.append((inst, pin))
            if len(drivers) == 1:
                self.driver[net] = drivers[0]
            elif len(drivers) > 1:
                self.driver[net] = "several"

    def role(self, inst):
        master = self.components[inst]
        short = master[len(PREFIX):] if master.startswith(PREFIX) else ""
        for role, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("clock_gate", CLOCK_GATE)):
            if pattern.fullmatch(short):
                return role
        return None

    def scan_flops(self):
        return sorted(inst for inst, master in self.components.items()
                      if {"SCD", "SCE"} <= set(self.pins[master]) and set(FLOP_OUTPUTS) & set(self.pins[master]))

    def source(self, inst, pin, through_gates=False):
        """What drives a pin through buffers and inverters (and clock gates, if asked): a port or a cell
        output, with the number of inversions on the way."""
        net = self.net_of.get((inst, pin))
        inversions = 0
        for _ in range(STEP_LIMIT):
            if net is None:
                return ("open", None, None, inversions)
            driver = self.driver.get(net)
            if driver is None or driver == "several":
                return ("undriven" if driver is None else "contended", net, None, inversions)
            cell, output = driver
            if cell is None:
                return ("port", output, None, inversions)
            role = self.role(cell)
            if role == "buffer":
                net = self.net_of.get((cell, "A"))
            elif role == "inverter":
                inversions += 1
                net = self.net_of.get((cell, "A"))
            elif role == "clock_gate" and through_gates and output == "GCLK":
                net = self.net_of.get((cell, "CLK"))
            else:
                return ("cell", cell, output, inversions)
        raise TraceError(f"no end to the path behind {plain(inst)}/{pin}")


def trace(design, scan_enable):
    flops = design.scan_flops()
    if not flops:
        raise TraceError("no scan flops")
    problems = []
    flop_set = set(flops)

    # scan enable and clock of every scan flop
    clock_of = {}
    for inst in flops:
        kind, name, _, inversions = design.source(inst, "SCE")
        if (kind, name, inversions % 2) != ("port", scan_enable, 0):
            problems.append(f"{plain(inst)}: SCE is not {scan_enable} ({kind} {plain(name or '')}, {inversions} inversions)")
        pins = [pin for pin in CLOCK_PINS if pin in design.pins[design.components[inst]]]
        kind, name, _, inversions = design.source(inst, pins[0], through_gates=True) if pins else ("open", None, None, 0)
        if kind != "port":
            problems.append(f"{plain(inst)}: clock pin not reached from a port ({kind} {plain(name or '')})")
            continue
        edge = CLOCK_PINS[pins[0]]
        if inversions % 2:
            edge = "falling" if edge == "rising" else "rising"
        clock_of[inst] = (name, edge)

    # the cell output or port behind each SCD
    follower = {}
    unchained = []
    for inst in flops:
        kind, name, output, inversions = design.source(inst, "SCD")
        if kind == "cell" and name in flop_set and output in FLOP_OUTPUTS:
            key = ("flop", name)
            inversions += FLOP_OUTPUTS[output]
        elif kind == "port":
            key = ("port", name)
        else:
            unchained.append(f"{plain(inst)} ({kind} {plain(name or '')})")
            continue
        follower.setdefault(key, []).append((inst, inversions % 2))
    for (kind, name), loads in sorted(follower.items()):
        if len(loads) > 1:
            problems.append(f"{plain(name)} feeds the SCD of {len(loads)} flops: "
                            + " ".join(plain(inst) for inst, _ in loads[:4]))
    if unchained:
        problems.append(f"{len(unchained)} scan flops with SCD driven by neither a scan flop nor a port, first: "
                        + ", ".join(unchained[:4]))

    # the scan flop behind each output port
    ends = {}
    for port, direction in sorted(design.ports.items()):
        if direction != "OUTPUT":
            continue
        kind, name, output, inversions = design.source(None, port)
        if kind == "cell" and name in flop_set and output in FLOP_OUTPUTS:
            ends.setdefault(name, []).append((port, (inversions + FLOP_OUTPUTS[output]) % 2))

    # each chain from its input port
    chains = []
    reached = set()
    for key in sorted(follower):
        if key[0] != "port":
            continue
        members = []
        polarity = 0
        current = key
        while current in follower and len(follower[current]) == 1:
            inst, inversions = follower[current][0]
            if inst in reached:
                problems.append(f"{plain(inst)} is reached twice")
                break
            polarity ^= inversions
            members.append((inst, polarity))
            reached.add(inst)
            current = ("flop", inst)
        last = members[-1][0] if members else None
        outputs = ends.get(last, [])
        if len(outputs) != 1:
            problems.append(f"the chain from {key[1]} ends at {plain(last or 'no flop')}, which drives "
                            f"{len(outputs)} output ports")
        clocks = sorted({clock_of[inst] for inst, _ in members if inst in clock_of})
        if len(clocks) != 1:
            problems.append(f"the chain from {key[1]} has {len(clocks)} clocks: {clocks}")
        chains.append({
            "scan_in": key[1],
            "scan_out": outputs[0][0] if len(outputs) == 1 else "none",
            "output_polarity": polarity ^ outputs[0][1] if len(outputs) == 1 else polarity,
            "clock": clocks[0] if len(clocks) == 1 else ("mixed", "mixed"),
            "members": members,
        })
    left = [inst for inst in flops if inst not in reached]
    if left:
        problems.append(f"{len(left)} of {len(flops)} scan flops are on no chain from an input port, first: "
                        + " ".join(plain(inst) for inst in left[:4]))
    chains.sort(key=lambda chain: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", chain["scan_in"])])
    return flops, chains, problems


def write(path, design, def_path, scan_enable, chains):
    sign = "+-"
    lines = [f"# scan chains traced through SCD from scan_in to scan_out in {Path(def_path).name}, by scripts/scan_chains.py",
             f"# shift with {scan_enable} at 1 and the other inputs as the shift constraints hold them",
             "# position 0 takes scan_in and the last position drives scan_out",
             "# polarity - marks a flop that holds the complement of the bit shifted in",
             "# chain  clock  edge  scan_in  scan_out  output polarity  length",
             "# position  instance  cell  polarity"]
    for number, chain in enumerate(chains):
        clock, edge = chain["clock"]
        lines.append(f"chain {number} clock {clock} {edge} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                     f"output {sign[chain['output_polarity']]} length {len(chain['members'])}")
        for position, (inst, polarity) in enumerate(chain["members"]):
            lines.append(f"{position} {plain(inst)} {design.components[inst]} {sign[polarity]}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--scan-enable", required=True, help="the port that selects SCD")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.def_file, args.lef)
        flops, chains, problems = trace(design, args.scan_enable)
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        sys.exit(f"scan_chains: {error}")

    # the chains are written even when broken, so that the check can show what is missing
    write(args.out, design, args.def_file, args.scan_enable, chains)
    lengths = [len(chain["members"]) for chain in chains]
    print(f"scan_chains: {len(chains)} chains, {sum(lengths)} of {len(flops)} scan flops, lengths {' '.join(map(str, lengths))}")
    for chain in chains:
        print(f"  {chain['scan_in']} to {chain['scan_out']}, {chain['clock'][0]} {chain['clock'][1]}, "
              f"{len(chain['members'])} flops")
    for problem in problems:
        print(f"scan_chains: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
