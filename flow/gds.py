"""Stream the final DEF to GDS with the cell and SRAM layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def layer_table(options):
    """GDS layer and datatype of each named layer in the kit's LEF/DEF layer map."""
    table = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        name, _, target = line.partition(" : ")
        layer, _, datatype = target.partition("/")
        if layer.isdigit() and datatype.isdigit():
            table[name.strip()] = (int(layer), int(datatype))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layers = layer_table(options)

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # the cells keep their names and take their contents from the layouts.
    # The SRAM layouts share their bit cells, which are read once.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
    )
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

    # the DEF's pins come on the pin datatype alone, so their metal is copied
    # to the drawing datatype, or wires that end on a pin stop short of it
    copied = 0
    for name in METALS:
        pin_index = layout.find_layer(*layers[f"{name}.pin"])
        if pin_index is None:
            continue
        drawing_index = layout.layer(*layers[f"{name}.drawing"])
        for shape in top.shapes(pin_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing_index).insert(shape)
            copied += 1

    for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"gds: {args.out}, {len(list(top.called_cells()))} cells under {args.top}, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
