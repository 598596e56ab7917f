#!/usr/bin/env python3
"""The kit's DRC deck on the areas of a block's GDS where the kit's SRAM macros lie.

Sign-off's drc takes the kit's macros as black boxes and does not check inside them. This check
stands in there: it cuts each macro's outline, grown by a margin, out of the streamed GDS with the
macros' layouts merged in, counts pin and fill shapes as metal, runs the kit's sky130A_mr.drc on the
cut (front end, back end and grid) and fails on every marker that touches a macro outline. Markers
wholly in the margin are left to sign-off's own drc and are printed, not counted.

    gds_drc.py run --gds final.gds --top saft --deck sky130A_mr.drc --out DIR [--threads N]
    gds_drc.py case --kind bad|pins --out FILE.gds   a small input for the check's own tests
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# li1 and met1 to met5: pin (16) and fill (28) shapes are merged into drawing (20)
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN, FILL, DRAWING = 16, 28, 20
MACRO_PREFIX = "sky130_sram_"


class CheckError(Exception):
    pass


def macro_outlines(layout, top):
    """The bounding box of each macro instance in the top cell, in database units, by instance."""
    outlines = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith(MACRO_PREFIX):
            outlines.append((cell.name, instance.cplx_trans * cell.bbox()))
    return outlines


def merge_metal(layout):
    """Add each metal's pin and fill shapes to its drawing layer, in every cell."""
    added = 0
    for number in METAL_LAYERS:
        drawing = layout.layer(number, DRAWING)
        for datatype in (PIN, FILL):
            source = layout.find_layer(number, datatype)
            if source is None:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(source)
                added += shapes.size()
                cell.shapes(drawing).insert(shapes)
    return added


def cut_layout(gds, top_name, margin_um, out_gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {gds}")
    outlines = macro_outlines(layout, top)
    if not outlines:
        raise CheckError(f"no instance of a {MACRO_PREFIX}* cell in {top_name}")
    added = merge_metal(layout)
    margin = int(round(margin_um / layout.dbu))
    cut_top = layout.create_cell(f"{top_name}_macro_areas")
    for _, box in outlines:
        piece = layout.clip(top.cell_index(), box.enlarged(margin, margin))
        cut_top.insert(db.CellInstArray(piece, db.Trans()))
    options = db.SaveLayoutOptions()
    options.add_cell(cut_top.cell_index())
    layout.write(out_gds, options)
    return cut_top.name, [(name, box.to_dtype(layout.dbu)) for name, box in outlines], added


def value_box(value):
    """The bounding box in um of a marker's geometry, in its cell's coordinates."""
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return db.DBox(value.text().position(), value.text().position())
    raise CheckError(f"marker value not understood: {value}")


def to_top(report, cell_id, seen=()):
    """Every transformation from a report cell to the report's top cell."""
    if cell_id in seen:
        raise CheckError("a loop in the report's cell references")
    cell = report.cell_by_id(cell_id)
    if cell is None:
        raise CheckError(f"report cell {cell_id} is not listed")
    references = list(cell.each_reference())
    if cell.name() == report.top_cell_name and not references:
        return [db.DCplxTrans()]
    if not references:
        raise CheckError(f"report cell {cell.name()} has no path to the top cell")
    paths = []
    for reference in references:
        for above in to_top(report, reference.parent_cell_id, seen + (cell_id,)):
            paths.append(above * reference.trans)
    return paths


def read_markers(lyrdb):
    """(rule, marker box in um in the top cell) of every item of a KLayout report database, once for
    each place of a marker's cell."""
    if not os.path.isfile(lyrdb):
        raise CheckError(f"no report {lyrdb}")
    report = rdb.ReportDatabase("")
    try:
        report.load(lyrdb)
    except RuntimeError as error:
        raise CheckError(f"report {lyrdb} can't be read: {error}")
    markers = []
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        values = list(item.each_value())
        if category is None or not values:
            raise CheckError(f"report {lyrdb}: an item without a rule or a value")
        box = value_box(values[0])
        for trans in to_top(report, item.cell_id()):
            markers.append((category.name(), trans * box))
    return markers


def run(args):
    os.makedirs(args.out, exist_ok=True)
    cut_gds = os.path.join(args.out, "macro_areas.gds")
    lyrdb = os.path.join(args.out, "drc.lyrdb")
    log = os.path.join(args.out, "drc.log")
    for path in (lyrdb, log):
        if os.path.exists(path):
            os.remove(path)
    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    cut_top, outlines, added = cut_layout(args.gds, args.top, args.margin, cut_gds)
    print(f"gds_drc: {len(outlines)} macro outlines of {args.gds}, grown by {args.margin:g} um; "
          f"{added} pin and fill shapes counted as metal")
    command = [args.klayout, "-b", "-rd", f"input={os.path.abspath(cut_gds)}", "-rd", f"top_cell={cut_top}",
               "-rd", f"report={os.path.abspath(lyrdb)}", "-rd", "feol=1", "-rd", "beol=1", "-rd", "offgrid=1",
               "-rd", f"thr={args.threads}", "-r", args.deck]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"klayout exited {status}, log in {log}")
    with open(log) as handle:
        text = handle.read()
    if "END: 70/44 (via3)" not in text or "ERROR" in text:
        raise CheckError(f"the deck did not run through its via3 rules, log in {log}")
    markers = read_markers(lyrdb)
    counted = {}
    margin_only = {}
    for category, box in markers:
        inside = [name for name, outline in outlines if outline.touches(box)]
        target = counted if inside else margin_only
        target.setdefault(category, []).append(box)
    for name, outline in outlines:
        print(f"  {name} at ({outline.left:.3f}, {outline.bottom:.3f}) to ({outline.right:.3f}, {outline.top:.3f}) um")
    if margin_only:
        # most of these lie on the cut's own edges, where shapes were cut short
        rules = ", ".join(f"{category} {len(margin_only[category])}" for category in sorted(margin_only))
        print(f"  not counted, wholly in the margin and left to sign-off's drc: {rules}")
    total = sum(len(boxes) for boxes in counted.values())
    for category in sorted(counted):
        boxes = counted[category]
        places = "; ".join(f"({box.left:.3f}, {box.bottom:.3f})" for box in boxes[:3])
        print(f"  {category}: {len(boxes)} markers, at {places} um")
    if total:
        print(f"gds_drc: FAIL, {total} markers of {len(counted)} rules on the macro outlines")
        return 1
    print(f"gds_drc: PASS, no marker on the {len(outlines)} macro outlines")
    return 0


def make_case(args):
    """A small stand-in macro, a cell named like the kit's SRAMs with a met3 and met4 pad joined by a
    4 by 4 via3 array at its lower left and an outline of 8 um, placed in a top cell. 'bad' lays the
    top's own 4 by 4 array 0.08 um off over the macro's, as the supply grid had done at the SRAMs' ring
    corners. 'pins' puts a clean via3 inside the outline, clear of the macro's metal, with its met3 and
    met4 drawn as pin shapes alone: it passes only when pins are counted as metal."""
    layout = db.Layout()
    layout.dbu = 0.001
    um = lambda value: int(round(value / layout.dbu))
    via3, boundary = layout.layer(70, 44), layout.layer(235, 4)
    met3, met4 = layout.layer(70, DRAWING), layout.layer(71, DRAWING)
    macro = layout.create_cell(f"{MACRO_PREFIX}case")
    macro.shapes(boundary).insert(db.Box(0, 0, um(8.0), um(8.0)))
    macro.shapes(met3).insert(db.Box(um(0.5), um(0.5), um(2.7), um(2.7)))
    macro.shapes(met4).insert(db.Box(um(0.5), um(0.5), um(2.7), um(2.7)))

    def array(cell, x0, y0):
        for i in range(4):
            for j in range(4):
                cell.shapes(via3).insert(db.Box(x0 + i * um(0.4), y0 + j * um(0.4),
                                                x0 + i * um(0.4) + um(0.2), y0 + j * um(0.4) + um(0.2)))

    array(macro, um(0.9), um(0.9))
    top = layout.create_cell("case")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(um(10.0), um(10.0)))))
    if args.kind == "bad":
        array(top, um(10.98), um(10.98))
        top.shapes(met3).insert(db.Box(um(10.5), um(10.5), um(12.8), um(12.8)))
        top.shapes(met4).insert(db.Box(um(10.5), um(10.5), um(12.8), um(12.8)))
    else:
        pin3, pin4 = layout.layer(70, PIN), layout.layer(71, PIN)
        top.shapes(via3).insert(db.Box(um(15.0), um(15.0), um(15.2), um(15.2)))
        top.shapes(pin3).insert(db.Box(um(14.6), um(14.6), um(15.6), um(15.6)))
        top.shapes(pin4).insert(db.Box(um(14.6), um(14.6), um(15.6), um(15.6)))
    layout.write(args.out)
    print(f"gds_drc: case {args.kind} in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    check.add_argument("--gds", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--deck", required=True, help="the kit's sky130A_mr.drc")
    check.add_argument("--out", required=True)
    check.add_argument("--margin", type=float, default=5.0, help="um around each macro outline")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--klayout", default="klayout")
    case = commands.add_parser("case")
    case.add_argument("--kind", choices=["bad", "pins"], required=True)
    case.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args) if args.command == "run" else make_case(args)
    except CheckError as error:
        print(f"gds_drc: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
