#!/usr/bin/env python3
"""Failing setup endpoints of a path report, by unit and by stage of the voxel pipeline."""
import argparse
import re
import statistics
import sys

PIN = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", re.M)

# instance prefixes of the units of the specification's unit table
UNITS = [
    ("decoder", r"u_decode\."),
    ("fit", r"u_fit\."),
    ("sequencer", r"u_seq\."),
    ("reciprocal", r"u_recip\."),
    ("time units", r"u_time\[\d\]\."),
    ("curve wrappers", r"u_curve\d\."),
    ("lanes", r"u_lane\[\d\]\."),
    ("trace wrappers", r"u_trace\d\."),
    ("tree", r"u_tree\."),
    ("capture", r"(u_capture|u_capture_adc|u_fifo)\."),
    ("resets", r"u_\w*reset\w*\."),
]

# stages of the per-voxel pipeline table, from the register names, which end
# in their stage where the RTL gives one
NAMED_STAGES = [
    (r"u_seq\.", 0),
    (r"u_recip\.(x|z)_out", 5),
    (r"u_time\[\d\]\.u_unit\.t_(out|ok)", 14),
    (r"u_curve\d\.u_macro", 9),
    (r"u_curve\d\.p\d_rdata", 10),
    (r"u_trace\d\.u_macro", 16),
    (r"u_trace\d\.p\d_rdata", 17),
    (r"u_lane\[\d\]\.u_unit\.product\[", 19),
    (r"u_tree\.(vox_|u_flags)", 22),
]
SUFFIX = re.compile(r"^(u_recip|u_time\[\d\]\.u_unit|u_lane\[\d\]\.u_unit|u_tree)\.[a-z_]+?_(\d+)[\[$/]")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def stage_of(name):
    for pattern, stage in NAMED_STAGES:
        if re.match(pattern, name):
            return stage
    match = SUFFIX.match(name)
    if match:
        return int(match.group(2))
    return None


def read_paths(text):
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = SLACK.search(block)
        if not (start and end and group and slack):
            sys.exit(f"grade_paths: unread path: {block[:200]}")
        data = block.split("data arrival time")[0]
        pins = []
        for line in data.splitlines():
            match = PIN.match(line)
            if match:
                pins.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        if len(pins) < 2:
            sys.exit(f"grade_paths: no data path to {end.group(1)}")
        # the data path starts at the launching pin, the register's clock pin or an input port
        first = 0
        for index, pin in enumerate(pins):
            if pin[2].endswith("/CLK") or pin[2].endswith("/clk0") or pin[2].endswith("/clk1"):
                first = index
        cells = [pin for pin in pins[first + 1:]]
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "delay": pins[-1][1] - pins[first][1],
            "stages": len(cells),
            "largest": sorted(cells, key=lambda pin: -pin[0])[:3],
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output with one path for each failing endpoint")
    args = parser.parse_args()

    text = open(args.report).read()
    paths = read_paths(text)
    if not paths and "No paths found" not in text and text.strip():
        sys.exit("grade_paths: the report holds neither paths nor 'No paths found'")

    groups = {}
    for path in paths:
        key = (unit_of(path["end"]), stage_of(path["end"]))
        groups.setdefault(key, []).append(path)

    print(f"{len(paths)} failing endpoints")
    print(f"{'unit':16} {'stage':>5} {'count':>6} {'worst':>8} {'median':>8} {'least':>8}")
    for key, members in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        slacks = [path["slack"] for path in members]
        stage = "-" if key[1] is None else str(key[1])
        print(f"{key[0]:16} {stage:>5} {len(members):6d} {min(slacks):8.3f} {statistics.median(slacks):8.3f} {max(slacks):8.3f}")

    print()
    print("worst path of each group")
    for key, members in sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1])):
        worst = min(members, key=lambda path: path["slack"])
        stage = "-" if key[1] is None else str(key[1])
        largest = ", ".join(f"{cell} {delay:.2f}" for delay, _, _, cell in worst["largest"])
        print(f"{key[0]} stage {stage}: {worst['slack']:.3f} ns, {worst['start']} to {worst['end']}")
        print(f"  data {worst['delay']:.2f} ns in {worst['stages']} stages; largest {largest}")


if __name__ == "__main__":
    main()
