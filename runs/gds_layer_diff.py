"""Layers and cell placements that differ between two GDS files of idetx.

Usage: $PYTHON_EXE runs/gds_layer_diff.py BASE.gds CHANGED.gds

Compares the top cell's own shapes layer by layer (XOR), the placed cells
(name and transformation, vias aside) and the via instances by kind. Written
for the run record of the metal-only change of release 1.4; a report, not a
pass or fail check.
"""
import sys
from collections import Counter

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, changed = db.Layout(), db.Layout()
    base.read(sys.argv[1])
    changed.read(sys.argv[2])
    top_base, top_changed = base.top_cell(), changed.top_cell()

    # shapes of the top cell, layer by layer
    layers = {}
    for layout, slot in ((base, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[slot] = index
    dbu2 = base.dbu * base.dbu
    for key in sorted(layers):
        index_base, index_changed = layers[key]
        region_base = db.Region(top_base.shapes(index_base)) if index_base is not None else db.Region()
        region_changed = db.Region(top_changed.shapes(index_changed)) if index_changed is not None else db.Region()
        xor = region_base ^ region_changed
        if not xor.is_empty():
            print(f"layer {key[0]}/{key[1]}: {xor.count()} polygons differ, {xor.area() * dbu2:.3f} um2")

    # placed cells and vias
    def placements(top):
        cells, vias = Counter(), Counter()
        for inst in top.each_inst():
            name = inst.cell.name
            (vias if "via" in name.lower() else cells)[(name, inst.trans.to_s())] += 1
        return cells, vias

    cells_base, vias_base = placements(top_base)
    cells_changed, vias_changed = placements(top_changed)
    same = cells_base == cells_changed
    print(f"placed cells: {sum(cells_base.values())} and {sum(cells_changed.values())}, "
          f"{'equal' if same else 'different'} in name and place")
    for label, diff in (("added", vias_changed - vias_base), ("removed", vias_base - vias_changed)):
        kinds = Counter(name for name, _ in diff.elements())
        print(f"vias {label}: {sum(diff.values())} " + " ".join(f"{k}={n}" for k, n in sorted(kinds.items())))


if __name__ == "__main__":
    main()
