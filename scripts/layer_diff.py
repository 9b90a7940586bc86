#!/usr/bin/env python3
# Layer changes between two layouts

import argparse
import sys

import klayout.db as db


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layer_diff: {path} has no single top cell")
    return layout, top


def shapes_by_layer(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = set()
        for shape in top.shapes(index).each():
            items.add(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape))
        if items:
            shapes[(info.layer, info.datatype)] = items
    return shapes


def instances(layout, top):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--map", required=True, help="the kit's layer map, name layer datatype per line")
    parser.add_argument("--allow", nargs="+", help="fail unless only these layers, by the map's names, changed")
    args = parser.parse_args()

    # Name the layers as the kit does
    names = {}
    for line in open(args.map):
        fields = line.split()
        if len(fields) >= 4 and fields[2].isdigit() and fields[3].isdigit() and not line.startswith("#"):
            names.setdefault((int(fields[2]), int(fields[3])), fields[0])

    base_layout, base_top = read_top(args.base)
    changed_layout, changed_top = read_top(args.changed)

    # Compare the standard cells and macros, which carry every front-end shape
    base_instances = set(instances(base_layout, base_top))
    changed_instances = set(instances(changed_layout, changed_top))
    differ = base_instances ^ changed_instances
    cells = [item for item in differ if item[0].startswith(("sg13g2_", "RM_"))]
    print(f"layer_diff: {len(base_instances)} and {len(changed_instances)} instances, "
          f"{len(cells)} standard cell or macro instances differ")
    changed = set()
    if cells:
        changed.add("cell instances")

    # Count the via instances that differ, by the layers that they draw
    via_layers = {}
    for name, trans in differ - set(cells):
        layout = changed_layout if (name, trans) in changed_instances else base_layout
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                via_layers[key] = via_layers.get(key, 0) + 1
                changed.add(names.get(key, f"{key[0]}/{key[1]}"))
    for key, count in sorted(via_layers.items()):
        print(f"layer_diff: {key[0]}/{key[1]} {names.get(key, '?'):<10} in {count} via instances that differ")

    # Compare the top cell's own shapes layer by layer
    base_shapes = shapes_by_layer(base_layout, base_top)
    changed_shapes = shapes_by_layer(changed_layout, changed_top)
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        before = base_shapes.get(key, set())
        after = changed_shapes.get(key, set())
        removed, added = len(before - after), len(after - before)
        state = "changed" if removed or added else "same"
        if removed or added:
            changed.add(names.get(key, f"{key[0]}/{key[1]}"))
        print(f"layer_diff: {key[0]}/{key[1]} {names.get(key, '?'):<10} {len(before):>8} shapes, "
              f"{removed} removed, {added} added, {state}")

    # Judge the changed layers
    if args.allow is not None:
        other = sorted(changed - set(args.allow))
        if other:
            print(f"FAIL layer_diff: changed outside {' '.join(args.allow)}: {', '.join(other)}")
            sys.exit(1)
        print(f"PASS layer_diff: only {', '.join(sorted(changed)) or 'no layer'} changed")


if __name__ == "__main__":
    main()
