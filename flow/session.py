# OpenROAD session for the Python stages
import os
import re
import sys
import time

import odb
import openroad
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run one Tcl command and raise on its error, which evalTclString would only print."""
    status = design.evalTclString("set ::flow_status [catch {%s} ::flow_result]" % command)
    result = design.evalTclString("set ::flow_result")
    if status != "0":
        raise RuntimeError(f"{command.splitlines()[0]}: {result}")
    return result


def setting(name, default=None, kind=str):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            sys.exit(f"setting {name} is missing")
        return default
    return kind(value)


def block():
    return design.getBlock()


def dbu():
    return openroad.get_db_tech().getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu()))


def to_um(value):
    return value / dbu()


def add_buffer(master, name, upstream, location, clock=True):
    """A placed buffer driven by upstream, and the new net that it drives.
    The net is never named after the buffer: the SPEF reader would take the
    net's nodes (name:index) for pins of the instance and drop them."""
    inst = odb.dbInst_create(block(), block().getDataBase().findMaster(master), name)
    net = odb.dbNet_create(block(), f"{name}_net")
    if clock:
        net.setSigType("CLOCK")
    inst.findITerm("A").connect(upstream)
    inst.findITerm("X").connect(net)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    return inst, net


def is_tree_cell(inst):
    """Buffers and delay cells, which clock trees and repair both use."""
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def name_port_net(bterm):
    """A port's net must carry the port's name in the netlist, or the written
    netlist joins it to the net that kept the name. Returns whether the
    names were swapped."""
    net = bterm.getNet()
    name = bterm.getName()
    if net is None or net.getName() == name:
        return False
    other = block().findNet(name)
    if other is not None:
        other.rename(re.sub(r"\W", "_", name) + "_inner")
    net.rename(name)
    return True


DIODE = "sg13g2_antennanp"
# A diode this close to a gate, edge to edge in um, serves it
DIODE_REACH = 10.0


def near(inst, other, reach=DIODE_REACH):
    a, b = inst.getBBox(), other.getBBox()
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return max(dx, dy) <= to_dbu(reach)


def near_point(inst, point, reach=DIODE_REACH):
    box = inst.getBBox()
    dx = max(box.xMin() - point[0], point[0] - box.xMax(), 0)
    dy = max(box.yMin() - point[1], point[1] - box.yMax(), 0)
    return max(dx, dy) <= to_dbu(reach)


def protect_inputs():
    """A level's inputs join wires of the level around it, which the level's
    own antenna check never sees: in run 10's top, u_beam1's scan_in[1]
    broke the kit's rule on Metal4 inside the partition, where the
    functional repair had put a delay cell straight on the input. Each gate
    that an input (other than a clock port) drives gets a diode beside it,
    unless a diode on the net already stands within DIODE_REACH. Returns
    the count added; they are placed on their gate and left to the
    legalizer."""
    master = block().getDataBase().findMaster(DIODE)
    clocks = set(setting("CLOCK_PORTS", "").split())
    first = sum(1 for inst in block().getInsts() if inst.getName().startswith("input_diode_"))
    added = 0
    for bterm in block().getBTerms():
        net = bterm.getNet()
        if bterm.getIoType() != "INPUT" or net is None or net.getSigType() != "SIGNAL" \
                or bterm.getName() in clocks:
            continue
        diodes = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == DIODE]
        gates = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE]
        for gate in gates:
            if any(near(diode, gate) for diode in diodes):
                continue
            diode = odb.dbInst_create(block(), master, f"input_diode_{first + added}")
            diode.findITerm("A").connect(net)
            box = gate.getBBox()
            diode.setLocation(box.xMin(), box.yMin())
            diode.setPlacementStatus("PLACED")
            diodes.append(diode)
            added += 1
    return added


def plain_name(name):
    """Instance names from a flattened netlist keep their escapes in the database."""
    return name.replace("\\", "")


def start(stage):
    """Common start of a stage: libraries, threads and the stage's report folder."""
    reports = os.path.join(setting("OUT"), "reports", stage)
    os.makedirs(reports, exist_ok=True)
    tcl("source flow/load.tcl")
    tcl(f"set_thread_count {setting('THREADS', 4, int)}")
    return reports


class Clock:
    """Run time of each step of a stage, written beside its reports."""

    def __init__(self, reports):
        self.path = os.path.join(reports, "steps.txt")
        self.last = time.time()
        open(self.path, "w").close()

    def lap(self, label):
        now = time.time()
        with open(self.path, "a") as handle:
            handle.write(f"{label:24} {now - self.last:7.1f} s\n")
        self.last = now
