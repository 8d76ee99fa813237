#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_shapes.py  metal fill of a GDS as rectangles
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

FILLER = 22
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", default="hre_chip")
parser.add_argument("--dbu-per-micron", type=int, default=1000)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"fill shapes: no cell {arguments.top} in {arguments.gds}")
scale = layout.dbu * arguments.dbu_per_micron
if abs(scale - round(scale)) > 1e-9:
    sys.exit(f"fill shapes: GDS unit {layout.dbu} um does not map onto {arguments.dbu_per_micron} per um")
scale = int(round(scale))

# Cut pieces can be L- or T-shaped; each is split into rectangles, which
# the database takes as boxes of one wire.
total = 0
with open(arguments.output, "w") as handle:
    for name, layer in METALS:
        index = layout.find_layer(layer, FILLER)
        if index is None:
            sys.exit(f"fill shapes: no {name} fill ({layer}/{FILLER}) in {arguments.gds}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            sys.exit(f"fill shapes: {name} fill is empty")
        if not region.is_box() and any(not polygon.is_rectilinear() for polygon in region.each()):
            sys.exit(f"fill shapes: {name} fill has shapes that are not rectilinear")
        boxes = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        area = 0
        count = 0
        for polygon in boxes.each():
            box = polygon.bbox()
            if polygon.area() != box.area():
                sys.exit(f"fill shapes: {name} piece at {box} is no rectangle after the split")
            handle.write("%s %d %d %d %d\n" % (name, box.left * scale, box.bottom * scale,
                                                box.right * scale, box.top * scale))
            area += box.area()
            count += 1
        total += count
        print("fill shapes: %-6s %7d pieces, %7d rectangles, %9.0f um2" % (
            name, region.count(), count, area * layout.dbu ** 2), flush=True)

print(f"fill shapes: {total} rectangles written to {arguments.output}")
