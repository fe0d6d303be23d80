# Floorplan of one level in its frozen outline, laid out from the synthesized area with scan
import json
import math
import os
import re

import odb

import scan
from session import block, plain_name, setting, start, tcl, to_dbu, to_um

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
MACRO_ROLES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "weights",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "correction",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "accumulator",
}


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def cell_area(instances):
    return sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
               for inst in instances if not inst.getMaster().isBlock())


def frozen_core(core_x, core_y, core_width, needed_height):
    """Core height of the frozen outline (DIE_SIZE), which must hold the rows the level needs.

    The outline was frozen with the RTL, so a later netlist only has to fit
    it. Its area need not: a few more cells raise the utilization, which the
    final check judges, instead of moving every pin of the level and the
    top's floorplan with it.
    """
    width, height = (float(value) for value in setting("DIE_SIZE").split())
    needed_width = round(up(core_x * 2 + core_width, SITE_WIDTH), 3)
    if abs(needed_width - width) > 0.001:
        raise RuntimeError(f"the frozen outline is {width} um wide, the floorplan needs {needed_width}")
    core_height = round(height - 2 * core_y, 3)
    if abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
        raise RuntimeError(f"the frozen outline leaves {core_height} um of core, not a whole number of rows")
    if needed_height > core_height + 0.001:
        raise RuntimeError(f"the floorplan needs {needed_height:.2f} um of core height, "
                           f"the frozen outline gives {core_height}")
    return core_height


def place_fixed(inst, x, y, orient="R0"):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(patterns, taken):
    chosen = []
    for pattern in patterns:
        regex = re.compile(pattern)
        for bterm in sorted(block().getBTerms(), key=lambda b: bus_order(b.getName())):
            name = bterm.getName()
            if name not in taken and bterm.getSigType() == "SIGNAL" and regex.fullmatch(name):
                chosen.append(name)
                taken.add(name)
    return chosen


def pin(name, layer, x, y, width, length, vertical):
    size = f"{width} {length}" if vertical else f"{length} {width}"
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")


def spread(names, low, high, grid, pitch):
    """Evenly spaced positions on the track grid between low and high."""
    if not names:
        return []
    step = max(pitch, (high - low) / len(names))
    if step * (len(names) - 1) > high - low + 1e-6:
        raise RuntimeError(f"{len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
    return [(name, down(low + step * (index + 0.5), grid)) for index, name in enumerate(names)]


def south_pins(west, middle, east, die_width):
    layer = setting("PIN_LAYER")
    centre = die_width / 2
    edge = 20.0
    gap = 10.0
    pitch = setting("PIN_PITCH", kind=float)
    placed = spread(west, edge, centre - gap - len(middle) * 2.0, SITE_WIDTH, pitch)
    placed += [(name, down(centre + (index - (len(middle) - 1) / 2) * 4 * SITE_WIDTH, SITE_WIDTH))
               for index, name in enumerate(middle)]
    placed += spread(east, centre + gap + len(middle) * 2.0, die_width - edge, SITE_WIDTH, pitch)
    for name, x in placed:
        pin(name, layer, x, 0.0, 0.2, 0.8, True)
    return placed


def side_pins(names, x, low, high):
    layer = setting("SIDE_PIN_LAYER")
    for name, y in spread(names, low, high, TRACK_Y, setting("SIDE_PIN_PITCH", kind=float)):
        pin(name, layer, x, y, 0.2, 0.8, False)


def clear_rows(box):
    """Rows that lie in box lose the part that box covers. A cell placed
    there would be shut in between two macros, and the legalizer, which
    keeps cells without a region out of every region, may find no room for
    one that repair puts there."""
    x0, y0, x1, y1 = (to_dbu(value) for value in box)
    for row in list(block().getRows()):
        area = row.getBBox()
        if area.yMin() < y0 or area.yMax() > y1 or area.xMin() >= x1:
            continue
        site, orient, spacing = row.getSite(), row.getOrient(), row.getSpacing()
        name, right = row.getName(), area.xMax()
        odb.dbRow_destroy(row)
        start = x1 + (-(x1 - area.xMin())) % spacing
        sites = (right - start) // spacing
        if sites > 0:
            odb.dbRow_create(block(), name, site, start, area.yMin(), orient, "HORIZONTAL", sites, spacing)


def module_area(prefixes):
    return cell_area(inst for inst in block().getInsts()
                     if plain_name(inst.getName()).split("/")[0] in prefixes)


def partition_floorplan(report):
    """Macro column on the north edge, side strip on the east, logic south.

    The modules that serve the upper macros get the channels below those
    macros' pins, deep enough to hold them at the region density, so their
    buses never cross a macro. The rest of the logic goes south of the
    column, and the side strip beside the macros stays free for the few
    nets that must pass them.
    """
    halo = setting("MACRO_HALO", kind=float)
    margin = setting("CORE_MARGIN", kind=float)
    strip = setting("SIDE_STRIP", kind=float)
    region_density = report["allowance"] / setting("REGION_DENSITY", kind=float)
    macros = sorted((inst for inst in block().getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: plain_name(inst.getName()))
    roles = {"weights": [], "correction": [], "accumulator": []}
    for inst in macros:
        roles[MACRO_ROLES[inst.getMaster().getName()]].append(inst)
    if [len(roles[name]) for name in ("weights", "correction", "accumulator")] != [1, 1, 2]:
        raise RuntimeError(f"expected one weight, one correction and two accumulator macros, found {macros}")
    column = roles["weights"] + roles["correction"] + roles["accumulator"]
    # The SRAMs' pins are on their south edge; a mirrored macro (MX) faces
    # north, so that two macros can face one channel
    orients = setting("MACRO_ORIENTS").split()
    if len(orients) != len(column):
        raise RuntimeError(f"MACRO_ORIENTS names {len(orients)} macros, the column has {len(column)}")

    macro_width = max(to_um(inst.getMaster().getWidth()) for inst in column)
    heights = [to_um(inst.getMaster().getHeight()) for inst in column]
    blocked = sum((to_um(inst.getMaster().getWidth()) + 2 * halo) * (height + 2 * halo)
                  for inst, height in zip(column, heights))
    core_width = up(halo + macro_width + halo + strip, SITE_WIDTH)

    # Channel depths, from the south, from the area of each channel's module
    assigned = setting("CHANNEL_MODULES").split()
    if len(assigned) != len(column) - 1:
        raise RuntimeError(f"CHANNEL_MODULES names {len(assigned)} channels, the column has {len(column) - 1}")
    channel_areas = [module_area([name]) if name != "-" else 0.0 for name in assigned]
    minimum = setting("CHANNEL_MINIMUM", kind=float)
    # A channel with no module is only the two macros' halos
    channels = [up(max(area * region_density / core_width + 2 * halo, minimum), ROW_HEIGHT) if name != "-"
                else up(2 * halo, ROW_HEIGHT) for name, area in zip(assigned, channel_areas)]
    south_area = report["cell_area_um2"] - sum(channel_areas)
    south_depth = south_area * region_density / core_width + halo

    column_height = halo + sum(heights) + sum(channels) + halo
    height_by_area = (report["cell_area_um2"] * report["allowance"] / report["target_utilization"] + blocked) \
        / core_width
    height_by_regions = column_height + max(south_depth, setting("SOUTH_MINIMUM", kind=float))

    # The regions must fit the outline; the area sets only the utilization
    core_x = up(margin, SITE_WIDTH)
    core_y = up(margin, ROW_HEIGHT)
    core_height = frozen_core(core_x, core_y, core_width, up(height_by_regions, ROW_HEIGHT))
    die = (0.0, 0.0, round(up(core_x * 2 + core_width, SITE_WIDTH), 3), round(core_y * 2 + core_height, 3))
    tcl(f"initialize_floorplan -site CoreSite -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
        f"-core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}")
    core_top = core_y + core_height
    core_right = core_x + core_width

    # Macros from the north edge down, each on a row boundary, with the
    # channel below each upper macro
    x = up(core_x + halo, SITE_WIDTH)
    top = core_top - halo
    placed = []
    for index in reversed(range(len(column))):
        inst, height = column[index], heights[index]
        y = core_y + down(top - height - core_y, ROW_HEIGHT)
        place_fixed(inst, x, y, orients[index])
        box = inst.getBBox()
        if abs(to_um(box.xMin()) - x) > 0.002 or abs(to_um(box.yMin()) - y) > 0.002:
            raise RuntimeError(f"{inst.getName()} landed at {to_um(box.xMin())}, {to_um(box.yMin())}")
        odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))
        placed.insert(0, {"name": plain_name(inst.getName()), "master": inst.getMaster().getName(),
                          "orient": orients[index], "x": x, "y": round(y, 3), "height": height})
        if index:
            top = y - channels[index - 1]

    # A gap with no module of its own is only the two halos, but the rows
    # between them would still take a cell or two, whose every net must
    # leave through the side strip
    gaps = [[core_x, round(lower["y"] + lower["height"], 3), round(x + macro_width + halo, 3), upper["y"]]
            for lower, upper, name in zip(placed, placed[1:], assigned) if name == "-"]

    # Placement regions: each channel's rows for its module, the rest south
    regions = [{"name": "south", "modules": ["*"],
                "box": [core_x, core_y, core_right, round(placed[0]["y"] - halo, 3)]}]
    for lower, upper, name in zip(placed, placed[1:], assigned):
        if name != "-":
            regions.append({"name": name, "modules": [name],
                            "box": [core_x, round(lower["y"] + lower["height"] + halo, 3),
                                    core_right, round(upper["y"] - halo, 3)]})

    report.update({
        "core_width_um": round(core_width, 3), "core_height_um": round(core_height, 3),
        "height_by_area_um": round(height_by_area, 2), "height_by_regions_um": round(height_by_regions, 2),
        "region_density": setting("REGION_DENSITY", kind=float),
        "channel_module_area_um2": [round(area, 1) for area in channel_areas],
        "macro_channels_um": [round(depth, 2) for depth in channels],
        "south_module_area_um2": round(south_area, 1), "south_depth_um": round(south_depth, 2),
        "column_height_um": round(column_height, 2), "macro_halo_um": halo,
        "blocked_area_um2": round(blocked, 1), "die_um": die, "macros": placed, "regions": regions,
        "row_free_gaps": gaps,
    })
    return die, blocked, core_width * core_height


def partition_pins(die):
    taken = set()
    west = ports([r"bcast_.*", r"cfg_.*", r"half_phase", r"rst_.*", r"test_mode", r"scan_en", r"scan_in.*"], taken)
    middle = ports([r"clk_main", r"clk_half"], taken)
    east = ports([r"scan_out.*", r"rec_.*"], taken)
    rest = ports([r".*"], taken)
    if rest:
        raise RuntimeError(f"ports with no side: {rest}")
    south_pins(west, middle, east, die[2])


def top_floorplan(report):
    """Partitions in a row along the north edge, our own logic in a strip below them."""
    spacing = setting("PARTITION_SPACING", kind=float)
    margin = setting("CORE_MARGIN", kind=float)
    partitions = sorted((inst for inst in block().getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: plain_name(inst.getName()))
    if not partitions:
        raise RuntimeError("no partition instances")
    width = to_um(partitions[0].getMaster().getWidth())
    height = to_um(partitions[0].getMaster().getHeight())
    halo = spacing / 2
    core_width = up(len(partitions) * width + (len(partitions) - 1) * spacing, SITE_WIDTH)
    blocked_width = core_width
    strip_by_area = report["cell_area_um2"] * report["allowance"] / report["target_utilization"] / core_width
    strip = up(max(strip_by_area, setting("STRIP_MINIMUM", kind=float)), ROW_HEIGHT)
    core_x = up(margin, SITE_WIDTH)
    core_y = up(margin, ROW_HEIGHT)
    core_height = frozen_core(core_x, core_y, core_width, up(strip + halo + height, ROW_HEIGHT))
    die = (0.0, 0.0, round(up(core_x * 2 + core_width, SITE_WIDTH), 3), round(core_y * 2 + core_height, 3))
    tcl(f"initialize_floorplan -site CoreSite -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
        f"-core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}")

    y = down(core_y + core_height - height, TRACK_Y)
    placed = []
    for index, inst in enumerate(partitions):
        x = up(core_x + index * (width + spacing), SITE_WIDTH)
        place_fixed(inst, x, y)
        odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))
        placed.append({"name": plain_name(inst.getName()), "master": inst.getMaster().getName(),
                       "x": x, "y": y, "height": height})
    blocked = blocked_width * (core_y + core_height - (y - halo))
    report.update({
        "core_width_um": round(core_width, 3), "core_height_um": round(core_height, 3),
        "partition_um": [width, height], "partition_spacing_um": spacing,
        "strip_by_area_um": round(strip_by_area, 2), "strip_height_um": strip,
        "strip_top_um": round(y - halo, 3), "blocked_area_um2": round(blocked, 1),
        "die_um": die, "aspect_ratio": round(die[2] / die[3], 3), "macros": placed,
    })
    return die, blocked, core_width * core_height


def top_pins(die, report):
    taken = set()
    west = ports([r"in_.*"], taken)
    east = ports([r"out_.*"], taken)
    south_west = ports([r"rst_n", r"test_mode", r"scan_en", r"scan_in.*"], taken)
    middle = ports([r"clk_main", r"scan_clk"], taken)
    south_east = ports([r"scan_out.*"], taken)
    rest = ports([r".*"], taken)
    if rest:
        raise RuntimeError(f"ports with no side: {rest}")
    low = up(setting("CORE_MARGIN", kind=float), ROW_HEIGHT) + 10.0
    high = report["strip_top_um"] - 10.0
    side_pins(west, 0.0, low, high)
    side_pins(east, die[2], low, high)
    south_pins(south_west, middle, south_east, die[2])


def main():
    reports = start("2_floorplan")
    level = setting("LEVEL")
    tcl(f"load_netlist {setting('OUT')}/1_synth.v")
    tcl("apply_settings")

    synthesized = [inst.getMaster() for inst in block().getInsts() if not inst.getMaster().isBlock()]
    buffers = sum(1 for master in synthesized if master.getName().startswith("sg13g2_buf_"))

    # Synthesis buffers go, so that repair_design buffers the placed wires
    tcl("remove_buffers")

    # One tie cell for each tied pin, so that each sits beside its load
    tcl("repair_tie_fanout -separation 2 sg13g2_tielo/L_LO")
    tcl("repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI")

    # Scan flops before the grid, which stops the swap on this kit
    swapped = scan.swap(block(), setting("SCAN_ENABLE"))

    report = {
        "level": level,
        "synthesized_cells": len(synthesized),
        "synthesized_buffers": buffers,
        "cell_count": sum(1 for inst in block().getInsts() if not inst.getMaster().isBlock()),
        "scan_flops": swapped,
        "cell_area_um2": round(cell_area(block().getInsts()), 1),
        "allowance": setting("AREA_ALLOWANCE", kind=float),
        "target_utilization": setting("CORE_UTILIZATION", kind=float),
    }
    if level == "beam_part":
        die, blocked, core = partition_floorplan(report)
    else:
        die, blocked, core = top_floorplan(report)

    # Tracks on the cell grid, 0.48 um across and 0.42 um up
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
    tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
    tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

    # place_pin reports every pin it moves onto the die edge
    tcl("suppress_message PPL 70")

    halo = report.get("macro_halo_um", report.get("partition_spacing_um", 0) / 2)
    tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
    for gap in report.get("row_free_gaps", []):
        clear_rows(gap)

    if level == "beam_part":
        partition_pins(die)
    else:
        top_pins(die, report)

    row_area = sum(to_um(row.getBBox().dx()) * to_um(row.getBBox().dy()) for row in block().getRows())
    report.update({
        "core_area_um2": round(core, 1),
        "free_area_um2": round(core - blocked, 1),
        "row_area_um2": round(row_area, 1),
        "utilization_synth": round(report["cell_area_um2"] / (core - blocked), 4),
        "utilization_with_allowance": round(report["cell_area_um2"] * report["allowance"] / (core - blocked), 4),
    })
    with open(os.path.join(reports, "derivation.json"), "w") as handle:
        json.dump(report, handle, indent=2)
    with open(os.path.join(reports, "derivation.txt"), "w") as handle:
        for key, value in report.items():
            if key not in ("macros", "regions"):
                handle.write(f"{key:28} {value}\n")
        for macro in report["macros"]:
            handle.write(f"macro {macro['name']:32} {macro['master']:34} {macro.get('orient', 'R0'):3} "
                         f"at ({macro['x']:.2f}, {macro['y']:.2f})\n")
        for region in report.get("regions", []):
            handle.write(f"region {region['name']:31} {' '.join(region['modules']):34} {region['box']}\n")
    tcl(f"write_db {setting('OUT')}/2_floorplan.odb")


main()
