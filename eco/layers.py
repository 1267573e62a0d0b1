#!/usr/bin/env python3
# ==============================================================================
# layers.py   GDS layers that differ between two layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the start")
    parser.add_argument("--final", required=True, help="GDS of the result")
    parser.add_argument("--top", default="quail_aeq")
    parser.add_argument("--layer-properties", help="the kit's .lyp, for the layers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    if args.layer_properties:
        with open(args.layer_properties) as properties:
            text = properties.read()
        for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
            names[source] = name

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"layers: no cell {args.top} in {path}")
        layouts.append(layout)

    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    # Hierarchical regions of each layer, compared by XOR
    store = db.DeepShapeStore()
    lines = []
    changed = 0
    for layer, datatype in sorted(numbers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(args.top)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[1].dbu ** 2
        if not difference.is_empty():
            changed += 1
        source = f"{layer}/{datatype}"
        lines.append(f"{source:7s} {names.get(source, ''):20s} {'changed' if not difference.is_empty() else 'same':8s} {area:12.3f}")
        print(lines[-1], flush=True)

    with open(args.out, "w") as report:
        report.write(f"layers: {changed} of {len(numbers)} layers differ (layer/datatype, XOR area in um2)\n")
        report.write("\n".join(lines) + "\n")
    print(f"layers: {changed} of {len(numbers)} layers differ")


if __name__ == "__main__":
    main()
