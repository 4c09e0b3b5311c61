#!/usr/bin/env python3
"""Compare two GDS files layer by layer over the top cell's whole hierarchy."""

import argparse
import sys
import time

import klayout.db as kdb

# Layers below M1 in the kit's layer map (asap7.lyp and the DRC deck's inputs): wells, fin, gate,
# dummy poly, gate cut, active, the n and p selects, LIG, LISD, V0, SDT, the Vt implants and the
# SRAM marker layers. Every datatype of these layers is a base layer.
BASE_LAYERS = [1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110]
METAL_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def read_layout(path, top_name):
    """Read a GDS file and return the layout and its top cell."""
    print(f"compare_gds_layers: reading {path}", flush=True)
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    print(f"compare_gds_layers: {path}: top cell {top.name}, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers", flush=True)
    return layout, top


def layer_region(layout, top, layer, datatype, store):
    """Return the shapes of one layer under the top cell as a deep region, or an empty one."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


def cell_texts(layout, layer, datatype):
    """Return each cell's texts on one layer, by cell name."""
    index = layout.find_layer(layer, datatype)
    texts = {}
    if index is None:
        return texts
    for cell in layout.each_cell():
        found = sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(kdb.Shapes.STexts))
        if found:
            texts[cell.name] = found
    return texts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("reference", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--top", help="top cell name (default: the single top cell)")
    parser.add_argument("--base", default=",".join(str(layer) for layer in BASE_LAYERS),
                        help="comma-separated GDS layer numbers that must be equal (default: the kit's layers below M1)")
    parser.add_argument("--threads", type=int, default=4, help="threads for the comparison (default 4)")
    arguments = parser.parse_args()

    started = time.time()
    try:
        base = {int(layer) for layer in arguments.base.split(",") if layer.strip()}
        reference, reference_top = read_layout(arguments.reference, arguments.top)
        changed, changed_top = read_layout(arguments.changed, arguments.top or reference_top.name)
        if reference_top.name != changed_top.name:
            raise ValueError(f"top cells differ: {reference_top.name} and {changed_top.name}")
    except Exception as error:
        print(f"  FAIL  cannot read the input: {error}")
        print("compare_gds_layers: FAIL")
        return 2

    # Compare the merged shapes of each layer
    # Deep regions keep the hierarchy, so the slices and standard cells are compared once per cell
    # variant rather than once per placement.
    layers = sorted({(info.layer, info.datatype) for layout in (reference, changed)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    missing_base = sorted(layer for layer in base if not any(layer == found for found, _ in layers))
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    differing_base = []
    differing_other = []
    print(f"compare_gds_layers: {'layer':>8s} {'kind':6s} {'reference':>10s} {'changed':>10s}  result")
    for layer, datatype in layers:
        before = layer_region(reference, reference_top, layer, datatype, store)
        after = layer_region(changed, changed_top, layer, datatype, store)
        difference = before ^ after
        equal = difference.is_empty()
        result = "equal" if equal else f"DIFFERS, {difference.count()} polygons, {difference.area() / 1e6:.3f} um2"

        # Compare the labels cell by cell, since regions hold no texts
        texts_before = cell_texts(reference, layer, datatype)
        texts_after = cell_texts(changed, layer, datatype)
        if texts_before != texts_after:
            cells = sorted(name for name in set(texts_before) | set(texts_after)
                           if texts_before.get(name) != texts_after.get(name))
            result = ("" if equal else result + ", ") + f"texts differ in {' '.join(cells[:5])}"
            equal = False
        kind = "base" if layer in base else "metal" if layer in METAL_LAYERS else "other"
        print(f"compare_gds_layers: {layer:>5d}/{datatype:<3d} {kind:6s} {before.hier_count():>10d} {after.hier_count():>10d}  {result}",
              flush=True)
        if not equal:
            (differing_base if layer in base else differing_other).append(f"{layer}/{datatype}")

    print(f"compare_gds_layers: {len(layers)} layers compared in {time.time() - started:.0f} s")
    print(f"compare_gds_layers: layers that differ: {' '.join(differing_base + differing_other) or 'none'}")
    if missing_base:
        print(f"compare_gds_layers: base layers in neither file: {' '.join(str(layer) for layer in missing_base)}")
    if differing_base:
        print(f"  FAIL  base layers differ: {' '.join(differing_base)}")
        print("compare_gds_layers: FAIL")
        return 1
    print("  PASS  every base layer is equal")
    print("compare_gds_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
