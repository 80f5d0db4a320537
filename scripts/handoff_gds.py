#!/usr/bin/env python3
"""Checks of the two GDS views: python3 scripts/handoff_gds.py PARTITION_GDS TOP_GDS TOP_DEF

- the partition's GDS has the one top cell trk_cluster, the top's the one top cell trk_top;
- the top holds the partition four times, each where and as the top's DEF places it;
- the partition in the top's GDS is merged: its cell tree and the shapes of every cell in it equal
  the partition's own GDS (an abstract or empty cell would differ).
Ends with 'handoff_gds: ok' or 'handoff_gds: FAIL ...' and exit 1.
"""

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


def tree(layout, name):
    """{cell name: {layer: set of shapes}} of a cell and every cell below it, and the number of shapes
    that repeat another of their cell and layer."""
    cell = layout.cell(name)
    found = {}
    repeats = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            shapes = [str(shape) for shape in child.shapes(layer).each()]
            if shapes:
                layers[str(layout.get_info(layer))] = set(shapes)
                repeats += len(shapes) - len(layers[str(layout.get_info(layer))])
        found[child.name] = layers
    return found, repeats


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_gds.py PARTITION_GDS TOP_GDS TOP_DEF")
    partition_gds, top_gds, top_def = sys.argv[1:]
    partition = read(partition_gds, "trk_cluster")
    top = read(top_gds, "trk_top")
    misses = 0

    if top.cell("trk_cluster") is None:
        fail(f"{top_gds} has no trk_cluster cell")
    own, own_repeats = tree(partition, "trk_cluster")
    merged, merged_repeats = tree(top, "trk_cluster")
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
    # Cells that both levels use can be merged twice into the top; the copies lie on each other.
    for label, count in (("partition's", own_repeats), ("top's", merged_repeats)):
        if count:
            print(f"handoff_gds: NOTE the {label} GDS repeats {count} shapes in cells under trk_cluster,"
                  " each on an equal shape of its cell and layer")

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
