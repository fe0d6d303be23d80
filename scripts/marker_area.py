#!/usr/bin/env python3
"""Area of the whole merged shape under each minimum-area marker of a drc report."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("report", nargs="+", help="KLayout .lyrdb files; every item of RULE in them is measured")
parser.add_argument("--rule", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, e.g. 30/0")
parser.add_argument("--minimum", type=float, required=True, help="um2")
arguments = parser.parse_args()

# Marker boxes of the rule
boxes = []
for path in arguments.report:
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        if item.findtext("category", "").strip("'") != arguments.rule:
            continue
        values = [value.text for value in item.iter("value")]
        shapes = [text for text in values if text and text.startswith(("polygon:", "box:"))]
        if len(shapes) != 1:
            sys.exit(f"AREA FAIL: a {arguments.rule} item in {path} has {len(shapes)} shapes")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", shapes[0])]
        xs, ys = numbers[0::2], numbers[1::2]
        boxes.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
if not boxes:
    sys.exit(f"AREA FAIL: no {arguments.rule} marker in {' '.join(arguments.report)}")

# The layer flat over the whole hierarchy, partitions included
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
index = layout.find_layer(layer_number, datatype)
if index is None:
    sys.exit(f"AREA FAIL: {arguments.gds} has no layer {arguments.layer}")


def whole_shapes(box):
    """The merged shapes of the layer that touch the marker, each gathered in full.

    The search starts 5 um around the marker and grows to the bounding box of
    what it found (plus 5 um) until no found shape reaches the window's edge,
    or the window holds the whole layout.
    """
    marker = db.Region(box.to_itype(layout.dbu))
    window = box.enlarged(5.0, 5.0)
    whole = top.dbbox()
    while True:
        region = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
        region.merge()
        touching = region.interacting(marker)
        reach = touching.bbox().to_dtype(layout.dbu)
        inner = window.enlarged(-0.01, -0.01)
        inside = inner.contains(reach.p1) and inner.contains(reach.p2)
        everything = window.contains(whole.p1) and window.contains(whole.p2)
        if touching.is_empty() or inside or everything:
            return touching
        window = reach.enlarged(5.0, 5.0)


failed = False
for box in boxes:
    touching = whole_shapes(box)
    if touching.is_empty():
        print(f"MISS {arguments.rule} at {box}: no {arguments.layer} shape under the marker")
        failed = True
        continue
    for polygon in touching.each():
        area = polygon.area() * layout.dbu ** 2
        verdict = "MISS" if area < arguments.minimum - 1e-9 else "met"
        failed |= verdict == "MISS"
        print(f"{verdict} {arguments.rule} at {box}: merged {arguments.layer} area {area:.4f} um2 "
              f"(at least {arguments.minimum})")
print(f"AREA {'FAIL' if failed else 'PASS'}: {len(boxes)} {arguments.rule} markers")
sys.exit(1 if failed else 0)
