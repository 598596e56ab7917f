#!/usr/bin/env python3
"""The worst setup paths at the slow corner and hold paths at the fast corner of a sign-off run, per mode, and its worst SRAM input slew."""
import argparse
import json
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:(\d+)\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
TWO = re.compile(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+(.*\S)\s*$")


class ReportError(Exception):
    pass


def split_paths(text):
    paths = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        raise ReportError("no path in the report")
    return paths


def read_path(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack):
        raise ReportError(f"unread path: {block[:200]}")
    lines = block.splitlines()
    arrival_index = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None:
        raise ReportError(f"no data arrival in the path to {end.group(1)}")

    # launch: the start's clock pin, or the input delay of a port
    launch = 0.0
    input_delay = None
    first_stage = 0
    start_instance = start.group(1)
    for index, line in enumerate(lines[:arrival_index]):
        match = STAGE.match(line)
        if match and match.group(1) is None and match.group(6).rsplit("/", 1)[0] == start_instance:
            launch = float(match.group(5))
            first_stage = index + 1
            break
        two = TWO.match(line)
        if two and two.group(3).endswith("input external delay"):
            launch = float(two.group(2))
            input_delay = float(two.group(1))
            first_stage = index + 1
            break
    # each stage's delay carries the wire into its pin, so the wires cannot be told apart
    stages = 0
    total = 0.0
    largest = (0.0, "")
    for line in lines[first_stage:arrival_index]:
        if not line.strip():
            continue
        match = STAGE.match(line)
        if not match:
            raise ReportError(f"unread line in the path to {end.group(1)}: {line.strip()}")
        delay = float(match.group(4))
        total += delay
        if match.group(1) is not None:
            stages += 1
            if delay > largest[0]:
                largest = (delay, f"{match.group(7).replace('sky130_fd_sc_hd__', '')} {match.group(6)}")
    if not stages:
        raise ReportError(f"no stage in the path to {end.group(1)}")
    arrival = float(lines[arrival_index].split()[0])
    if abs(total - (arrival - launch)) > 0.0005 * (stages + 2):
        raise ReportError(f"the stages to {end.group(1)} add up to {total:.4f} ns, not {arrival - launch:.4f} ns")

    # capture: the last clock pin ahead of the required time
    capture_lines = lines[arrival_index + 1:]
    edge = None
    capture = None
    requirement = 0.0
    for line in capture_lines:
        two = TWO.match(line)
        if two and re.match(r"clock \S+ \((rise|fall) edge\)", two.group(3)) and edge is None:
            edge = float(two.group(2))
        match = STAGE.match(line)
        if match and edge is not None:
            capture = float(match.group(5)) - edge
        if two and re.search(r"(library|setup|hold|recovery|removal) (setup|hold|recovery|removal)? ?time", two.group(3)):
            requirement = float(two.group(1))
        if line.strip().endswith("data required time"):
            break
    skew = None if capture is None else capture - launch
    return {"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(), "slack": float(slack.group(1)),
            "arrival": arrival, "launch": launch, "data": arrival - launch, "stages": stages,
            "largest": largest, "capture": capture, "skew": skew, "requirement": requirement,
            "input_delay": input_delay}


def dominant(path, check):
    parts = [f"data path {path['data']:.2f} ns in {path['stages']} stages "
             f"(largest {path['largest'][1]} {path['largest'][0]:.2f})"]
    if path["input_delay"] is not None:
        parts.append(f"input delay {path['input_delay']:.2f} ns at {path['launch']:.2f} ns")
    elif path["skew"] is not None:
        parts.append(f"clock skew {path['skew']:+.2f} ns")
    if path["requirement"]:
        parts.append(f"{check} time {path['requirement']:.2f} ns")
    return ", ".join(parts)


def worst_paths(report_path, check, count):
    if not os.path.exists(report_path):
        raise ReportError(f"missing {report_path}")
    paths = [read_path(block) for block in split_paths(open(report_path).read())]
    paths.sort(key=lambda path: path["slack"])
    return paths[:count]


def sram_slews(report_path, count):
    if not os.path.exists(report_path):
        raise ReportError(f"missing {report_path}")
    rows = []
    for line in open(report_path):
        match = re.match(r"^(\S+/(?:addr|din|wmask|csb|web)[01](?:\[\d+\])?)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", line)
        if match:
            rows.append((float(match.group(3)), match.group(1)))
    if not rows:
        raise ReportError(f"no SRAM input row in {report_path}")
    return sorted(set(rows), reverse=True)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()
    try:
        report = json.load(open(os.path.join(args.run, "report.json")))
        print(f"verdict {report['verdict']}")
        print("stage delays include the wire into each stage, as the reports give them")
        modes = sorted(os.listdir(os.path.join(args.run, "timing")))
        if not modes:
            raise ReportError("no timing modes")
        for mode in modes:
            for check, corner, name in (("setup", args.slow, "setup.rpt"), ("hold", args.fast, "hold.rpt")):
                print(f"{mode} {check} at {corner}")
                for path in worst_paths(os.path.join(args.run, "timing", mode, corner, name), check, args.count):
                    print(f"  {path['slack']:+.3f} ns  {path['start']} -> {path['end']} ({path['group']})")
                    print(f"      {dominant(path, check)}")
        print(f"SRAM inputs with a view limit of their own, func at {args.slow}")
        for slew, pin in sram_slews(os.path.join(args.run, "timing", "func", args.slow, "max_slew.rpt"), args.count):
            print(f"  {slew:.3f} ns  {pin}")
    except (ReportError, KeyError, ValueError, OSError) as error:
        print(f"signoff_paths: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
