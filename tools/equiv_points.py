#!/usr/bin/env python3
"""List the registers whose next state differs, from a failed equivalence run."""
import argparse
import re
import sys
from pathlib import Path

# eqcheck names the differing points by the reference's register cells, as CELL[BIT]:data
POINTS = re.compile(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$")
VERDICT = "Verdict: NOT-EQUIVALENT (exit 1)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="eqcheck's run log")
    parser.add_argument("--reference", required=True, help="the reference netlist that the run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log = Path(args.log).read_text()
    if VERDICT not in log:
        sys.exit(f"equiv_points: {args.log} has no difference verdict")
    found = [POINTS.search(line) for line in log.splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"equiv_points: {len(found)} lists of differing points in {args.log}")
    count, text = int(found[0].group(1)), found[0].group(2)
    points = [item.strip() for item in text.split(",")]
    if len(points) != count or any(" more" in point for point in points):
        sys.exit(f"equiv_points: the list gives {len(points)} of {count} points, or is cut short")

    reference = Path(args.reference).read_text()
    names = []
    for point in points:
        match = re.fullmatch(r"(\S+)\[(\d+)\]:data", point)
        if not match:
            sys.exit(f"equiv_points: unread point {point}")
        cell, bit = match.group(1), int(match.group(2))
        instance = re.search(r"#\(\s*\.CLK_POLARITY\(1'h1\),\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*" + re.escape(cell)
                             + r"\s*\((.*?)\);", reference, re.S)
        if not instance:
            sys.exit(f"equiv_points: no register {cell} in {args.reference}")
        width = int(instance.group(1))
        output = re.search(r"\.Q\(\s*(\\\S+|\w+)\s*\)", instance.group(2))
        if not output:
            sys.exit(f"equiv_points: register {cell} has no plain Q net")
        name = output.group(1).lstrip("\\")
        names.append(f"{name}[{bit}]" if width > 1 else name)
    Path(args.out).write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
