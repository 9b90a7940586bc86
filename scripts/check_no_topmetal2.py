#!/usr/bin/env python3
"""Top metal use"""

import argparse
import json
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layers(lyp_path):
    """Return {purpose name: (layer, datatype)} from a KLayout layer properties file."""
    layers = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0].strip()
        if "/" not in source or "." not in name:
            continue
        layer, datatype = source.split("/", 1)
        if layer.isdigit() and datatype.isdigit():
            layers[name.strip()] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--report", help="write the findings here")
    args = parser.parse_args()

    # Read the layer map and the wide-line spacing rule
    layers = read_layers(args.lyp)
    top2 = {name: source for name, source in layers.items() if name.startswith("TopMetal2.")}
    if not top2 or "TopMetal1.drawing" not in layers:
        print(f"FAIL check-no-topmetal2: no TopMetal1 or TopMetal2 layers in {args.lyp}")
        return 2
    with open(args.rules) as handle:
        rules = json.load(handle)
    values = rules.get("drc_rules", {})
    try:
        space = float(values["TM2_bR"])
        width = float(values["TM2_bR_w"])
        run = float(values["TM2_bR_cr"])
    except KeyError as missing:
        print(f"FAIL check-no-topmetal2: rule value {missing} not in {args.rules}")
        return 2
    print(f"read {args.lyp}: TopMetal1.drawing {layers['TopMetal1.drawing']}, "
          f"{len(top2)} TopMetal2 purposes")
    print(f"read {args.rules}: lines wider than {width} um with a parallel run over "
          f"{run} um need {space} um")

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL check-no-topmetal2: can't read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL check-no-topmetal2: {len(tops)} top cells in {args.gds}")
        return 2
    top = tops[0]
    dbu = layout.dbu
    print(f"read {args.gds}: top cell {top.name}, {layout.cells()} cells")
    findings = []

    # Count every TopMetal2 shape, in every cell below the top too
    top2_shapes = 0
    for name, (layer, datatype) in sorted(top2.items()):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if count < 5:
                box = shapes.shape().bbox().transformed(shapes.trans())
                findings.append(f"{name} in {layout.cell(shapes.cell_index()).name} at "
                                f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
            count += 1
            shapes.next()
        if count:
            print(f"{name} ({layer}/{datatype}): {count} shapes")
        top2_shapes += count
    print(f"TopMetal2 shapes: {top2_shapes}")

    # Check the spacing of wide TopMetal1 lines
    # A line exactly as wide as the rule's width vanishes under the half-width shrink, so only
    # wider lines take part, as in the kit's deck.
    layer, datatype = layers["TopMetal1.drawing"]
    index = layout.find_layer(layer, datatype)
    violations = 0
    if index is None:
        print("TopMetal1 drawing: no shapes")
    else:
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        half = int(round(width / 2 / dbu))
        wide = metal.sized(-half).sized(half)
        print(f"TopMetal1 drawing: {metal.count()} polygons, {wide.count()} wider than {width} um")
        pairs = metal.separation_check(wide, int(round(space / dbu)), False, db.Metrics.Euclidian,
                                       None, int(round(run / dbu)) + 1, None)
        violations = pairs.count()
        for pair in list(pairs.each())[:5]:
            box = pair.bbox()
            findings.append(f"TopMetal1 wide-line space {pair.distance() * dbu:.2f} um at "
                            f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
    print(f"TopMetal1 wide-line spacing violations: {violations}")

    # Judge
    # The check failed as it should on the GDS of layout-1 with one TopMetal2 box added, and
    # a 2 um TopMetal1 line 3 um beside a 6 um strap over 100 um.
    for line in findings:
        print(f"  {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"topmetal2_shapes {top2_shapes}\n")
            handle.write(f"topmetal1_wide_space_violations {violations}\n")
            handle.writelines(f"{line}\n" for line in findings)
    if top2_shapes or violations:
        print(f"FAIL check-no-topmetal2: {top2_shapes} TopMetal2 shapes, "
              f"{violations} TopMetal1 spacing violations")
        return 1
    print("PASS check-no-topmetal2: no TopMetal2 shape, TopMetal1 wide lines spaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
