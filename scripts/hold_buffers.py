#!/usr/bin/env python3
"""Hold buffers as a share of the cell area of a saft layout DEF."""

import argparse
import os
import re
import sys

NOT_CELL_AREA = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def components(def_path):
    placed = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    placed.append((match.group(1), match.group(2)))
    if not placed:
        sys.exit(f"hold_buffers: no COMPONENTS in {def_path}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the instances that hold repair inserts")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share of the cell area, in percent")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--pending", help="open-items file whose row KEY may list a miss of the limit")
    parser.add_argument("--key", default="saft-hold-buffers", help="the row of --pending, a key without a colon")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    lefs = args.lef or ([f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"] if pdk else [])
    if not lefs:
        sys.exit("hold_buffers: no LEF given and PDK_ROOT is not set")
    sizes = lef_sizes(lefs)

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in components(args.def_file):
        if master.startswith("sky130_sram_") or NOT_CELL_AREA.match(master):
            continue
        if master not in sizes:
            sys.exit(f"hold_buffers: {master} of {name} is in no LEF")
        cell_area += sizes[master]
        if name.startswith(args.prefix):
            hold_area += sizes[master]
            hold_count += 1

    if cell_area == 0.0:
        sys.exit(f"hold_buffers: no standard cell in {args.def_file}")
    share = 100.0 * hold_area / cell_area
    print(f"hold buffers          {hold_count}")
    print(f"hold buffer area      {hold_area:.1f} um2")
    print(f"cell area             {cell_area:.1f} um2")
    print(f"share                 {share:.2f} % (limit {args.limit:g} %)")
    listed = ""
    if args.pending and os.path.exists(args.pending):
        with open(args.pending) as handle:
            for line in handle:
                name, _, reason = line.strip().partition(" ")
                if name == args.key:
                    listed = reason.strip() or "listed"
    if share >= args.limit and listed:
        print(f"hold_buffers: OPEN, the share is at or over the limit and listed ({listed})")
        return
    if share >= args.limit:
        print("hold_buffers: FAIL, the share is at or over the limit")
        sys.exit(1)
    if listed:
        print("hold_buffers: FAIL, the share is under the limit but listed as open")
        sys.exit(1)
    print("hold_buffers: PASS")


if __name__ == "__main__":
    main()
