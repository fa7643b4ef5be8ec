#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# ASAP7 routing metal and via layers, by GDS layer number. Every other layer (wells, fins, gates, active,
# contacts, cell boundaries) is a base layer.
METAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
                21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}


def layer_name(info):
    name = METAL_LAYERS.get(info.layer)
    return f"{name} ({info.layer}/{info.datatype})" if name else f"{info.layer}/{info.datatype}"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--metal-only", action="store_true", help="fail if a base layer differs")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit(f"error: {path} has no cell {args.top}")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("error: the two files have different database units")

    # BASE LAYERS
    # Cells sit in the top cell as instances of the kit's cell layouts, and the base layers are drawn
    # only inside them. The base is unchanged when the same cells stand at the same places.
    placed = []
    for layout in layouts:
        cells = set()
        for instance in layout.cell(args.top).each_inst():
            name = instance.cell.name
            if not name.startswith("VIA"):
                cells.add((name, str(instance.dcplx_trans)))
        placed.append(cells)
    added = placed[1] - placed[0]
    removed = placed[0] - placed[1]
    print(f"cell instances: base {len(placed[0])}, revision {len(placed[1])}, added {len(added)}, "
          f"removed or moved {len(removed)}")
    for name, where in sorted(added)[:5]:
        print(f"  added {name} at {where}")
    for name, where in sorted(removed)[:5]:
        print(f"  removed or moved {name} at {where}")

    # ROUTING LAYERS
    # The top cell's own wires and its via instances, without the cells, are compared layer by layer.
    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    # A mask is made from the merged layer, cells included: a via pad that lies inside a cell's pin
    # changes the top cell's shapes but not the mask. Where the top cells differ, the merged layer of
    # both files is compared around each difference.
    changed = []
    dbu = layouts[0].dbu
    print(f"{'layer':<16} {'base shapes':>12} {'revision shapes':>16} {'changed area um2':>17} {'mask area um2':>14}")
    for key in sorted(infos):
        regions = []
        for layout in layouts:
            index = layout.find_layer(infos[key])
            if index is None:
                regions.append(db.Region())
                continue
            iterator = layout.cell(args.top).begin_shapes_rec(index)
            iterator.unselect_cells("*_ASAP7_75t_*")
            regions.append(db.Region(iterator))
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        mask_area = 0.0
        if not difference.is_empty():
            around = db.Region([box.enlarged(200, 200) for box in (polygon.bbox() for polygon in difference.merged().each())]).merged()
            merged = []
            for layout in layouts:
                index = layout.find_layer(infos[key])
                if index is None:
                    merged.append(db.Region())
                    continue
                merged.append((db.Region(layout.cell(args.top).begin_shapes_rec(index)) & around).merged())
            mask_area = (merged[0] ^ merged[1]).area() * dbu * dbu
        name = layer_name(infos[key])
        print(f"{name:<16} {regions[0].count():>12} {regions[1].count():>16} {area:>17.4f} {mask_area:>14.4f}")
        if mask_area > 0:
            changed.append(name)
        elif not difference.is_empty():
            print(f"  {name}: the top cell's shapes differ, but only inside the cells' own shapes")
    base_changed = [name for name in changed if not name[0] in "MV"]
    if added or removed:
        base_changed.append(f"{len(added)} cell instances added, {len(removed)} removed or moved")

    print("changed layers: " + (", ".join(changed) if changed else "none"))
    routing_masks = sorted({name.split()[0] for name in changed if name[0] in "MV"})
    print(f"routing masks changed: {len(routing_masks)} ({', '.join(routing_masks) or 'none'})")
    if args.metal_only:
        if base_changed:
            print("FAILED: base layers changed: " + ", ".join(base_changed))
            sys.exit(1)
        if not changed:
            print("FAILED: the two files are the same on every layer")
            sys.exit(1)
        print("metal-only change: passed")


if __name__ == "__main__":
    main()
