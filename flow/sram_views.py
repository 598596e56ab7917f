#!/usr/bin/env python3
"""Write the run-time copy of an SRAM timing view with one transition limit on every data and control input."""
import argparse
import re
import sys

GROUP = re.compile(r"^\s*(bus|pin)\s*\(\s*([A-Za-z_]+[0-9]*)\s*\)\s*\{")
LIMIT = re.compile(r"^\s*max_transition\s*:\s*[0-9.]+\s*;\s*$")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*input\s*;")


def rewrite(lines, names, limit):
    out = []
    depth = 0
    cell_depth = None
    group = None
    group_depth = None
    changed = {}
    for line in lines:
        if cell_depth is None and re.match(r"^\s*cell\s*\(", line):
            cell_depth = depth + 1
        match = GROUP.match(line)
        if match and cell_depth is not None and depth == cell_depth and match.group(2) in names:
            group = match.group(2)
            group_depth = depth + 1
        keep = True
        if group is not None and depth == group_depth:
            if LIMIT.match(line):
                keep = False
            direction = DIRECTION.match(line)
            if direction:
                out.append(line)
                out.append(f"{direction.group(1)}max_transition : {limit} ;\n")
                changed[group] = changed.get(group, 0) + 1
                keep = False
        if keep:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth < group_depth:
            group = None
            group_depth = None
    return out, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, required=True, help="transition limit in ns")
    parser.add_argument("--inputs", nargs="+", required=True, help="pin or bus names, such as addr0 csb1")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    out, changed = rewrite(lines, set(args.inputs), args.limit)
    missing = [name for name in args.inputs if changed.get(name) != 1]
    if missing:
        print(f"sram_views: no single input group for {' '.join(missing)} in {args.source}")
        return 1
    with open(args.out, "w") as copy:
        copy.writelines(out)
    print(f"sram_views: {len(changed)} input groups held to {args.limit} ns in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
