#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_diff.py    Layer-by-layer comparison of two GDS files
# ---------------------------------------------------------------------------
"""Compares two GDS files layer by layer and writes, for every layer of
either, the area that differs between them, flattened from the top cell.
Layer names come from the kit's KLayout layer properties. The masks of a
layer are those of its drawing, pin and fill purposes together."""

import argparse
import json
import re
import sys

import klayout.db as db

FRONT_END = {"Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "nBuLay", "ThickGateOx", "SalBlock",
             "Substrate", "EXTBlock", "TRANS", "PolyRes", "HeatTrans", "HeatRes", "Recog", "RES", "DigiBnd",
             "DigiSub", "SRAM", "Passiv", "dfpad", "MIM", "Vmim"}


def read_layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        names[source] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="compare only this window, in um")
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="masks that may change; any other difference fails")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layers)
    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)
    top_before = before.cell(arguments.top)
    top_after = after.cell(arguments.top)
    if top_before is None or top_after is None:
        sys.exit(f"no top cell {arguments.top}")

    window = None
    if arguments.box:
        x1, y1, x2, y2 = (round(value / before.dbu) for value in arguments.box)
        window = db.Box(x1, y1, x2, y2)
    keys = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}
    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            elif window is not None:
                regions.append(db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window))
            else:
                regions.append(db.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        name = names.get(f"{layer}/{datatype}", f"{layer}/{datatype}")
        rows.append({"layer": f"{layer}/{datatype}", "name": name, "mask": name.split(".")[0],
                     "shapes_before": regions[0].count(), "shapes_after": regions[1].count(),
                     "differing_polygons": difference.count(), "differing_area_um2": round(area, 4)})

    changed = sorted({row["mask"] for row in rows if row["differing_polygons"]})
    front = sorted(set(changed) & FRONT_END)
    unexpected = sorted(set(changed) - set(arguments.allowed)) if arguments.allowed else []
    with open(arguments.out, "w") as out:
        json.dump({"before": arguments.before, "after": arguments.after, "box_um": arguments.box, "layers": rows,
                   "changed_masks": changed, "front_end_changed": front, "unexpected": unexpected}, out, indent=1)
    print(f"{'layer':<8}{'name':<22}{'before':>10}{'after':>10}{'differing':>11}{'area um2':>12}")
    for row in rows:
        print(f"{row['layer']:<8}{row['name']:<22}{row['shapes_before']:>10}{row['shapes_after']:>10}"
              f"{row['differing_polygons']:>11}{row['differing_area_um2']:>12.3f}")
    print(f"masks changed: {' '.join(changed) or 'none'}")
    print(f"front-end masks changed: {' '.join(front) or 'none'}")
    if unexpected:
        print(f"masks changed outside {' '.join(arguments.allowed)}: {' '.join(unexpected)}")
    sys.exit(1 if front or unexpected else 0)


if __name__ == "__main__":
    main()
