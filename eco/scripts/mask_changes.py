#!/usr/bin/env python3
"""Mask changes between two GDS of the top

Compares two releases layer by layer: the cells placed in the top (every base layer and every layer drawn
inside a cell) as a list of names and places, and the top's own wires and vias as the area of their
exclusive-or on each GDS layer. Prints a table and the list of layers that changed, and fails where a layer
named as held changed or where any placed cell differs.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Name of each GDS layer and datatype from the kit's layer properties, a drawn layer by its mask"""
    names = {}
    with open(path) as properties:
        text = properties.read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name[:-len(".drawing")] if name.endswith(".drawing") else name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def placed_cells(layout, top, via_pattern):
    cells = []
    for instance in top.each_inst():
        name = instance.cell.name
        if not re.match(via_pattern, name):
            cells.append((name, str(instance.dcplx_trans), instance.size()))
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
    parser.add_argument("--held", default="", help="masks that must not change")
    parser.add_argument("--via-cells", default=r"^VIA_", help="pattern of the via cells that the wires place")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    held = set(args.held.split())
    old_layout, old_top = read(args.old)
    new_layout, new_top = read(args.new)
    print(f"masks: comparing {args.new} with {args.old}", flush=True)

    # Cells as placed: equal lists mean equal base layers and cell layers
    old_cells = placed_cells(old_layout, old_top, args.via_cells)
    new_cells = placed_cells(new_layout, new_top, args.via_cells)
    cells_differ = len(set(old_cells) ^ set(new_cells))
    print(f"masks: {len(new_cells)} cells placed, {cells_differ} placements differ", flush=True)

    # Wires and vias of the top, layer by layer
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in layout.layer_infos()})
    rows = []
    for layer, datatype in layers:
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                shapes = db.RecursiveShapeIterator(layout, top, index)
                shapes.max_depth = 1
                shapes.unselect_all_cells()
                shapes.select_cells([cell.cell_index() for cell in layout.each_cell()
                                     if cell.cell_index() == top.cell_index() or re.match(args.via_cells, cell.name)])
                region.insert(shapes)
            regions.append(region.merged())
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        dbu = new_layout.dbu
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        rows.append((name, layer, datatype, added.count(), added.area() * dbu * dbu, removed.count(),
                     removed.area() * dbu * dbu))
        print(f"masks: {name} ({layer}/{datatype}) compared", flush=True)

    changed = [row[0] for row in rows if row[3] or row[5]]
    broken = sorted(held & set(changed))
    with open(args.out, "w") as out:
        out.write(f"{'mask':<22} {'GDS':>7} {'added':>7} {'um2':>10} {'removed':>8} {'um2':>10}\n")
        for name, layer, datatype, added, added_area, removed, removed_area in rows:
            out.write(f"{name:<22} {layer:>3}/{datatype:<3} {added:>7} {added_area:>10.3f} {removed:>8} "
                      f"{removed_area:>10.3f}\n")
        out.write(f"cells placed: {len(new_cells)}, placements that differ: {cells_differ}\n")
        out.write("masks changed: " + (" ".join(changed) if changed else "none") + "\n")
    print(f"masks changed: {' '.join(changed) if changed else 'none'}")
    if cells_differ or broken:
        print(f"MASK CHECK FAIL: {cells_differ} placements differ, held masks changed: {' '.join(broken) or 'none'}")
        return 1
    print(f"MASK CHECK PASS: no placement differs, held masks unchanged ({' '.join(sorted(held))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
