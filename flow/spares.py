# Spare cells for metal-only changes, in groups over every row area
import json
import math
import os

import odb

from scan import SPARE_PREFIX, spare_mix
from session import block, setting, tcl, to_um

TIE = "sg13g2_tielo"
TIE_PIN = "L_LO"
# Liberty's fanout limit of 8 binds tie nets too
TIE_FANOUT = 8
GROUP_ROWS = 3
REGISTERS = ("sg13g2_sdf", "sg13g2_df")


def bounds(boxes):
    return odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def row_areas():
    """Rectangles of rows where cells can stand, with their rows: the rows
    of each fenced region, then each run of adjoining free rows of one
    extent (the partition's side strip beside each macro, the top's strip).
    Rows stop at the macros' halos, so no area covers one."""
    regions = [(region.getName(), list(region.getBoundaries())[0], list(region.getGroups())[0])
               for region in block().getRegions()]
    fenced = {}
    free = []
    for row in block().getRows():
        box = row.getBBox()
        owner = next((item for item in regions if item[1].xMin() <= box.xCenter() <= item[1].xMax()
                      and item[1].yMin() <= box.yCenter() < item[1].yMax()), None)
        if owner is None:
            free.append(row)
        else:
            fenced.setdefault(owner, []).append(row)
    areas = [{"label": name, "rows": rows, "group": group}
             for (name, _, group), rows in sorted(fenced.items(), key=lambda item: item[0][1].yMin())]
    runs = []
    for row in sorted(free, key=lambda row: (row.getBBox().xMin(), row.getBBox().xMax(), row.getBBox().yMin())):
        box = row.getBBox()
        last = runs[-1][-1].getBBox() if runs else None
        if last is not None and (last.xMin(), last.xMax(), last.yMax()) == (box.xMin(), box.xMax(), box.yMin()):
            runs[-1].append(row)
        else:
            runs.append([row])
    runs.sort(key=lambda run: (run[0].getBBox().yMin(), run[0].getBBox().xMin()))
    areas += [{"label": f"rows_{index}", "rows": run, "group": None} for index, run in enumerate(runs)]
    for area in areas:
        area["box"] = bounds([row.getBBox() for row in area["rows"]])
    return areas


def grid(width, height, reach):
    """Fewest groups, nx by ny, that leave no point of a width by height
    area farther than reach (Manhattan) from the centre of its cell; of
    equal counts, the one with the shortest such distance."""
    choices = []
    for ny in range(1, math.ceil(height / reach) + 2):
        room = reach - height / (2 * ny)
        if room > 0:
            nx = max(1, math.ceil(round(width / (2 * room), 6)))
            choices.append((nx * ny, width / (2 * nx) + height / (2 * ny), nx, ny))
    return min(choices)[2:]


def arrange(cells, rows, centre):
    """Lays the group's cells out on the rows nearest its centre, about
    centred on it, so that the legalizer moves them little."""
    near = sorted(rows, key=lambda row: abs(row.getBBox().yCenter() - centre[1]))[:GROUP_ROWS]
    lines = [[] for _ in near]
    widths = [0] * len(near)
    for inst in sorted(cells, key=lambda inst: -inst.getMaster().getWidth()):
        index = widths.index(min(widths))
        lines[index].append(inst)
        widths[index] += inst.getMaster().getWidth()
    for row, line, width in zip(near, lines, widths):
        box = row.getBBox()
        spacing = row.getSpacing()
        x = min(max(centre[0] - width // 2, box.xMin()), box.xMax() - width)
        x = box.xMin() + (x - box.xMin()) // spacing * spacing
        for inst in line:
            inst.setOrient(row.getOrient())
            inst.setLocation(x, box.yMin())
            inst.setPlacementStatus("PLACED")
            x += inst.getMaster().getWidth()


def add_group(index, area, centre, cells):
    database = block().getDataBase()
    spares = []
    for master, count in cells:
        for number in range(count):
            name = f"{SPARE_PREFIX}g{index}_{master.removeprefix('sg13g2_')}_{number}"
            spares.append(odb.dbInst_create(block(), database.findMaster(master), name))

    # Every input low: gates idle, flops held in reset with the clock low
    pins = [iterm for inst in spares for iterm in inst.getITerms() if iterm.isInputSignal()]
    ties, nets = [], []
    for start in range(0, len(pins), TIE_FANOUT):
        number = len(ties)
        tie = odb.dbInst_create(block(), database.findMaster(TIE), f"{SPARE_PREFIX}g{index}_tielo_{number}")
        net = odb.dbNet_create(block(), f"{SPARE_PREFIX}g{index}_low_{number}")
        tie.findITerm(TIE_PIN).connect(net)
        for iterm in pins[start:start + TIE_FANOUT]:
            iterm.connect(net)
        ties.append(tie)
        nets.append(net)

    arrange(spares + ties, area["rows"], centre)
    if area["group"] is not None:
        for inst in spares + ties:
            area["group"].addInst(inst)
    return {"index": index, "area": area["label"], "centre_um": [round(to_um(value), 2) for value in centre],
            "cells": [inst.getName() for inst in spares], "ties": [inst.getName() for inst in ties],
            "nets": nets}


def register_centres():
    return [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            for box in (inst.getBBox() for inst in block().getInsts()
                        if inst.getMaster().getName().startswith(REGISTERS)
                        and not inst.getName().startswith(SPARE_PREFIX))]


def add_groups():
    """Spare groups on a grid over every row area, each with SPARE_CELLS and
    its tie cells. A group with no register within reach of its centre
    gets no flop: such a flop could find no clock leaf, reset or chain
    neighbour within reach either (run 17 had one such group in the
    partition's side strip and two at the east end of the top's strip).
    Gates and ties get dont_touch, so that no repair removes or resizes
    them, and so do the tie nets, which repair would otherwise buffer.
    Flops stay free: a dont_touch flop stops the tree builder (ODB-0370).
    Theirs is a tied clock, so no timing path and no repair reaches them."""
    reach = setting("SPARE_REACH", kind=float)
    cells = spare_mix(setting("SPARE_CELLS"))
    gates = [(master, count) for master, count in cells
             if not block().getDataBase().findMaster(master).findMTerm("CLK")]
    registers = register_centres()
    groups, areas = [], []
    for area in row_areas():
        box = area["box"]
        width, height = to_um(box.dx()), to_um(box.dy())
        nx, ny = grid(width, height, reach)
        areas.append({"label": area["label"], "fenced": area["group"] is not None,
                      "box_um": [round(to_um(value), 2) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())],
                      "groups": [nx, ny], "pitch_um": [round(width / nx, 1), round(height / ny, 1)],
                      "farthest_um": round(width / (2 * nx) + height / (2 * ny), 1)})
        for j in range(ny):
            for i in range(nx):
                centre = (box.xMin() + int(box.dx() * (i + 0.5) / nx), box.yMin() + int(box.dy() * (j + 0.5) / ny))
                nearest = min((abs(x - centre[0]) + abs(y - centre[1]) for x, y in registers), default=None)
                served = nearest is not None and to_um(nearest) <= reach
                groups.append(add_group(len(groups), area, centre, cells if served else gates))
                groups[-1]["nearest_register_um"] = None if nearest is None else round(to_um(nearest), 1)

    # Supply pins first: an instance with dont_touch takes no new connection (ODB-0369)
    tcl("global_connect")
    for group in groups:
        for name in group["cells"] + group["ties"]:
            inst = block().findInst(name)
            if inst.getMaster().findMTerm("CLK") is None:
                inst.setDoNotTouch(True)
        for net in group.pop("nets"):
            net.setDoNotTouch(True)
    return {"reach_um": reach, "areas": areas, "groups": groups}


def level_area():
    return sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
               for inst in block().getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller())


def report(reports, plan):
    """Groups, cells by type, area and where each group stands once legalized."""
    by_type = {}
    for group in plan["groups"]:
        insts = [block().findInst(name) for name in group["cells"] + group["ties"]]
        for inst in insts:
            master = inst.getMaster()
            entry = by_type.setdefault(master.getName(), [0, 0.0])
            entry[0] += 1
            entry[1] += to_um(master.getWidth()) * to_um(master.getHeight())
        box = bounds([inst.getBBox() for inst in insts])
        group["box_um"] = [round(to_um(value), 2) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    area = sum(entry[1] for entry in by_type.values())
    total = level_area()
    summary = {
        "reach_um": plan["reach_um"],
        "groups": len(plan["groups"]),
        "cells": sum(len(group["cells"]) for group in plan["groups"]),
        "ties": sum(len(group["ties"]) for group in plan["groups"]),
        "area_um2": round(area, 1),
        "level_cell_area_um2": round(total, 1),
        "share": round(area / total, 5),
    }
    with open(os.path.join(reports, "spares.json"), "w") as handle:
        json.dump(dict(summary, types={name: {"cells": count, "area_um2": round(size, 1)}
                                       for name, (count, size) in sorted(by_type.items())},
                       areas=plan["areas"], groups=plan["groups"]), handle, indent=2)

    with open(os.path.join(reports, "spares.txt"), "w") as handle:
        handle.write(f"Spare cells of {setting('DESIGN')}: {summary['groups']} groups, {summary['cells']} cells "
                     f"and {summary['ties']} tie cells, {area:.1f} um2, {100 * area / total:.2f}% of "
                     f"{total:.1f} um2 of cells\n\n")
        handle.write(f"{'cell':20} {'count':>6} {'um2':>9}\n")
        for name, (count, size) in sorted(by_type.items()):
            handle.write(f"{name:20} {count:6d} {size:9.1f}\n")
        handle.write(f"\nRow areas, every row within {plan['reach_um']:g} um of a group centre\n")
        handle.write(f"{'area':22} {'box (um)':34} {'groups':>7} {'pitch (um)':>14} {'farthest':>9}\n")
        for row in plan["areas"]:
            box = " ".join(f"{value:.2f}" for value in row["box_um"])
            label = row["label"] + (" (fenced)" if row["fenced"] else "")
            groups = f"{row['groups'][0]} x {row['groups'][1]}"
            pitch = f"{row['pitch_um'][0]:.1f} x {row['pitch_um'][1]:.1f}"
            handle.write(f"{label:22} {box:34} {groups:>7} {pitch:>14} {row['farthest_um']:9.1f}\n")
        handle.write(f"\nA group whose nearest register lies farther than {plan['reach_um']:g} um from its centre "
                     f"has no flop\n")
        handle.write(f"\n{'group':7} {'area':12} {'centre (um)':18} {'register (um)':>13}  {'flop':5} "
                     f"{'cells box (um)'}\n")
        for group in plan["groups"]:
            centre = f"{group['centre_um'][0]:.2f} {group['centre_um'][1]:.2f}"
            box = " ".join(f"{value:.2f}" for value in group["box_um"])
            nearest = group["nearest_register_um"]
            flop = "yes" if any(block().findInst(name).getMaster().findMTerm("CLK") for name in group["cells"]) else "no"
            handle.write(f"g{group['index']:<6} {group['area']:12} {centre:18} "
                         f"{'none' if nearest is None else f'{nearest:.1f}':>13}  {flop:5} {box}\n")
    return summary
