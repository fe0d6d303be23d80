# Utilization and hold-buffer area of a routed level, for openroad -python
#   openroad -python -exit scripts/layout_figures.py utilization|hold LEVEL ODB DERIVATION REPORT
import json
import re
import sys

from openroad import Design, Tech

figure, level, path, derivation, report = sys.argv[1:6]
if figure not in ("utilization", "hold"):
    sys.exit(f"unknown figure {figure}")

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def area(box):
    return box[2] - box[0], box[3] - box[1]


# Free area: the core less each macro with its halo, clipped to the core.
# The halos do not overlap in our floorplans, so the pieces are summed.
core = block.getCoreArea()
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
width, height = area(core_box)
free_area = width * height / units / units
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    halo = inst.getHalo()
    left, bottom, right, top = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
    kept = (max(box.xMin() - left, core_box[0]), max(box.yMin() - bottom, core_box[1]),
            min(box.xMax() + right, core_box[2]), min(box.yMax() + top, core_box[3]))
    width, height = area(kept)
    free_area -= max(width, 0) * max(height, 0) / units / units

# Standard cells without fill and decaps. The resizer names the buffers of
# hold repair hold<N>, inside the module of their load.
cell_area = 0.0
hold_area = 0.0
hold_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or re.match(r"sg13g2_(fill|decap)_", master.getName()):
        continue
    size = master.getWidth() * master.getHeight() / units / units
    cell_area += size
    if re.fullmatch(r"hold\d+", inst.getName().split("/")[-1]):
        hold_area += size
        hold_count += 1

with open(derivation) as handle:
    derived_free_area = json.load(handle)["free_area_um2"]

figures = {
    "level": level,
    "database": path,
    "cell_area_um2": round(cell_area, 1),
    "free_area_um2": round(free_area, 1),
    "derived_free_area_um2": derived_free_area,
    "utilization_pct": round(100 * cell_area / free_area, 2) if free_area > 0 else None,
    "hold_buffers": hold_count,
    "hold_buffer_area_um2": round(hold_area, 1),
    "hold_buffer_pct": round(100 * hold_area / cell_area, 2) if cell_area > 0 else None,
}

misses = []
if cell_area <= 0 or free_area <= 0:
    misses.append(f"no cells or no free area in {path}")
elif figure == "utilization":
    if abs(free_area - derived_free_area) > 0.001 * free_area:
        misses.append(f"free area {free_area:.1f} um2 in the database, {derived_free_area} um2 in {derivation}")
    if not 54.0 <= figures["utilization_pct"] <= 58.0:
        misses.append(f"utilization {figures['utilization_pct']}%, limit 54 to 58%")
elif hold_area >= 0.10 * cell_area:
    misses.append(f"hold buffers {figures['hold_buffer_pct']}% of cell area, limit under 10%")
figures["misses"] = misses

with open(report, "w") as handle:
    json.dump(figures, handle, indent=2)
print(json.dumps(figures, indent=2))
for miss in misses:
    print("MISS", miss)
print(f"LAYOUT {'FAIL' if misses else 'PASS'}: {figure} {level}")
sys.exit(1 if misses else 0)
