#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FUNC_VARS = ("SAFT_CORE_PERIOD_NS", "SAFT_ADC_PERIOD_NS", "SAFT_SAMPLE_INPUT_NS", "SAFT_COMMAND_INPUT_NS",
             "SAFT_OUTPUT_NS")
CORNERS = {"slow": "ss", "fast": "ff"}
CORNER_NAMES = {"ss": "ss_100C_1v60 with slow RC", "ff": "ff_n40C_1v95 with fast RC"}
CLOCKS = ("core_clk", "adc_clk")
CLOCK_ITEMS = (("mean_insertion", "mean insertion"), ("register_skew", "register skew"),
               ("port_register_skew", "port-register skew"))


class FigureError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=REPO, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        return status, handle.read()


def number(pattern, text, what, source):
    match = re.search(pattern, text, re.M)
    if match is None:
        raise FigureError(f"no {what} in {source}")
    return float(match.group(1))


def endpoint_groups(text, source):
    announced = re.search(r"^groups (\d+)$", text, re.M)
    if announced is None:
        raise FigureError(f"no endpoint groups in {source}")
    groups = {}
    for line in text.splitlines():
        if not line.startswith("group "):
            continue
        match = re.fullmatch(r"group (\S+) (\S+) (\d+) (\S.*)", line)
        try:
            setup, hold = float(match.group(1)), float(match.group(2))
        except (AttributeError, ValueError):
            raise FigureError(f"{source}: unreadable group line '{line}'") from None
        if math.isnan(setup) or math.isnan(hold):
            raise FigureError(f"{source}: unreadable group line '{line}'")
        groups[match.group(4)] = {"setup": setup, "hold": hold, "endpoints": int(match.group(3))}
    if len(groups) != int(announced.group(1)):
        raise FigureError(f"{source} lists {len(groups)} of its {announced.group(1)} endpoint groups")
    return groups


def grade_values(config, log):
    status, text = run([sys.executable, "scripts/grade_vars.py", config], log)
    if status != 0:
        raise FigureError(f"no grade variables in {config}: {text.strip()}")
    values = dict(word.split("=", 1) for word in text.split())
    missing = [name for name in FUNC_VARS if name not in values]
    if missing:
        raise FigureError(f"{config} sets no {' '.join(missing)}")
    return values


def shares(values):
    core, adc = float(values["SAFT_CORE_PERIOD_NS"]), float(values["SAFT_ADC_PERIOD_NS"])
    return {"adc": adc / core, "sample": float(values["SAFT_SAMPLE_INPUT_NS"]) / adc,
            "command": float(values["SAFT_COMMAND_INPUT_NS"]) / core, "output": float(values["SAFT_OUTPUT_NS"]) / core}


def scaled(period, share):
    adc = period * share["adc"]
    return {"SAFT_CORE_PERIOD_NS": period, "SAFT_ADC_PERIOD_NS": adc, "SAFT_SAMPLE_INPUT_NS": adc * share["sample"],
            "SAFT_COMMAND_INPUT_NS": period * share["command"], "SAFT_OUTPUT_NS": period * share["output"]}


class Timer:
    """Timing sessions of the router, one for each distinct trial."""

    def __init__(self, pnr, layout, out):
        self.pnr = pnr
        self.layout = layout
        self.out = out
        self.results = {}

    def time(self, corner, values, groups=False):
        numbers = {name: round(float(values[name]), 4) for name in FUNC_VARS}
        key = (corner,) + tuple(numbers.values())
        if key in self.results and (not groups or "groups" in self.results[key]):
            return self.results[key]
        tag = f"{corner}_{numbers['SAFT_CORE_PERIOD_NS']:.3f}"
        result = os.path.join(self.out, "trials", f"{tag}.txt")
        env = dict(os.environ, FIGURES_CORNER=corner, FIGURES_RESULT=result,
                   SAFT_BUILD=self.layout, FIGURES_DB=os.path.join(self.layout, "10_finish.odb"),
                   FIGURES_SPEF=os.path.join(self.layout, f"clock_{corner}.spef"),
                   FIGURES_VARS=" ".join(f"{name}={value:g}" for name, value in numbers.items()),
                   FIGURES_GROUPS="1" if groups else "0")
        log = os.path.join(self.out, "logs", f"timing_{tag}.log")
        status, _ = run(self.pnr + ["flow/figures.tcl"], log, env)
        if status != 0 or not os.path.exists(result):
            raise FigureError(f"the timing session at {corner}, core_clk {numbers['SAFT_CORE_PERIOD_NS']} ns, "
                              f"failed with exit {status}, log in {log}")
        with open(result) as handle:
            text = handle.read()
        found = {name: number(rf"^{name} (\S+)$", text, name, result)
                 for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
        for clock, name in (("core_clk", "SAFT_CORE_PERIOD_NS"), ("adc_clk", "SAFT_ADC_PERIOD_NS")):
            period = number(rf"^period {clock} (\S+)$", text, f"{clock} period", result)
            if abs(period - numbers[name]) > 1e-4:
                raise FigureError(f"{result}: {clock} was timed at {period} ns, not {numbers[name]} ns")
        if groups:
            found["groups"] = endpoint_groups(text, result)
        self.results[key] = found
        return found


def bisect(timer, share, low, high, step):
    """Shortest period on a grid of step with setup met at ss, and the trials."""
    grid = round(step * 1000)
    low, high = round(low * 1000 / grid) * grid, round(high * 1000 / grid) * grid
    trials = []

    def slack(picoseconds):
        wns = timer.time("slow", scaled(picoseconds / 1000, share))["setup_wns"]
        trials.append((picoseconds / 1000, wns))
        return wns

    low_wns = slack(low)
    if low_wns >= 0:
        raise FigureError(f"the bisection does not bracket: setup is met at ss at {low / 1000:.3f} ns "
                          f"({low_wns:+.3f} ns), the short end of the range")
    high_wns = slack(high)
    if high_wns < 0:
        raise FigureError(f"the bisection does not bracket: setup fails at ss at {high / 1000:.3f} ns "
                          f"({high_wns:+.3f} ns), the long end of the range")
    while high - low > grid:
        middle = (low + high) // (2 * grid) * grid
        wns = slack(middle)
        if wns >= 0:
            high, high_wns = middle, wns
        else:
            low, low_wns = middle, wns
    return low / 1000, low_wns, high / 1000, high_wns, trials


def clock_figures(pnr, layout, out, grade, values, corner, targets):
    report = os.path.join(out, "clocks", f"{grade}_{corner}.rpt")
    env = dict(os.environ, **values, SAFT_BUILD=layout, CLOCK_CORNER=corner, CLOCK_REPORT=report,
               CLOCK_DB=os.path.join(layout, "10_finish.odb"),
               CLOCK_PARASITICS=os.path.join(layout, f"clock_{corner}.spef"))
    log = os.path.join(out, "logs", f"clock_{grade}_{corner}.log")
    status, _ = run(pnr + ["flow/clock_report.tcl"], log, env)
    if status != 0:
        raise FigureError(f"the clock report of {grade} at {corner} failed with exit {status}, log in {log}")
    found = {}
    for clock in CLOCKS:
        log = os.path.join(out, "logs", f"clock_targets_{grade}_{corner}_{clock}.log")
        # the targets only make the check print its figures, whose verdicts are not read
        command = [sys.executable, "scripts/clock_targets.py", "--clock", clock, "--pending", os.devnull] + targets
        _, text = run(command + [report], log)
        for item, _ in CLOCK_ITEMS:
            found[(clock, item)] = number(rf"^{item}\s+([-0-9.]+) ns", text, f"{clock} {item}", log)
    return found


def area_figures(layout, out, hold_limit):
    log = os.path.join(out, "logs", "hold_buffers.log")
    _, text = run([sys.executable, "scripts/hold_buffers.py", "--limit", f"{hold_limit:g}",
                   os.path.join(layout, "final.def")], log)
    found = {"hold_buffer_share": number(r"^share\s+([-0-9.]+) %", text, "hold buffer share", log),
             "hold_buffers": number(r"^hold buffers\s+(\d+)$", text, "hold buffer count", log)}
    for stage, name in (("placed", "6_detail_place.def"), ("routed", "final.def")):
        log = os.path.join(out, "logs", f"utilization_{stage}.log")
        _, text = run([sys.executable, "scripts/utilization.py", os.path.join(layout, name)], log,
                      dict(os.environ, SAFT_BUILD=layout))
        found[f"utilization_{stage}"] = number(r"^utilization\s+([-0-9.]+) %", text, f"{stage} utilization", log)
    return found


def check_groups(grade, own, hold):
    """The groups of both corners agree and hold the worst endpoint of each."""
    if {name: group["endpoints"] for name, group in own["groups"].items()} != \
            {name: group["endpoints"] for name, group in hold["groups"].items()}:
        raise FigureError(f"{grade}: the endpoint groups at ss and ff differ")
    for session, check, wns in ((own, "setup", "setup_wns"), (hold, "hold", "hold_wns")):
        worst = min(group[check] for group in session["groups"].values())
        if abs(worst - session[wns]) > 1e-4:
            raise FigureError(f"{grade}: the worst {check} slack of the endpoint groups is {worst:+.4f} ns, "
                              f"but the {check} WNS is {session[wns]:+.4f} ns")


def group_key(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def literal(name):
    return " ".join(f"``{word}``" if re.search(r"[_*]", word) else word for word in name.split())


def listing(names):
    names = [literal(name) for name in names]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def slack_text(value):
    return "none" if math.isinf(value) else f"{value:+.3f}"


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Figures of the final layout in each speed grade at ss and ff.")
    parser.add_argument("configs", nargs="+", help="sign-off configuration of each grade")
    parser.add_argument("--layout", default="build/layout")
    parser.add_argument("--out", default="build/figures")
    parser.add_argument("--pnr", required=True, help="command line of the router, without its script")
    parser.add_argument("--range", nargs=2, type=float, default=(6.0, 20.0), metavar=("SHORT", "LONG"),
                        help="core_clk periods that the bisection starts from, ns")
    parser.add_argument("--step", type=float, default=0.010, help="resolution of the bisection, ns")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="largest gap between a grade's setup WNS and the one that the bisection implies, ns")
    parser.add_argument("--hold-limit", type=float, default=8.0,
                        help="largest share of the cell area in hold buffers, %%")
    parser.add_argument("--clock-targets", nargs=3, type=float, default=(3.5, 0.30, 0.20),
                        metavar=("MEAN", "SKEW", "PORT"))
    parser.add_argument("--metal-fix-slack", type=float, default=0.3,
                        help="setup slack at ss that a fix in metal with the spare cells needs, ns")
    args = parser.parse_args()

    def local(path):
        return os.path.relpath(os.path.abspath(path), REPO)

    layout, out, configs = local(args.layout), local(args.out), [local(config) for config in args.configs]
    os.chdir(REPO)
    for name in ("figures.rst", "figures.csv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    for folder in ("logs", "trials", "clocks"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    pnr = shlex.split(args.pnr)
    targets = [f"--{name}={value}" for name, value in zip(("mean", "skew", "port"), args.clock_targets)]

    try:
        inputs = configs + [os.path.join(layout, name) for name in
                                       ("10_finish.odb", "clock_slow.spef", "clock_fast.spef", "6_detail_place.def",
                                        "final.def")]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise FigureError("missing " + " ".join(missing))

        grades = []
        for config in configs:
            grade = os.path.splitext(os.path.basename(config))[0]
            grades.append((grade, grade_values(config, os.path.join(out, "logs", f"grade_{grade}.log"))))

        area = area_figures(layout, out, args.hold_limit)

        timer = Timer(pnr, layout, out)
        figures = {}
        for grade, values in grades:
            own = timer.time("slow", values, groups=True)
            hold = timer.time("fast", values, groups=True)
            check_groups(grade, own, hold)
            share = shares(values)
            low, low_wns, high, high_wns, trials = bisect(timer, share, *args.range, args.step)
            period = float(values["SAFT_CORE_PERIOD_NS"])
            crossing = high - high_wns * (high - low) / (high_wns - low_wns)
            implied = period - crossing
            # no path's slack grows faster than the period, and the sign must agree with the bisection
            wrong_sign = (period >= high and own["setup_wns"] < -args.tolerance) or \
                (period <= low and own["setup_wns"] > args.tolerance)
            if wrong_sign or own["setup_wns"] > implied + args.tolerance:
                raise FigureError(f"{grade}: setup WNS at {period} ns is {own['setup_wns']:+.4f} ns, which the "
                                  f"bisection's end points ({low:.3f} ns {low_wns:+.4f}, {high:.3f} ns "
                                  f"{high_wns:+.4f}) do not allow: at most {implied:+.4f} ns, with their sign")
            figures[grade] = {"period": period, "own": own, "hold": hold, "share": share, "low": low,
                              "low_wns": low_wns, "high": high, "high_wns": high_wns, "implied": implied,
                              "trials": trials}
            for corner in CORNERS:
                figures[grade]["clock", corner] = clock_figures(pnr, layout, out, grade, values, corner, targets)
        groups = list(figures[grades[0][0]]["own"]["groups"])
        if any(list(entry["own"]["groups"]) != groups for entry in figures.values()):
            raise FigureError("the grades have different endpoint groups")
        if len({group_key(name) for name in groups}) != len(groups):
            raise FigureError("two endpoint groups share a key")
    except FigureError as error:
        print(f"grade_figures: FAIL, {error}", file=sys.stderr)
        return 1

    names = [grade for grade, _ in grades]
    rows = []

    def add(key, label, corner, unit, values):
        rows.append((key, label, corner, unit, values))

    for clock in CLOCKS:
        for corner, short in CORNERS.items():
            for item, label in CLOCK_ITEMS:
                add(f"{clock}_{item}_{short}", f"{clock} {label}", short, "ns",
                    [f"{figures[grade]['clock', corner][clock, item]:.3f}" for grade in names])
    add("hold_buffer_share", "hold buffers, share of the cell area", "", "%",
        [f"{area['hold_buffer_share']:.2f}" for _ in names])
    add("hold_buffers", "hold buffers", "", "", [f"{area['hold_buffers']:.0f}" for _ in names])
    for stage in ("placed", "routed"):
        add(f"utilization_{stage}", f"{stage} utilization of the free L area", "", "%",
            [f"{area[f'utilization_{stage}']:.2f}" for _ in names])
    add("setup_wns_ss", "setup WNS", "ss", "ns", [f"{figures[grade]['own']['setup_wns']:+.3f}" for grade in names])
    add("setup_tns_ss", "setup TNS", "ss", "ns", [f"{figures[grade]['own']['setup_tns']:.3f}" for grade in names])
    add("hold_wns_ff", "hold WNS", "ff", "ns", [f"{figures[grade]['hold']['hold_wns']:+.3f}" for grade in names])
    add("shortest_period_ss", "shortest core_clk period with setup met", "ss", "ns",
        [f"{figures[grade]['high']:.3f}" for grade in names])
    add("highest_frequency_ss", "highest core_clk frequency with setup met", "ss", "MHz",
        [f"{1000.0 / figures[grade]['high']:.2f}" for grade in names])
    add("setup_wns_implied_ss", "largest setup WNS that the bisection allows", "ss", "ns",
        [f"{figures[grade]['implied']:+.3f}" for grade in names])

    group_rows = []
    for name in groups:
        key = group_key(name)
        group_rows.append((f"setup_slack_ss_{key}", "ss", "ns",
                           [slack_text(figures[grade]["own"]["groups"][name]["setup"]) for grade in names]))
        group_rows.append((f"hold_slack_ff_{key}", "ff", "ns",
                           [slack_text(figures[grade]["hold"]["groups"][name]["hold"]) for grade in names]))
        group_rows.append((f"endpoints_{key}", "", "",
                           [str(figures[grade]["own"]["groups"][name]["endpoints"]) for grade in names]))

    with open(os.path.join(out, "figures.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "corner", "unit"] + names)
        for key, _, corner, unit, values in rows:
            writer.writerow([key, corner, unit] + values)
        for key, corner, unit, values in group_rows:
            writer.writerow([key, corner, unit] + values)

    lines = [["Figure", "Corner"] + [f"{grade}, {figures[grade]['period']:g} ns" for grade in names]]
    for _, label, corner, unit, values in rows:
        lines.append([label + (f" ({unit})" if unit else ""), corner] + values)
    room = [["Endpoint group"] + [f"{grade} {column}" for grade in names
                                  for column in ("setup ss (ns)", "hold ff (ns)", "endpoints")]]
    for name in groups:
        row = [literal(name)]
        for grade in names:
            row += [slack_text(figures[grade]["own"]["groups"][name]["setup"]),
                    slack_text(figures[grade]["hold"]["groups"][name]["hold"]),
                    str(figures[grade]["own"]["groups"][name]["endpoints"])]
        room.append(row)
    short = []
    for grade in names:
        below = [name for name in groups if figures[grade]["own"]["groups"][name]["setup"] < args.metal_fix_slack]
        if below:
            short.append(f"more than {listing(below)} {'has' if len(below) == 1 else 'have'} in {grade}")
        else:
            short.append(f"less than every group has in {grade}")
    first = figures[names[0]]
    share = first["share"]
    shared = all(figures[grade]["share"] == share for grade in names)
    hold_over = area["hold_buffer_share"] >= args.hold_limit
    text = [
        "Figures of the final layout",
        "===========================",
        "",
        f"The layout is ``{layout}/10_finish.odb``, with the parasitics extracted from its final DEF at each corner. "
        "Each grade takes its periods and port budgets from its own sign-off configuration, and the timing rows "
        "are read at the grade's own core_clk period, given in the heading. "
        f"The corners are {CORNER_NAMES['ss']} (ss) and {CORNER_NAMES['ff']} (ff).",
        "",
        table(lines),
        "",
        "The clock rows come from the clock insertion report of each grade and corner. Register skew is taken over "
        "the registers of the clock, SRAM clock pins aside, and the port-register skew is the largest distance of "
        f"a port register from the register mean. The hold buffers are {'over' if hold_over else 'within'} their "
        f"limit of {args.hold_limit:g} % of the cell area.",
        "",
        "Room for a later fix",
        "--------------------",
        "",
        "The endpoints are grouped by unit for the register data pins and clock gate enables, by macro and pin "
        "kind for the SRAM inputs, and by pin pattern for the outputs. Each group shows its worst setup slack at "
        "ss and hold slack at ff at the grade's own period, and the number of its endpoints that are timed.",
        "",
        table(room),
        "",
        f"A fix made in metal only, with the spare cells, needs about {args.metal_fix_slack:g} ns of setup slack "
        "at ss for a gate and two short wires, which is " + ", and ".join(short) + ".",
        "",
        "Method",
        "------",
        "",
        "Each timing figure comes from a session of its own on the routed database, in one corner with that "
        "corner's SPEF, and with ``constraints/func.sdc`` read after the periods and budgets are set as Tcl "
        "variables. For the highest frequency, the adc_clk period and every port budget follow the core_clk "
        f"period: adc_clk at {share['adc']:g} times core_clk, the sample inputs at {100 * share['sample']:g} % of "
        f"adc_clk, and the command inputs and the outputs at {100 * share['command']:g} % and "
        f"{100 * share['output']:g} % of core_clk. "
        + ("Every grade here has these shares, so one set of trials serves them all. "
           if shared else "Each grade is bisected at its own shares. ")
        + f"The bisection starts from {args.range[0]:g} ns, where setup must fail at ss, and {args.range[1]:g} ns, "
        f"where it must be met, and halves the interval on a grid of {1000 * args.step:g} ps until the two ends "
        "are one step apart. The shortest period is the end that meets setup.",
        "",
        "The setup WNS at a grade's own period must agree in sign with the bisection and may exceed by at most "
        f"{1000 * args.tolerance:g} ps the WNS that the end points imply, the grade's period less the period at "
        "which the slack crosses zero between them, since no path's slack grows faster than the period. It is "
        "smaller where another path binds at that period, such as an SRAM read in half a cycle.",
        "",
    ]
    for grade in names:
        entry = figures[grade]
        text += [f"For {grade}, setup is met at {entry['high']:.3f} ns ({entry['high_wns']:+.4f} ns) and fails at "
                 f"{entry['low']:.3f} ns ({entry['low_wns']:+.4f} ns). At {entry['period']:g} ns the grade's own "
                 f"session reads {entry['own']['setup_wns']:+.4f} ns and the end points allow at most "
                 f"{entry['implied']:+.4f} ns.", ""]
    for grade in (names[:1] if shared else names):
        trials = [["core_clk period (ns)", "setup WNS at ss (ns)"]]
        trials += [[f"{period:.3f}", f"{wns:+.4f}"] for period, wns in sorted(set(figures[grade]["trials"]))]
        text += [f"Trials{'' if shared else ' of ' + grade}:", "", table(trials), ""]
    with open(os.path.join(out, "figures.rst"), "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
