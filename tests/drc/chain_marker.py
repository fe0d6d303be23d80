#!/usr/bin/env python3
"""A Metal3 chain longer than marker_area.py's first window, with a marker at one end.

usage: chain_marker.py OUT_FOLDER [--gap N]

Twenty abutting boxes of 1.0 x 0.05 um (0.05 um2 each, 1.0 um2 merged) run
20 um east from the origin; the marker sits on the first. With --gap N, box N
moves 0.1 um east, so the shape under the marker is N boxes long.
Writes chain.gds and chain.lyrdb.
"""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--gap", type=int)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chain")
metal3 = layout.layer(30, 0)
for number in range(20):
    # Each box is a cell of its own, so that the shapes are only merged in the check
    cell = layout.create_cell(f"box{number}")
    cell.shapes(metal3).insert(db.DBox(0.0, 0.0, 1.0, 0.05))
    shift = 0.1 if arguments.gap is not None and number >= arguments.gap else 0.0
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(number * 1.0 + shift, 0.0)))
layout.write(os.path.join(arguments.out, "chain.gds"))

with open(os.path.join(arguments.out, "chain.lyrdb"), "w") as handle:
    handle.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n  <item>\n"
                 "   <category>'M3.d'</category>\n   <values>\n    <value>box: (0.2,0;0.4,0.05)</value>\n"
                 "   </values>\n  </item>\n </items>\n</report-database>\n")
