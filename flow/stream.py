# GDS of a routed level from its DEF and the cells' layouts, for
# klayout -zz -r flow/stream.py -rd design=DEF -rd top=NAME -rd gds=OUT -rd layouts="GDS..."
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

# The technology names its LEF files relative to the DEF's folder, and a DEF
# streamed from elsewhere then loses its vias with only a warning. The LEFs
# are given here by path instead.
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"], os.environ["STD_LEF"]] + os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{design} has no cell {top}")

# Cells placed by the DEF hold only their LEF shapes, which the layouts replace
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts.split():
    layout.read(path, read_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

# The SRAMs' bit cells and tap cells are empty by design
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
problems = []
for cell in final.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        problems.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        problems.append(f"cell {cell.name} is an orphan")

masters = {inst.cell.name for inst in final.cell(top).each_inst()}
print(f"{len(masters)} masters, {final.cells()} cells in {gds}")
if problems:
    for line in problems:
        print(f"[ERROR] {line}")
    sys.exit(1)
final.write(gds)
