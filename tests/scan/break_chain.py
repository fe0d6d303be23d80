#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan flop's scan input tied low."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan input found")
open(target, "w").write(broken)
