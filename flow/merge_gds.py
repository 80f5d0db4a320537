#!/usr/bin/env python3
"""GDS of a routed level, with every cell defined once.

python3 flow/merge_gds.py --def DEF --tech LYT --lefs "LEF ..." --top NAME --out GDS [--allow-empty REGEX] SOURCE.gds ...

The level's own wires come from its DEF, and each cell master comes from the first source that
draws it. A later source that draws a cell again is compared with the first, and the merge stops
if the two differ.
"""

import argparse
import re
import sys

import klayout.db as db


def fail(text):
    print(f"merge_gds: FAIL {text}")
    sys.exit(1)


def outline(shape):
    """A shape's geometry, the same for a box and the polygon that draws it."""
    return f"text {shape.text}" if shape.is_text() else f"polygon {shape.polygon}"


def signature(layout, cell):
    """The cell's own geometry by GDS layer and its instances by master name, order-free."""
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes += [(info.layer, info.datatype, outline(shape)) for shape in cell.shapes(layer).each()]
    instances = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        instances.append((layout.cell(inst.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                          array.na, array.nb))
    return sorted(shapes), sorted(instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    # The technology names its LEF files relative to the flow's folder, so they are given here.
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lefs.split()
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")

    # The DEF reader draws every master from its LEF. Those views are emptied here and filled from
    # the sources, while the vias and fill that the DEF itself defines stay.
    drawn_by = {args.top: "DEF"}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            drawn_by[cell.name] = "DEF"
        else:
            cell.clear()

    for path in args.sources:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {source.dbu} um, the DEF {layout.dbu} um")
        for cell in source.each_cell():
            if layout.cell(cell.name) is None:
                layout.create_cell(cell.name)

        filled = same = 0
        for cell in source.each_cell():
            target = layout.cell(cell.name)
            if cell.name in drawn_by:
                if signature(layout, target) != signature(source, cell):
                    fail(f"cell {cell.name} is drawn differently by {drawn_by[cell.name]} and {path}")
                same += 1
                continue
            for layer in source.layer_indexes():
                if not cell.shapes(layer).is_empty():
                    target.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
            for inst in cell.each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = layout.cell(source.cell(inst.cell_index).name).cell_index()
                target.insert(array)
            drawn_by[cell.name] = path
            filled += 1
        print(f"merge_gds: {path}: {filled} cells taken, {same} drawn the same as before and skipped")

    # only the level's own tree is written
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        if cell.is_empty() or cell.name not in drawn_by:
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} is left empty, as allowed")
            else:
                empty.append(cell.name)
    if empty:
        fail(f"no source draws {len(empty)} cells, such as {sorted(empty)[:5]}")

    # Without time stamps the same inputs give the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: ok, {len(top.called_cells()) + 1} cells written to {args.out}")


if __name__ == "__main__":
    main()
