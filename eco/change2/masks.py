#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two GDS files of the block."""
import re
import sys

import klayout.db as db


def layer_names(path):
    """Layer names of the kit's KLayout properties, by layer and datatype."""
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*"
                                            r"(?:<[^>]*>[^<]*</[^>]*>\s*)*?<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def main():
    before_path, after_path, report_path, properties_path = sys.argv[1:5]
    names = layer_names(properties_path)
    if not names:
        sys.exit(f"masks: FAIL no layer names in {properties_path}")
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"masks: read {path}, top cell {layout.top_cell().name}")
    before, after = layouts

    # Compare every layer of either file, hierarchically
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    lines = []
    changed = 0
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        if count:
            changed += 1
        label = names.get((layer, datatype), "unnamed").replace(" ", "_")
        lines.append(f"{layer}/{datatype} {label} {'changed' if count else 'same'} {count} polygons {area:.4f} um2")
        print(f"masks: layer {lines[-1]}")

    with open(report_path, "w") as report:
        report.write(f"# XOR of {before_path} and {after_path} per GDS layer\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"# {changed} of {len(layers)} layers changed\n")
    print(f"masks: {changed} of {len(layers)} layers changed, wrote {report_path}")


if __name__ == "__main__":
    main()
