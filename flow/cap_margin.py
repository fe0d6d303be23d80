#!/usr/bin/env python3
"""Run-time copies of Liberty views with every max_capacitance lowered by a
margin in percent, for placement and repair to work against:
    cap_margin.py MARGIN FOLDER VIEW...
Each copy keeps its view's name in FOLDER and says in its first line what
wrote it. A view with no max_capacitance is an error, since the copy would
then change nothing."""
import os
import re
import sys

margin = float(sys.argv[1])
folder = sys.argv[2]
if not 0 < margin < 50:
    sys.exit(f"cap_margin.py: a margin of {margin}% is outside (0, 50)")
pattern = re.compile(r"(max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;)")
for view in sys.argv[3:]:
    with open(view) as handle:
        text = handle.read()
    text, count = pattern.subn(lambda found: f"{found[1]}{float(found[2]) * (1 - margin / 100):.6g}{found[3]}", text)
    if not count:
        sys.exit(f"cap_margin.py: {view} has no max_capacitance")
    with open(os.path.join(folder, os.path.basename(view)), "w") as handle:
        handle.write(f"/* Written by flow/cap_margin.py from {view}: max_capacitance {margin:g}% lower */\n")
        handle.write(text)
    print(f"cap_margin.py: {os.path.basename(view)}: {count} limits {margin:g}% lower")
