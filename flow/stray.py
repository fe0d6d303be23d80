# Group membership of cells added after placement
from session import block


def distance(box, area):
    dx = max(area.xMin() - box.xMax(), box.xMin() - area.xMax(), 0)
    dy = max(area.yMin() - box.yMax(), box.yMin() - area.yMax(), 0)
    return dx + dy


def adopt_strays():
    """Cells that joined no group (clock, repair and hold buffers) take the
    group of the nearest region, unless rows outside every region are nearer.
    The legalizer keeps cells without a group out of every region, and would
    otherwise push them far away into the free rows."""
    regions = [(list(region.getBoundaries())[0], list(region.getGroups())[0]) for region in block().getRegions()]
    if not regions:
        return 0
    free_rows = [row.getBBox() for row in block().getRows()
                 if not any(area.yMin() <= row.getBBox().yCenter() < area.yMax() for area, _ in regions)]
    adopted = 0
    for inst in block().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or inst.getGroup() is not None:
            continue
        box = inst.getBBox()
        area, group = min(regions, key=lambda item: distance(box, item[0]))
        if not free_rows or distance(box, area) <= min(distance(box, row) for row in free_rows):
            group.addInst(inst)
            adopted += 1
    return adopted
