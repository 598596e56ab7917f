#!/usr/bin/env python3
"""Where a global route's congestion lies beside the SRAM banks, and which clock nets of the SRAM read registers pass it."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")


def read_clocks(path):
    mean = None
    macros = {}
    registers = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "mean":
            mean = float(fields[1])
        elif fields[0] == "macro":
            macros[fields[1]] = tuple(float(value) for value in fields[2:6])
        elif fields[0] == "register":
            registers[fields[1].replace("\\", "")] = (float(fields[2]), fields[3:])
        else:
            sys.exit(f"grade_congestion: unread line in {path}: {line.strip()}")
    if mean is None or not macros or not registers:
        sys.exit(f"grade_congestion: {path} lacks the mean, the macros or the registers")
    return mean, macros, registers


def box_of(macros, prefix):
    boxes = [box for name, box in macros.items() if name.startswith(prefix)]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), boxes


def region(x, y, curve, trace):
    (cx0, cy0, cx1, cy1), curve_boxes = curve
    (tx0, ty0, tx1, ty1), trace_boxes = trace
    inside = lambda box: box[0] <= x <= box[2] and box[1] <= y <= box[3]
    if inside((cx0, cy0, cx1, cy1)):
        columns = sorted({(box[0], box[2]) for box in curve_boxes})
        if any(left[1] < x < right[0] for left, right in zip(columns, columns[1:])):
            return "between the curve bank columns"
        return "between the curve bank rows"
    if inside((tx0, ty0, tx1, ty1)):
        return "between the trace banks"
    if y < ty0 and x >= tx0:
        return "south of the trace banks"
    if y <= cy0 and x < tx0:
        return "west of the trace banks"
    if ty1 < y < cy0:
        return "between the trace banks and the curve banks"
    if x > cx1 and y >= cy0:
        return "east of the curve banks"
    if x < cx0:
        return "west of the curve banks"
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("clocks", help="read_clocks.txt of flow/grade_report.tcl")
    parser.add_argument("congestion", help="the global router's congestion report")
    args = parser.parse_args()

    mean, macros, registers = read_clocks(args.clocks)
    curve = box_of(macros, "u_curve")
    trace = box_of(macros, "u_trace")
    text = open(args.congestion).read()
    entries = ENTRY.findall(text)
    if not entries and "violation type" in text:
        sys.exit("grade_congestion: unread congestion report")

    gcells = collections.Counter()
    tracks = collections.Counter()
    listed = collections.Counter()
    for _, sources, _, _, over, x0, y0, x1, y1 in entries:
        place = region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, curve, trace)
        gcells[place] += 1
        tracks[place] += int(over)
        for net in re.findall(r"net:(\S+)", sources):
            listed[net.replace("\\", "")] += 1

    print(f"{len(entries)} congested gcells, {sum(tracks.values())} tracks over the adjusted capacity")
    for place, count in gcells.most_common():
        print(f"  {place:46} {count:5d} gcells {tracks[place]:5d} tracks")

    for bank in ("u_curve", "u_trace"):
        members = {name: value for name, value in registers.items() if name.startswith(bank)}
        late = [arrival - mean for arrival, _ in members.values()]
        leaves = {chain[0] for _, chain in members.values()}
        print(f"{bank} read registers: {len(members)}, clock arrival {min(late):+.3f} to {max(late):+.3f} ns "
              f"from the mean of {mean:.3f} ns, mean {sum(late) / len(late):+.3f}")
        crowded = sum(1 for leaf in leaves if listed[leaf])
        print(f"  leaf nets {len(leaves)}, {crowded} of them in congested gcells")
        above = collections.Counter()
        for _, chain in members.values():
            for level, net in enumerate(chain):
                if listed[net]:
                    above[(level, net)] += 1
        for (level, net), count in sorted(above.items()):
            print(f"  {net} ({level} above the register) in {listed[net]} congested gcells, over {count} registers")


if __name__ == "__main__":
    main()
