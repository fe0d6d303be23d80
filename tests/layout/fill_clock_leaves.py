# A copy of a final database in which every clock leaf near one spare flop
# drives 8 loads, the fanout limit, so that no leaf there has room for it;
# a buffer with no load at all (the tree stage's clock point for a spare
# group) is filled too
#   openroad -python -exit -no_splash -threads 2 tests/layout/fill_clock_leaves.py DATABASE COPY SPARE [REACH]
import sys

import odb

FANOUT_LIMIT = 8
DIODE = "sg13g2_antennanp"

source, copy, spare_name = sys.argv[1:4]
reach = float(sys.argv[4]) if len(sys.argv) > 4 else 225.0
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = database.getTech().getDbUnitsPerMicron()
load = database.findMaster("sg13g2_buf_1")
spare = block.findInst(spare_name)
if spare is None:
    sys.exit(f"no instance {spare_name} in {source}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


origin = centre(spare)

filled, added = 0, 0
for net in list(block.getNets()):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    clocked = any(iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")
                  and not iterm.getInst().getName().startswith("spare_") for iterm in net.getITerms())
    idle = not any(iterm.isInputSignal() for iterm in net.getITerms()) and not list(net.getBTerms())
    if not (clocked or idle) or len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        continue
    x, y = centre(drivers[0].getInst())
    if (abs(x - origin[0]) + abs(y - origin[1])) / units > reach:
        continue
    loads = sum(1 for iterm in net.getITerms()
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE)
    for _ in range(FANOUT_LIMIT - loads):
        inst = odb.dbInst_create(block, load, f"leaf_fill_{added}")
        inst.findITerm("A").connect(net)
        inst.setLocation(*drivers[0].getInst().getLocation())
        inst.setPlacementStatus("PLACED")
        added += 1
    filled += 1

odb.write_db(database, copy)
print(f"{filled} clock leaves within {reach:g} um of {spare_name} filled to {FANOUT_LIMIT} loads with {added} buffers")
