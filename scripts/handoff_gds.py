#!/usr/bin/env python3
"""Checks of the two GDS views: python3 scripts/handoff_gds.py PARTITION_GDS TOP_GDS TOP_DEF KIT_GDS ...

- the partition's GDS has the one top cell trk_cluster, the top's the one top cell trk_top;
- the top holds the partition four times, each where and as the top's DEF places it;
- the partition in the top's GDS is merged: its cell tree and the shapes of every cell in it equal
  the partition's own GDS (an abstract or empty cell would differ);
- no cell of either file repeats a shape on its layer, except where the kit's own cell draws it
  so: each kit cell must hold exactly the kit's shapes, and those repeats are listed apart.
Ends with 'handoff_gds: ok' or 'handoff_gds: FAIL ...' and exit 1.
"""

import collections
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_pins import ORIENTATIONS, top_instances  # noqa: E402

# GDS transforms of the DEF orientations, as KLayout names them
GDS_ROTATIONS = {"R0": "r0", "MX": "m0", "MY": "m90", "R180": "r180"}


def fail(text):
    print(f"handoff_gds: FAIL {text}")
    sys.exit(1)


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path} has top cells {tops}, not {top} alone")
    return layout


def outline(shape):
    """A shape's geometry, the same for a box and the polygon that draws it."""
    return f"text {shape.text}" if shape.is_text() else f"polygon {shape.polygon}"


def cell_shapes(layout, cell):
    """{layer: Counter of geometries} of one cell's own shapes."""
    layers = {}
    for layer in layout.layer_indexes():
        shapes = collections.Counter(outline(shape) for shape in cell.shapes(layer).each())
        if shapes:
            layers[str(layout.get_info(layer))] = shapes
    return layers


def tree(layout, name):
    """{cell name: {layer: Counter of shapes}} of a cell and every cell below it."""
    cell = layout.cell(name)
    return {layout.cell(index).name: cell_shapes(layout, layout.cell(index))
            for index in [cell.cell_index()] + list(cell.called_cells())}


def kit_cells(paths):
    found = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            if cell.name in found:
                fail(f"kit cell {cell.name} is drawn by two kit files")
            found[cell.name] = cell_shapes(layout, cell)
    return found


def repeats(layers):
    return sum(count - 1 for shapes in layers.values() for count in shapes.values())


def check_repeats(label, cells, kit):
    """Misses for shapes that a cell holds more or less often than its source draws them; the kit's
    own repeats are listed apart."""
    kit_drawn = {}
    differ = {}
    extra = {}
    for name, layers in sorted(cells.items()):
        if name not in kit:
            if repeats(layers):
                extra[name] = repeats(layers)
        elif layers == kit[name]:
            if repeats(layers):
                kit_drawn[name] = repeats(layers)
        else:
            more = sum(max(0, count - kit[name].get(layer, {}).get(shape, 0))
                       for layer, shapes in layers.items() for shape, count in shapes.items())
            fewer = sum(max(0, count - layers.get(layer, {}).get(shape, 0))
                        for layer, shapes in kit[name].items() for shape, count in shapes.items())
            differ[name] = (more, fewer)

    misses = 0
    if differ:
        print(f"handoff_gds: MISS the {label} GDS draws {len(differ)} kit cells unlike the kit,"
              f" with {sum(more for more, _ in differ.values())} shapes more and"
              f" {sum(fewer for _, fewer in differ.values())} fewer in all, such as"
              f" {', '.join(f'{name} (+{more} -{fewer})' for name, (more, fewer) in list(differ.items())[:4])}")
        misses += 1
    if extra:
        print(f"handoff_gds: MISS the {label} GDS repeats {sum(extra.values())} shapes in {len(extra)} cells of its own,"
              f" such as {', '.join(f'{name} ({count})' for name, count in list(extra.items())[:4])}")
        misses += 1
    if not misses:
        print(f"handoff_gds: the {label} GDS draws its {len(cells)} cells once, every kit cell exactly as the kit")
    if kit_drawn:
        print(f"handoff_gds: NOTE the {label} GDS keeps {sum(kit_drawn.values())} repeated shapes as the kit draws them,"
              f" in {len(kit_drawn)} kit cells: {', '.join(f'{name} {count}' for name, count in kit_drawn.items())}")
    return misses


def main():
    if len(sys.argv) < 5:
        fail("usage: handoff_gds.py PARTITION_GDS TOP_GDS TOP_DEF KIT_GDS ...")
    partition_gds, top_gds, top_def = sys.argv[1:4]
    kit = kit_cells(sys.argv[4:])
    partition = read(partition_gds, "trk_cluster")
    top = read(top_gds, "trk_top")
    misses = 0

    if top.cell("trk_cluster") is None:
        fail(f"{top_gds} has no trk_cluster cell")
    own = tree(partition, "trk_cluster")
    merged = tree(top, "trk_cluster")
    shapes = sum(sum(len(shapes) for shapes in layers.values()) for layers in own.values())
    if not shapes:
        fail(f"{partition_gds} has no shapes under trk_cluster")
    if own != merged:
        differ = sorted(name for name in set(own) | set(merged) if own.get(name) != merged.get(name))
        print(f"handoff_gds: MISS trk_cluster in the top differs from the partition's GDS in {len(differ)} cells,"
              f" such as {differ[:5]}")
        misses += 1
    else:
        print(f"handoff_gds: trk_cluster in the top has the shapes of the partition's GDS: {len(own)} cells,"
              f" {shapes} distinct shapes")
    misses += check_repeats("partition's", own, kit)
    misses += check_repeats("top's", tree(top, "trk_top"), kit)

    instances, units, _ = top_instances(top_def, "trk_cluster")
    master = top.cell("trk_cluster")
    width = master.bbox().width() * top.dbu
    height = master.bbox().height() * top.dbu
    placed = {}
    for inst in top.cell("trk_top").each_inst():
        if inst.cell.name == "trk_cluster":
            placed[(round(inst.dcplx_trans.disp.x, 3), round(inst.dcplx_trans.disp.y, 3), str(inst.trans).split()[0])] = inst
    if len(placed) != len(instances):
        print(f"handoff_gds: MISS the top's GDS has {len(placed)} trk_cluster instances, its DEF {len(instances)}")
        misses += 1
    for name, (x, y, orient) in sorted(instances.items()):
        orientation = ORIENTATIONS.get(orient)
        if orientation is None:
            fail(f"{name} sits in DEF orientation {orient}")
        # the DEF gives the lower left corner of the placed outline, the GDS the moved origin
        dx = x / units + (width if orientation in ("MY", "R180") else 0)
        dy = y / units + (height if orientation in ("MX", "R180") else 0)
        key = (round(dx, 3), round(dy, 3), GDS_ROTATIONS[orientation])
        if key in placed:
            print(f"handoff_gds: {name} {orientation} at ({x / units:.3f}, {y / units:.3f}) um in the GDS as in the DEF")
        else:
            print(f"handoff_gds: MISS {name} {orientation}: no GDS instance {key}; the GDS has {sorted(placed)}")
            misses += 1

    if misses:
        fail(f"{misses} misses")
    print("handoff_gds: ok")


if __name__ == "__main__":
    main()
