#!/usr/bin/env python3
"""Writes a copy of a floorplan derivation with the free area 10% short."""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
derivation = json.load(open(source))
derivation["free_area_um2"] = round(derivation["free_area_um2"] * 0.9, 1)
json.dump(derivation, open(target, "w"), indent=2)
