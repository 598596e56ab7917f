#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

from utilization import (SETTINGS, LayoutError, bounding, lef_files, macro_box, measure, pin_box,
                         read_def, read_lef, read_settings, setting)

ORIENT_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS", "MYR90": "FE"}
EDGE_TOLERANCE = 0.01


def plain(name):
    return name.replace("\\", "")


def bus_select(names, patterns):
    chosen = []
    for pattern in patterns:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            wanted = {f"{match.group(1)}[{i}]" for i in range(low, high + 1)}
            chosen += [n for n in names if n in wanted]
        else:
            chosen += [n for n in names if fnmatch.fnmatchcase(n, pattern)]
    return chosen


class Checker:
    def __init__(self, layout, macros, values):
        self.layout = layout
        self.macros = macros
        self.values = values
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)

    def outline(self):
        die = self.layout["die"]
        self.expect(len(die) == 6, f"die outline has {len(die)} corners, not the 6 of an L")
        x0, y0, x1, y1 = bounding(die)
        corners = {(round(x, 3), round(y, 3)) for x, y in die}
        notched = (round(x1, 3), round(y1, 3)) not in corners and len(die) == 6
        self.expect(notched, "die outline has no notch at its northeast corner")
        inner = [p for p in die if x0 < p[0] < x1 and y0 < p[1] < y1]
        self.expect(len(inner) == 1, "die outline has no single inner corner")
        return (x0, y0, x1, y1), (inner[0] if len(inner) == 1 else None)

    def utilization(self):
        low, high = (float(v) for v in setting(self.values, "utilization_window", list))
        margins = [float(v) for v in setting(self.values, "core_margin", list)]
        figures = measure(self.layout, self.macros, setting(self.values, "macro_halo"), margins)
        share = figures["utilization"]
        print(f"utilization {100 * share:.2f} % of {figures['free_area'] / 1e6:.4f} mm2 free L area "
              f"({figures['cell_area']:.0f} um2 of cells)")
        self.expect(low <= share <= high, f"utilization {100 * share:.2f} % lies outside {100 * low:.0f} to {100 * high:.0f} %")

    def macro_places(self):
        halo = setting(self.values, "macro_halo")
        curve, trace = setting(self.values, "sram_masters", list)
        wanted = {curve: (setting(self.values, "curve_orient", str), [s[0] for s in setting(self.values, "curve_slots", list)]),
                  trace: (setting(self.values, "trace_orient", str), setting(self.values, "trace_slots", list))}
        footprints = []
        found = {}
        for name, component in self.layout["components"].items():
            macro = self.macros[component["master"]]
            if not macro["class"].startswith("BLOCK"):
                continue
            found.setdefault(component["master"], []).append(plain(name))
            self.expect(component["status"] in ("FIXED", "COVER") or component["status"] == "PLACED",
                        f"macro {plain(name)} is not placed")
            if component["location"] is None:
                continue
            orient, _ = wanted.get(component["master"], (None, None))
            self.expect(component["orient"] == ORIENT_NAMES.get(orient),
                        f"macro {plain(name)} is in {component['orient']}, not {orient}")
            x0, y0, x1, y1 = macro_box(component, macro)
            footprints.append((plain(name), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        for master, (_, roles) in wanted.items():
            names = found.get(master, [])
            for role in roles:
                hits = [n for n in names if re.search(rf"(^|[./]){role}([./]|$)", n)]
                self.expect(len(hits) == 1, f"{len(hits)} instances of {master} for {role}")
        return footprints

    def halos(self, footprints):
        intruders = []
        for name, component in self.layout["components"].items():
            macro = self.macros[component["master"]]
            if macro["class"].startswith("BLOCK") or component["location"] is None:
                continue
            x, y = component["location"]
            width, height = macro["size"]
            for owner, (fx0, fy0, fx1, fy1) in footprints:
                if x < fx1 and x + width > fx0 and y < fy1 and y + height > fy0:
                    intruders.append(f"{plain(name)} in the halo of {owner}")
        self.expect(not intruders, f"{len(intruders)} cells in macro halos, first: {', '.join(intruders[:3])}")

    def pins(self, box, corner):
        x0, y0, x1, y1 = box
        names = [n for n, p in self.layout["pins"].items() if p["use"] not in ("POWER", "GROUND")]
        low_layer, high_layer = setting(self.values, "signal_layers", list)
        layers = [f"met{i}" for i in range(int(low_layer[-1]), int(high_layer[-1]) + 1)]
        placed = {}
        for name in names:
            pin = self.layout["pins"][name]
            shape = pin_box(pin)
            self.expect(shape is not None, f"pin {name} is not placed")
            self.expect(all(layer in layers for layer in pin["layers"]), f"pin {name} on {pin['layers']}")
            if shape is not None:
                placed[name] = shape

        def on(name, edge):
            sx0, sy0, sx1, sy1 = placed[name]
            if edge == "west":
                return abs(sx0 - x0) < EDGE_TOLERANCE and y0 <= sy0 and sy1 <= (corner[1] if corner else y1)
            if edge == "south":
                return abs(sy0 - y0) < EDGE_TOLERANCE and x0 <= sx0 and sx1 <= x1
            if edge == "notch_south":
                return corner is not None and abs(sy1 - corner[1]) < EDGE_TOLERANCE and corner[0] <= sx0 and sx1 <= x1
            if edge == "notch_west":
                return corner is not None and abs(sx1 - corner[0]) < EDGE_TOLERANCE and corner[1] <= sy0 and sy1 <= y1
            raise LayoutError(edge)

        sides = [("west", setting(self.values, "west_pins", list)),
                 ("south", setting(self.values, "south_pins", list)),
                 ("notch_south", setting(self.values, "notch_south_pins", list)),
                 ("notch_west", setting(self.values, "notch_west_pins", list))]
        corner_pins = setting(self.values, "notch_corner_pins", list)
        claimed = set()
        for edge, patterns in sides:
            chosen = bus_select(sorted(placed), patterns)
            self.expect(chosen, f"no pin matches {patterns}")
            wrong = [n for n in chosen if not on(n, edge)]
            self.expect(not wrong, f"{len(wrong)} pins off the {edge} edge, first: {', '.join(wrong[:4])}")
            claimed.update(chosen)
        reach = 4 * setting(self.values, "pin_corner_space")
        for name in corner_pins:
            if name not in placed or corner is None:
                self.expect(False, f"corner pin {name} is missing")
                continue
            sx0, sy0, sx1, sy1 = placed[name]
            near = (on(name, "notch_south") or on(name, "notch_west")) and \
                abs((sx0 + sx1) / 2 - corner[0]) + abs((sy0 + sy1) / 2 - corner[1]) <= reach
            self.expect(near, f"pin {name} is not at the notch's inner corner")
            claimed.add(name)
        stray = [n for n in placed if n not in claimed]
        self.expect(not stray, f"pins with no side in the settings: {', '.join(stray[:6])}")

    def routing_layers(self, supply=True):
        low_layer, high_layer = setting(self.values, "signal_layers", list)
        allowed = {f"met{i}" for i in range(int(low_layer[-1]), int(high_layer[-1]) + 1)} | {"li1"}
        wrong = sorted({layer for net in self.layout["nets"].values() for layer in net["layers"]} - allowed)
        self.expect(not wrong, f"signal wires on {', '.join(wrong)}")
        supply = sorted({layer for net in self.layout["special"].values() for layer in net["layers"]})
        self.expect("met5" not in supply, "supply wires on met5")
        supply_pins = [n for n, p in self.layout["pins"].items() if p["use"] in ("POWER", "GROUND")]
        self.expect(supply_pins or not supply, "no supply pins")
        off = [n for n in supply_pins if any(layer != "met4" for layer in self.layout["pins"][n]["layers"])]
        self.expect(not off, f"supply pins off met4: {', '.join(off[:4])}")

    def chains(self):
        components = self.layout["components"]
        pins = {}
        for name, component in components.items():
            pins[name] = self.macros[component["master"]]["pins"]
        loads, drivers, ports_on = {}, {}, {}
        pin_net = {}
        for net_name, net in self.layout["nets"].items():
            for inst, pin in net["conns"]:
                if inst == "PIN":
                    ports_on.setdefault(net_name, []).append(pin)
                    continue
                pin_net[(inst, pin)] = net_name
                direction = pins[inst].get(pin, "INPUT")
                if direction == "OUTPUT":
                    drivers[net_name] = (inst, pin)
                else:
                    loads.setdefault(net_name, []).append((inst, pin))
        port_net = {pin: net for net, names in ports_on.items() for pin in names}

        def master(inst):
            return components[inst]["master"].split("__")[-1]

        def is_buffer(inst):
            return re.match(r"(clk)?(buf|inv)_\d+$", master(inst)) is not None

        def is_scan(inst):
            return re.match(r"se?df[a-z]+_\d+$", master(inst)) is not None

        def clock_of(inst):
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "CLK_N"))
            for _ in range(64):
                if net is None:
                    return None
                if net in ports_on:
                    return ports_on[net][0]
                driver = drivers.get(net)
                if driver is None:
                    return None
                source = driver[0]
                if re.match(r"s?dlclkp_\d+$", master(source)):
                    net = pin_net.get((source, "CLK"))
                elif is_buffer(source):
                    net = pin_net.get((source, "A"))
                else:
                    return None
            return None

        def reached(net):
            """Scan data pins and ports behind a net, through buffers."""
            found, stack, seen = [], [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                found += [("PIN", p) for p in ports_on.get(current, [])]
                for inst, pin in loads.get(current, []):
                    if pin == "SCD":
                        found.append((inst, pin))
                    elif is_buffer(inst) and pin == "A":
                        for out in ("X", "Y"):
                            if (inst, out) in pin_net:
                                stack.append(pin_net[(inst, out)])
            return found

        scan_flops = [n for n in components if is_scan(n)]
        count = setting(self.values, "scan_chains", int)
        clocks = setting(self.values, "chain_clocks", list)
        outputs = [p for p in port_net if re.fullmatch(r"scan_out\[\d+\]", p)]
        def source(net):
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None or not is_buffer(driver[0]):
                    return driver[0] if driver else None
                net = pin_net.get((driver[0], "A"))
            return None

        stitched = any(source(port_net[p]) in components and is_scan(source(port_net[p])) for p in outputs)
        if not stitched:
            self.expect(False, "scan chains are not stitched")
            return

        pattern = setting(self.values, "sync_instance_pattern", str)
        first_stages = set()
        for name in scan_flops:
            if not fnmatch.fnmatchcase(plain(name), pattern):
                continue
            output = pin_net.get((name, "Q"))
            if any(pin == "D" and fnmatch.fnmatchcase(plain(inst), pattern) and inst != name
                   for inst, pin in loads.get(output, [])):
                first_stages.add(name)

        lengths, on_chain = {}, {}
        for index in range(count):
            start = port_net.get(f"scan_in[{index}]")
            end = f"scan_out[{index}]"
            self.expect(start is not None, f"scan_in[{index}] has no net")
            if start is None:
                continue
            chain, net, closed = [], start, False
            while len(chain) <= len(scan_flops):
                targets = reached(net)
                flops = [t[0] for t in targets if t[0] != "PIN"]
                ports = [t[1] for t in targets if t[0] == "PIN"]
                if end in ports:
                    closed = not flops
                    break
                if len(flops) != 1:
                    self.expect(False, f"chain {index} forks or stops after {len(chain)} flops ({len(flops)} next)")
                    break
                flop = flops[0]
                if flop in on_chain:
                    self.expect(False, f"{plain(flop)} is on chains {on_chain[flop]} and {index}")
                    break
                on_chain[flop] = index
                chain.append(flop)
                net = pin_net.get((flop, "Q")) or pin_net.get((flop, "Q_N"))
            self.expect(closed, f"chain {index} does not reach {end} alone")
            domains = sorted({str(clock_of(f)) for f in chain})
            wanted = clocks[0] if index == 0 else clocks[1]
            self.expect(domains == [wanted], f"chain {index} has flops on {', '.join(domains)}, not only {wanted}")
            self.expect(not chain or chain[-1] not in first_stages,
                        f"chain {index} ends on the synchroniser first stage {plain(chain[-1]) if chain else ''}")
            lengths[index] = len(chain)
        missing = [plain(f) for f in scan_flops if f not in on_chain]
        self.expect(not missing, f"{len(missing)} scan flops on no chain, first: {', '.join(missing[:3])}")
        core = [lengths[i] for i in range(1, count) if i in lengths]
        balance = setting(self.values, "chain_balance")
        self.expect(len(core) == count - 1 and max(core) <= min(core) * (1 + balance),
                    f"chains 1 to {count - 1} range from {min(core, default=0)} to {max(core, default=0)} flops")
        print("chains " + " ".join(f"{i}:{lengths.get(i, 0)}" for i in range(count)) +
              f", {len(first_stages)} synchroniser first stages")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a saft layout DEF to the floorplan and scan targets of flow/settings.tcl. "
                    "Exits 1 with a list of failures, or 2 when the check cannot run.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed",
                        help="a floorplan is held to all but utilization and scan chains")
    args = parser.parse_args()
    try:
        values = read_settings(args.settings)
        macros = read_lef(lef_files(values))
        layout = read_def(args.def_file)
        unknown = {c["master"] for c in layout["components"].values()} - set(macros)
        if unknown:
            raise LayoutError("masters without LEF: " + " ".join(sorted(unknown)))
        checker = Checker(layout, macros, values)
        box, corner = checker.outline()
        if args.stage == "placed":
            checker.utilization()
        footprints = checker.macro_places()
        checker.halos(footprints)
        checker.pins(box, corner)
        checker.routing_layers(supply=args.stage == "placed")
        if args.stage == "placed":
            checker.chains()
    except (LayoutError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check {args.def_file}: {error!r}", file=sys.stderr)
        return 2
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {checker.passed} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
