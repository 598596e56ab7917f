#!/usr/bin/env python3
"""List the GDS layers that differ between two layouts inside a window."""
import argparse
import sys

import klayout.db as db

# sky130 drawing layers of the interconnect, and the six that a metal-only change may draw on
NAMES = {(67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
         (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5"}
CHANGE = {"mcon", "met1", "via", "met2", "via2", "met3"}


def region(layout, top, index, box):
    shapes = db.Region(top.begin_shapes_rec_touching(index, box))
    shapes.merge()
    return shapes & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_masks: no cell {args.top} in {path}")
        layouts.append((layout, top))
    box = db.Box(*(round(value / layouts[0][0].dbu) for value in args.box))

    keys = set()
    for layout, _ in layouts:
        keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    lines, changed = [], []
    for key in sorted(keys):
        parts = []
        for layout, top in layouts:
            index = layout.find_layer(*key)
            parts.append(region(layout, top, index, box) if index is not None else db.Region())
        difference = parts[0] ^ parts[1]
        if difference.is_empty():
            continue
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        changed.append(name)
        lines.append(f"  {name:6} {key[0]}/{key[1]}  {difference.count():6d} polygons, {difference.area() * layouts[0][0].dbu ** 2:10.3f} um2")
    held = [name for name in changed if name not in CHANGE]
    text = [f"layers that differ in {' '.join(f'{v:g}' for v in args.box)}: {len(changed)}"] + lines
    text.append("held layers that differ: " + (" ".join(held) if held else "none"))
    open(args.out, "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    if held:
        sys.exit(1)


if __name__ == "__main__":
    main()
