# Utilization and hold-buffer area of a routed level, for openroad -python
#   openroad -python -exit scripts/layout_figures.py LEVEL ODB
# Utilization is standard-cell area (logic, flops, tree, repair and hold
# buffers; no fill, tap or decap) over the core less macros and their halos,
# as the floorplan derived it. Hold buffers are the cells that the hold
# repair inserted, which the resizer names hold<N>.
import json
import re
import sys

import odb
from openroad import Design, Tech

level, path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

with open(f"build/{level}/reports/2_floorplan/derivation.json") as handle:
    free_area = json.load(handle)["free_area_um2"]

cell_area = 0.0
hold_area = 0.0
hold_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    if re.match(r"sg13g2_(fill|decap)", master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / units / units
    cell_area += area
    if re.match(r"hold\d+$", inst.getName()):
        hold_area += area
        hold_count += 1

figures = {
    "level": level,
    "cell_area_um2": round(cell_area, 1),
    "free_area_um2": free_area,
    "utilization_pct": round(100 * cell_area / free_area, 2),
    "hold_buffers": hold_count,
    "hold_buffer_area_um2": round(hold_area, 1),
    "hold_buffer_pct": round(100 * hold_area / cell_area, 2),
}
print(json.dumps(figures, indent=2))

misses = []
if hold_area >= 0.10 * cell_area:
    misses.append(f"hold buffers {figures['hold_buffer_pct']}% of cell area, limit under 10%")
if level == "beam_part" and not 54.0 <= figures["utilization_pct"] <= 58.0:
    misses.append(f"utilization {figures['utilization_pct']}%, limit 54 to 58%")
for miss in misses:
    print("MISS", miss)
sys.exit(1 if misses else 0)
