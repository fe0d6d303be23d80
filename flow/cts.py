# Clock tree and timing repair at both corners
import json
import math
import os
import re

import odb

from measure import cell_area, latency_summary
from session import Clock, add_buffer, block, is_tree_cell, plain_name, setting, start, tcl, to_dbu, to_um
from detour import Column, detour_crossings
from stray import adopt_strays
import scan

FANOUT_LIMIT = 8
# Clocks are delayed by buffers rather than delay cells, so that the added
# delay scales with voltage and temperature as the trees' own buffers do.
# With eight dlygate4sd1_1 (1.8 ns) at clk_main's pin, the partition's
# clk_main registers were balanced to clk_half's at the slow corner and came
# 0.17 ns early at the fast one.
DELAY_BUFFER = "sg13g2_buf_2"
MACRO_REACH = 150.0
MACRO_BUFFER = "sg13g2_buf_8"
PIN_DELAY_LIMIT = 30
CLOCK_DELAY_LIMIT = 40
TRUNK_BUFFER = "sg13g2_buf_16"
# Trunk buffers at most 600 um apart. At 200 um a buf_16 stage took 0.12 ns,
# nearly all of it the buffer's own delay, and the farthest partition pin
# was twelve stages (1.46 ns) from the root; at 600 um it was five (1.09 ns
# behind the root's gate in run 16's extracted top), and four with PIN_REACH.
TRUNK_STEP = 600.0
# A branch whose pins all lie within PIN_REACH um of its middle drives them
# from the buffer there. In run 16's extracted top the last buffer before
# each partition pin drove only the pin (21 fF) and 20 um of wire, and took
# 0.15 ns; the buffer at the middle of each pair already drove both 494 um
# runs to them. Without that buffer the placement estimate of run 16's
# tree, with Metal3's wire values (which matched extraction within
# 0.04 ns), had the pins 0.15 ns earlier, with a 0.16 ns edge at the slow
# corner.
PIN_REACH = 600.0
TRUNK_DEPTH = 20.0
TRUNK_SPACING = 8.0
ALIGN_HEAD = "sg13g2_buf_4"
# Alignment delay is buffers only, as at the partitions' pins. Until run 14
# four dlygate4sd3_1 (0.6 ns each) stood in the top's clk_main group, and
# their slow edges are derated by OCV like any other cell of the launch path.
ALIGN_CELLS = (("sg13g2_buf_2", 0.05),)
ALIGN_LIMIT = 40
# The first buffer of a chain also relieves the root's driver, so it
# measures a smaller step than the rest of the chain takes: the top's
# clk_qtr gates came 0.32 ns past their target with a whole batch placed at
# once, and 0.36 ns with three quarters of it. The step is now measured on
# the second buffer, and each batch fills half of the gap that is left.
PART_FILL = 0.5
# A stand-in sink at each spare flop for each domain that it would serve:
# the builder clusters it with the registers nearby, and once it is gone
# its leaf keeps a free slot there. Run 17's builder filled its leaves to 8
# sinks, and 9 of the top's 16 spare flops and 7 of the partition's 24
# found no ungated leaf with room within the spares' reach.
# The stand-ins stay through this stage and the route stage deletes them
# before it reads the constraints: deleted here, after the port budgets had
# taken a register's clock pin as reference, repair_design stopped on
# signal 11 at both levels.
CLOCK_POINT = "sg13g2_sdfrbpq_1"
CLOCK_POINT_PREFIX = "clock_point_"
# In run 18's trial the builder put a stand-in in a leaf whose buffer stood
# up to 262 um away (the top's sparse clusters), or hung it on a net of the
# tree above the leaves (the partition's gated clk_half regions). Such a
# stand-in gets a buffer of its own beside it (place_clock_points) where
# its leaf's buffer lies farther than two thirds of SPARE_REACH; the last
# third is room for the legalizer, which moved cells up to 60 um in the
# same stage.
STAND_IN_REACH = 2.0 / 3.0
CLOCK_POINT_BUFFER = "sg13g2_buf_4"
CLOCK_POINT_BUFFER_PREFIX = "clkpt_"
ALIGN_TOLERANCE = 0.05
PIN_TOLERANCE = 0.1
BAND_TOLERANCE = 0.05
SITE_WIDTH = 0.48


def macro_clock_pins():
    """Clock pins of the SRAMs, which are left off the tree while it is built."""
    pins = []
    for inst in block().getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_"):
            iterm = inst.findITerm("A_CLK")
            if iterm is not None and iterm.getNet() is not None:
                pins.append((iterm, iterm.getNet().getName()))
    return pins


def leaf_nets(root):
    """Nets below root, through buffers only, that drive register clock pins."""
    leaves = []
    pending = [block().findNet(root)]
    while pending:
        net = pending.pop()
        registers = 0
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_tree_cell(inst):
                output = [term for term in inst.getITerms() if term.getIoType() == "OUTPUT"][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                registers += 1
        if registers and net.getName() != root:
            leaves.append(net)
    return leaves


def driver_point(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm.getInst().getLocation()
    return None


def hang_macros(pins):
    """Each SRAM clock pin joins the nearest leaf net of its own clock that
    has room under the fanout limit, so the macro is clocked with the
    registers around it rather than on a macro tree of its own."""
    placed = []
    for iterm, root in pins:
        box = iterm.getBBox()
        choices = []
        for net in leaf_nets(root):
            if len(net.getITerms()) > FANOUT_LIMIT:
                continue
            x, y = driver_point(net)
            choices.append((abs(x - box.xCenter()) + abs(y - box.yCenter()), net))
        if not choices:
            raise RuntimeError(f"no leaf of {root} has room for {plain_name(iterm.getInst().getName())}")
        reach, net = min(choices, key=lambda item: item[0])
        iterm.connect(net)
        if to_um(reach) > MACRO_REACH:
            # A macro far from every leaf gets a buffer of its own at its pin
            name = plain_name(iterm.getInst().getName()).replace("/", "_") + "_clock"
            _, branch = add_buffer(MACRO_BUFFER, name, net, (box.xCenter(), box.yMin() - to_dbu(5.0)))
            iterm.disconnect()
            iterm.connect(branch)
        placed.append({"macro": plain_name(iterm.getInst().getName()), "net": net.getName(),
                       "driver_distance_um": round(to_um(reach), 1)})
    return placed


def is_register(inst):
    return inst.getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df"))


def reach_registers(roots):
    """A register farther than CLOCK_REACH um from its leaf's driver moves
    to the nearest last-level leaf of its clock that has room and reaches
    it, or else joins a buffer fed from the net above its leaf, one for
    each group of up to eight such registers of the leaf that lie within a
    third of the reach of each other. The builder's clusters of sparse
    registers span a millimetre at the top, and a register at the far end of
    such a leaf saw more clock-pin slew at the typical corner than sign-off's
    clocks check allows. A buffer on the leaf itself kept the leaf's long
    wire and came 0.2 to 0.55 ns late. A buffer for each register put
    eleven loads on one net above the clk_main leaves of run 19's top."""
    reach = to_dbu(setting("CLOCK_REACH", 0.0, float))
    if reach <= 0:
        return []
    mended = []
    for _, root in roots:
        leaves = leaf_nets(root)
        last = [net for net in leaves if all(is_register(term.getInst()) for term in net.getITerms()
                                             if term.getIoType() == "INPUT")]
        for net in leaves:
            x, y = driver_point(net)
            far = sorted((term for term in net.getITerms() if term.getIoType() == "INPUT" and is_register(term.getInst())
                          and not term.getInst().getName().startswith(CLOCK_POINT_PREFIX)
                          and abs(term.getBBox().xCenter() - x) + abs(term.getBBox().yCenter() - y) > reach),
                         key=lambda term: term.getInst().getName())
            groups = []
            for term in far:
                box = term.getBBox()
                distance = abs(box.xCenter() - x) + abs(box.yCenter() - y)
                choices = []
                for other in last:
                    if other == net or len(other.getITerms()) > FANOUT_LIMIT:
                        continue
                    ox, oy = driver_point(other)
                    span = abs(box.xCenter() - ox) + abs(box.yCenter() - oy)
                    if span <= reach:
                        choices.append((span, other.getName(), other))
                name = plain_name(term.getInst().getName())
                if choices:
                    span, _, other = min(choices, key=lambda item: item[:2])
                    term.disconnect()
                    term.connect(other)
                    mended.append({"register": name, "from_um": round(to_um(distance), 1), "leaf": other.getName(),
                                   "to_um": round(to_um(span), 1)})
                    print(f"reach_registers: {mended[-1]}")
                    continue
                seed = next((group for group in groups if len(group) < FANOUT_LIMIT
                             and abs(group[0].getBBox().xCenter() - box.xCenter())
                             + abs(group[0].getBBox().yMin() - box.yMin()) <= reach // 3), None)
                if seed is None:
                    groups.append([term])
                else:
                    seed.append(term)

            above = driver_of(net).getInst().findITerm("A").getNet() if groups else None
            for group in groups:
                label = f"reach_{len(mended)}"
                centre_x = sum(term.getBBox().xCenter() for term in group) // len(group)
                centre_y = sum(term.getBBox().yMin() for term in group) // len(group)
                _, branch = add_buffer(MACRO_BUFFER, label, above, ((centre_x + x) // 2, (centre_y + y) // 2))
                for term in group:
                    box = term.getBBox()
                    term.disconnect()
                    term.connect(branch)
                    mended.append({"register": plain_name(term.getInst().getName()),
                                   "from_um": round(to_um(abs(box.xCenter() - x) + abs(box.yCenter() - y)), 1),
                                   "buffer": label})
                    print(f"reach_registers: {mended[-1]}")
            loads = [term for term in above.getITerms() if term.getIoType() == "INPUT"] if groups else []
            if len(loads) > FANOUT_LIMIT:
                raise RuntimeError(f"reach_registers: {above.getName()} drives {len(loads)} loads, over {FANOUT_LIMIT}")
    return mended


def clock_roots():
    """Net at the root of each top clock's tree, from CLOCK_ROOTS."""
    return [pair.split(":") for pair in setting("CLOCK_ROOTS", "-").split() if pair != "-"]


def detach_partitions(roots):
    """The partitions' clock pins are left off the tree while it is built,
    so that the tree holds the top's own registers only."""
    nets = {net for _, net in roots}
    detached = []
    for inst in block().getInsts():
        if inst.getMaster().getName() != setting("PARTITION", "-"):
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName() in nets:
                detached.append((iterm, iterm.getNet().getName()))
                iterm.disconnect()
    return detached


def driver_of(net):
    return [term for term in net.getITerms() if term.getIoType() == "OUTPUT"][0]


def output_net(inst):
    outputs = [term for term in inst.getITerms() if term.getIoType() == "OUTPUT"]
    return outputs[0].getNet() if outputs else None


def is_clock_gate(inst):
    return "lgcp" in inst.getMaster().getName()


def tree_loads(net, through_gates, blocks=True):
    """Clock pins of registers and, if asked, partitions below a net,
    through buffers, delay cells and, if asked, clock gates."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for term in net.getITerms():
            if term.getIoType() != "INPUT":
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if (blocks and inst.getMaster().isBlock()) or master.startswith(("sg13g2_sdf", "sg13g2_df")):
                found.append(f"{plain_name(inst.getName())}/{term.getMTerm().getName()}")
            elif output_net(inst) is not None and (is_tree_cell(inst) or (through_gates and is_clock_gate(inst))):
                pending.append(output_net(inst))
    return sorted(found)


def run_stages(start, end):
    return max(1, math.ceil((abs(end[0] - start[0]) + abs(end[1] - start[1])) / TRUNK_STEP))


def trunk_run(net, start, end, label, count=None):
    """Trunk buffers from start to end, at most TRUNK_STEP apart (or count
    of them) and the last one at end; returns the net that the last one
    drives and the number of buffers."""
    count = count or run_stages(start, end)
    for index in range(1, count + 1):
        x = start[0] + (end[0] - start[0]) * index / count
        y = start[1] + (end[1] - start[1]) * index / count
        _, net = add_buffer(TRUNK_BUFFER, f"{label}_{index}", net, (to_dbu(x), to_dbu(y)))
    return net, count


def pins_middle(pins, height):
    return (sum(to_um(pin.getBBox().xCenter()) for pin in pins) / len(pins), height)


def pin_distance(point, pin):
    box = pin.getBBox()
    return abs(to_um(box.xCenter()) - point[0]) + abs(to_um(box.yCenter()) - point[1])


def trunk_branch(net, point, pins, height, label, count=None, depth=0):
    """Halves the pins at every level and runs to the middle of each half,
    so that every pin is reached through the same length and buffers. The
    buffer at a middle drives its pins itself once all of them lie within
    PIN_REACH. Returns each pin's number of trunk buffers."""
    middle = pins_middle(pins, height)
    net, added = trunk_run(net, point, middle, label, count)
    depth += added
    if len(pins) == 1 or all(pin_distance(middle, pin) <= PIN_REACH for pin in pins):
        for pin in pins:
            pin.connect(net)
        return {pin: depth for pin in pins}
    half = len(pins) // 2
    depths = trunk_branch(net, middle, pins[:half], height, f"{label}_0", depth=depth)
    depths.update(trunk_branch(net, middle, pins[half:], height, f"{label}_1", depth=depth))
    return depths


def build_trunks(detached):
    """Each root net gets a trunk of its own to the partitions' pins of that
    clock, along the strip's top rows: an H-tree flattened onto one line,
    whose every pin sees the same buffers and wire. The builder would not
    make one (CTS-0065 on a second run in the session). The trunk is far
    shorter than the registers' tree, so each partition can be reached
    early by the latency inside it. The trunk starts with a buffer beside
    the root's driver, since that driver is a clock gate of drive 1: it
    then drives only the alignment heads beside it, not the first run."""
    trunks = {}
    roots = sorted({root for _, root in detached})
    plans = []
    for order, root in enumerate(roots):
        pins = sorted((iterm for iterm, net in detached if net == root), key=lambda iterm: iterm.getBBox().xCenter())
        driver = driver_of(block().findNet(root)).getBBox()
        height = to_um(min(pin.getBBox().yMin() for pin in pins)) - TRUNK_DEPTH - order * TRUNK_SPACING
        point = (to_um(driver.xCenter()), to_um(driver.yCenter()))
        plans.append((root, pins, driver, height, point))
    # Every trunk's first run gets as many buffers as the longest one needs.
    # With one stage fewer on clk_half's, the partitions' two clock pins
    # were 0.02 ns apart on the placement estimate and up to 0.149 ns on
    # the extracted layout (run 08).
    stages = max((run_stages(point, pins_middle(pins, height)) for _, pins, _, height, point in plans), default=1)
    depths = {}
    for root, pins, driver, height, point in plans:
        label = f"{root.replace('/', '_')}_trunk"
        start, net = add_buffer(TRUNK_BUFFER, f"{label}_start", block().findNet(root), (driver.xMin(), driver.yMax()))
        for pin, depth in trunk_branch(net, point, pins, height, label, stages).items():
            depths[f"{plain_name(pin.getInst().getName())}/{pin.getMTerm().getName()}"] = depth
        trunks[root] = start
    # A partition's two pins must stay within 0.15 ns, which one buf_16
    # more or less would break, and every partition sees the same tree
    if len(set(depths.values())) > 1:
        raise RuntimeError(f"partition pins reached through unequal trunk buffer counts: {depths}")
    return trunks


def trim_root_gates(roots):
    """The builder treats the clock gates that drive the roots as the sinks
    of the net above them and gives that net a tree of its own: at the top,
    two levels of sg13g2_buf_16 for the three gates, which stand within
    190 um of each other. A buffer below another tree buffer that drives
    only such gates is taken out, and its gates hang on the buffer above
    it. In run 16's extracted top that level took 0.10 ns of every path
    to the partitions' pins (0.097 ns of buffer and 0.003 ns of wire), and
    the gates' clock pins kept a 0.05 ns edge without it on the placement
    estimate. Only one level goes, and only sg13g2_buf_ cells on nets
    without a port. Returns the names of the buffers taken out."""
    gates = set()
    for _, root in roots:
        net = block().findNet(root)
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"] if net else []
        if drivers and is_clock_gate(drivers[0].getInst()):
            gates.add(drivers[0].getInst().getName())
    def is_buffer(inst):
        return inst.getMaster().getName().startswith("sg13g2_buf_")

    lower = {}
    for name in sorted(gates):
        above = block().findInst(name).findITerm("CLK").getNet()
        drivers = [term for term in above.getITerms() if term.getIoType() == "OUTPUT"]
        if list(above.getBTerms()) or not drivers or not is_buffer(drivers[0].getInst()):
            continue
        buffer = drivers[0].getInst()
        source = [term for term in buffer.getITerms() if term.getIoType() == "INPUT"][0].getNet()
        upper = [term for term in source.getITerms() if term.getIoType() == "OUTPUT"]
        loads = [term.getInst() for term in above.getITerms() if term.getIoType() == "INPUT"]
        if not upper or not is_buffer(upper[0].getInst()):
            continue
        if any(load.getName() not in gates for load in loads):
            continue
        lower[buffer.getName()] = (buffer, above, source)
    removed = []
    for buffer, above, source in lower.values():
        for term in [term for term in above.getITerms() if term.getIoType() == "INPUT"]:
            term.disconnect()
            term.connect(source)
        removed.append(plain_name(buffer.getName()))
        odb.dbInst_destroy(buffer)
        odb.dbNet_destroy(above)
    return removed


def lift_gates(roots):
    """With -no_insertion_delay the builder hangs each clock gate on a leaf
    like a register, so the registers behind it came 0.7 ns late. Each gate
    below a root is taken off its leaf and fed from the root by a short
    branch of its own, which align_groups delays with the rest. Gates are
    driven FANOUT_LIMIT at a time. The branch starts beside the root's
    driver, as a trunk does."""
    branches = {}
    for _, root in roots:
        net = block().findNet(root)
        gates = []
        pending = [net]
        while pending:
            for term in pending.pop().getITerms():
                inst = term.getInst()
                if term.getIoType() != "INPUT" or output_net(inst) is None:
                    continue
                if is_clock_gate(inst):
                    gates.append(term)
                elif is_tree_cell(inst):
                    pending.append(output_net(inst))
        if not gates:
            continue
        gates.sort(key=lambda term: (term.getBBox().xCenter(), term.getBBox().yCenter()))
        centre = (sum(to_um(term.getBBox().xCenter()) for term in gates) / len(gates),
                  sum(to_um(term.getBBox().yCenter()) for term in gates) / len(gates))
        driver = driver_of(net).getBBox()
        label = f"{root.replace('/', '_')}_gates"
        start, stem = add_buffer(TRUNK_BUFFER, f"{label}_start", net, (driver.xMin(), driver.yMax()))
        stem, _ = trunk_run(stem, (to_um(driver.xCenter()), to_um(driver.yCenter())), centre, label)
        for index in range(0, len(gates), FANOUT_LIMIT):
            group = gates[index:index + FANOUT_LIMIT]
            location = (to_dbu(sum(to_um(term.getBBox().xCenter()) for term in group) / len(group)),
                        to_dbu(sum(to_um(term.getBBox().yCenter()) for term in group) / len(group)))
            _, fan = add_buffer(TRUNK_BUFFER, f"{label}_fan_{index // FANOUT_LIMIT}", stem, location)
            for term in group:
                term.disconnect()
                term.connect(fan)
        branches[root] = start
    return branches


def view_latency(pin):
    """Latency inside the partition from one clock pin, in ns at the slow
    corner: midway between the view's shortest and longest clock paths."""
    with open(setting("MACRO_LIBS_SLOW").split()[0]) as handle:
        text = handle.read()
    start = re.search(r'pin\("?%s"?\)\s*{' % re.escape(pin), text)
    if start is None:
        raise RuntimeError(f"the partition's slow view has no pin {pin}")
    end = text.find("pin(", start.end())
    section = text[start.end():end if end > 0 else len(text)]
    found = dict(re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) {\s*values\("([\d.]+)"\)',
                            section))
    if set(found) != {"min", "max"}:
        raise RuntimeError(f"the partition's slow view gives no clock tree latency for {pin}")
    return (float(found["min"]) + float(found["max"])) / 2


def clock_groups(roots, trunks, branches):
    """The groups that align_groups brings together: below each root, its
    own tree's registers, the registers behind its clock gates, and its
    partitions, each with the pins that start the group.

    balance_pins reaches each partition's two pins together, so every
    partition pin counts the same latency, the shorter of the two
    (clk_half's). With each pin's own latency, alignment put clk_half's
    pins 0.4 ns behind clk_main's, and balance_pins then delayed clk_main's
    pins and the whole partition by as much (run 06). The shorter one keeps
    our registers where run 06 had them against the partitions, whose
    crossings were closed that way."""
    names = {pin.split("/")[-1] for inst in trunks.values() for pin in tree_loads(output_net(inst), True)}
    inside = min(view_latency(name) for name in names) if names else 0.0
    groups = []
    for _, root in roots:
        net = block().findNet(root)
        side = [inst for inst in (trunks.get(root), branches.get(root)) if inst is not None]
        driver = driver_of(net).getBBox()
        loads = [f"{plain_name(term.getInst().getName())}/{term.getMTerm().getName()}" for term in net.getITerms()
                 if term.getIoType() == "INPUT" and term.getInst() not in side]
        groups.append({"label": root.replace("/", "_"), "loads": loads,
                       "location": f"{to_um(driver.xMin()):.2f} {to_um(driver.yMax()) + 2:.2f}",
                       "sinks": tree_loads(net, False, blocks=False),
                       "latency": 0.0, "head": True})
        for kind, inst in (("gates", branches.get(root)), ("partitions", trunks.get(root))):
            if inst is None:
                continue
            box = inst.getBBox()
            sinks = tree_loads(output_net(inst), True)
            groups.append({"label": f"{root.replace('/', '_')}_{kind}", "loads": [f"{inst.getName()}/A"],
                           "location": f"{to_um(box.xMin()):.2f} {to_um(box.yMax()) + 2:.2f}", "sinks": sinks,
                           "latency": inside if kind == "partitions" else 0.0, "head": False})
    return groups


def group_arrival(group):
    """Mean arrival of a group at the slow corner in ns, with the latency
    inside each partition added to its pin."""
    pins = " ".join(f"{{{pin}}}" for pin in group["sinks"])
    return float(tcl(f"mean_pin_arrival [list {pins}] slow")) + group["latency"]


def delay_until(measure, insert, tolerance, limit, fill="one"):
    """Inserts delay at one spot until the gap that measure gives (ns, while
    positive more delay is wanted) is under tolerance or under half a step.
    The first cell measures the step. With fill "floor" or "round" the cells
    that fit the gap then follow in one go, with "part" half of them
    (PART_FILL) at a time, otherwise one at a time, since a buffer's
    step varies with the slew it takes over. A cell that adds less
    than half the tolerance, as a buffer behind a delay cell does when it
    first mends the slew, leaves the step unknown. Returns the count of
    cells and the gap left."""
    count, step = 0, None
    gap = measure()
    while count < limit and gap >= tolerance and (step is None or gap >= step / 2):
        batch = 1
        if step is not None and fill != "one":
            batch = max(1, {"floor": math.floor(gap / step), "round": round(gap / step),
                            "part": math.floor(PART_FILL * gap / step)}[fill])
        for _ in range(min(batch, limit - count)):
            insert(count)
            count += 1
        later = measure()
        step = (gap - later) / batch if gap - later > tolerance * batch / 2 else None
        if fill == "part" and count == 1:
            step = None
        gap = later
    return count, gap


def spread(location, index):
    """Places the index-th cell of a chain on a 4 um grid beside location."""
    x, y = location
    return f"{x + 4 * (index % 10):.2f} {y + 4 * (index // 10):.2f}"


def align_groups(groups):
    """Every group is delayed at its loads until its mean arrival meets
    that of the latest group, at the slow corner. Each group of the root's
    own registers first gets a buffer of its own on the root, so that
    delaying one group no longer changes the load on the root's driver,
    and the others with it. Buffers then close the gap, the first one
    measuring the step. Cells are legalized before each measurement, because a pile of
    them at one spot spreads out and adds the wire between them."""
    if not groups:
        return []
    added = []
    # A trunk or a gates' branch already starts with a buffer of its own
    # beside the root's driver; a head there only added 0.19 ns to every
    # partition pin (run 14)
    for group in (group for group in groups if group["head"]):
        name = f"{group['label']}_align_head"
        pins = " ".join(f"{{{pin}}}" for pin in group["loads"])
        tcl(f"insert_buffer -load_pins [get_pins [list {pins}]] -buffer_cell {ALIGN_HEAD} "
            f"-location {{{group['location']}}} -buffer_name {name}")
        added.append(name)
    tcl("detailed_placement")
    tcl("estimate_parasitics -placement")
    before = {group["label"]: group_arrival(group) for group in groups}
    target = max(before.values())
    counts = {group["label"]: 0 for group in groups}
    # A group's first buffer takes a larger input off the root than it puts
    # on, so the groups aligned before it come earlier; a second pass tops
    # them up
    for sweep in range(2):
        for group in groups:
            location = tuple(float(value) for value in group["location"].split())
            pins = " ".join(f"{{{pin}}}" for pin in group["loads"])
            count = counts[group["label"]]

            def measure():
                tcl("detailed_placement")
                tcl("estimate_parasitics -placement")
                return target - group_arrival(group)

            for cell, least in ALIGN_CELLS:
                def insert(index):
                    name = f"{group['label']}_align_{count + index}"
                    tcl(f"insert_buffer -load_pins [get_pins [list {pins}]] -buffer_cell {cell} "
                        f"-location {{{spread(location, count + index)}}} -buffer_name {name}")
                    added.append(name)

                cells, gap = delay_until(measure, insert, max(least, ALIGN_TOLERANCE), ALIGN_LIMIT - count,
                                         "part")
                count += cells
            counts[group["label"]] = count
            print(f"{group['label']}, pass {sweep + 1}: {len(group['sinks'])} sinks at {before[group['label']]:.3f} ns, "
                  f"now {target - gap:.3f} ns against {target:.3f} ns with {count} cells")
    return added


def balance_clocks(pairs):
    """Delay each early clock at its pin until its registers' mean arrival
    at the slow corner meets that of the later clock, so that crossings
    between them see no more than the trees' spread."""
    added = []
    for early, late in pairs:
        pin = block().findBTerm(early).getBPins()[0].getBBox()
        location = (to_um(pin.xCenter()), to_um(pin.yCenter()))

        def measure():
            tcl("estimate_parasitics -placement")
            return float(tcl(f"mean_clock_arrival {late} slow")) - float(tcl(f"mean_clock_arrival {early} slow"))

        def insert(index):
            name = f"{early}_delay_{index}"
            tcl(f"insert_buffer -net {early} -buffer_cell {DELAY_BUFFER} -location {{{spread(location, index)}}} "
                f"-buffer_name {name}")
            added.append(name)

        cells, gap = delay_until(measure, insert, BAND_TOLERANCE, CLOCK_DELAY_LIMIT)
        print(f"{early}: {cells} delay buffers, {gap:.3f} ns behind {late}")
    return added


def balance_pins(pairs):
    """At the top, the two clock pins of each partition must be reached
    together, so that its own crossings keep the budget it was closed with.
    The earlier pin gets buffers of its own until they are PIN_TOLERANCE
    apart. The first buffer measures the step, and the rest of the gap is
    closed in one go."""
    added = []
    partitions = [inst for inst in block().getInsts() if inst.getMaster().getName() == setting("PARTITION", "-")]
    for inst in partitions:
        name = plain_name(inst.getName())
        for first, second in pairs:
            pins = [f"{name}/{first}", f"{name}/{second}"]
            early = []

            def measure():
                tcl("estimate_parasitics -placement")
                times = [float(tcl(f"pin_arrival {pin} slow")) for pin in pins]
                early[:] = [pins[0] if times[0] < times[1] else pins[1]]
                return abs(times[0] - times[1])

            def insert(index):
                box = inst.findITerm(early[0].split("/")[-1]).getBBox()
                cell = f"{name.replace('/', '_')}_{early[0].split('/')[-1]}_delay_{index}"
                tcl(f"insert_buffer -load_pins [get_pins {early[0]}] -buffer_cell {DELAY_BUFFER} "
                    f"-location {{{to_um(box.xCenter()):.2f} {to_um(box.yMin()) - 5:.2f}}} -buffer_name {cell}")
                added.append(cell)

            cells, gap = delay_until(measure, insert, PIN_TOLERANCE, PIN_DELAY_LIMIT, "round")
            print(f"{name}: {first} and {second} {gap:.3f} ns apart, {cells} delay buffers")
    return added


def centre_of(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def clock_points():
    """For each spare flop, a stand-in sink of each domain that has a
    register within SPARE_REACH of it, and of the nearest register's
    domain, on the clock net of that domain's nearest ungated register.
    The builder then gives each spare group a leaf of its own or a place
    in a leaf nearby, ungated, which keeps a free slot once the route stage
    deletes the stand-in. This is the clock that spare_hookup.py looks for."""
    reach = to_dbu(setting("SPARE_REACH", 0.0, float))
    if reach <= 0:
        return []
    sources = {source: domain for domain, source in (item.split(":") for item in setting("SCAN_DOMAINS").split())}
    registers = []
    for inst in block().getInsts():
        if not is_register(inst) or inst.getName().startswith(scan.SPARE_PREFIX):
            continue
        domain, inverted = scan.clock_domain(inst, sources)
        if domain is None or inverted:
            continue
        net = inst.findITerm("CLK").getNet()
        registers.append((domain, scan.gated(net, sources), net, centre_of(inst)))
    master = block().getDataBase().findMaster(CLOCK_POINT)
    spares = sorted((inst for inst in block().getInsts() if inst.getName().startswith(scan.SPARE_PREFIX)
                     and inst.getMaster().findMTerm("CLK") is not None), key=lambda inst: inst.getName())
    points = []
    for spare in spares:
        x, y = centre_of(spare)
        near = sorted((abs(px - x) + abs(py - y), domain) for domain, _, _, (px, py) in registers)
        if not near:
            raise RuntimeError("no register of a known clock domain for the clock points")
        counted = {near[0][1]} | {domain for span, domain in near if span <= reach}
        group = spare.getName()[len(scan.SPARE_PREFIX):].split("_")[0]
        for domain in sorted(counted):
            free = [(abs(px - x) + abs(py - y), net.getName(), net) for name, gated, net, (px, py) in registers
                    if name == domain and not gated]
            if not free:
                raise RuntimeError(f"no ungated register of {domain} for the clock point of {spare.getName()}")
            net = min(free, key=lambda item: item[:2])[2]
            point = odb.dbInst_create(block(), master, f"{CLOCK_POINT_PREFIX}{group}_{domain}")
            point.setLocation(*spare.getLocation())
            point.setOrient(spare.getOrient())
            point.setPlacementStatus("PLACED")
            point.findITerm("CLK").connect(net)
            points.append(point)
    print(f"clock_points: {len(points)} stand-in sinks at {len(spares)} spare flops")
    return points


def place_clock_points(points):
    """A stand-in that the builder left on a net above the leaves, or in a
    leaf whose buffer lies farther than STAND_IN_REACH of SPARE_REACH from
    it, gets a buffer of its own beside it, fed by that net. Once the route
    stage deletes the stand-in, that buffer is the group's clock point,
    with no load."""
    reach = to_dbu(STAND_IN_REACH * setting("SPARE_REACH", 0.0, float))
    placed = []
    for point in points:
        term = point.findITerm("CLK")
        net = term.getNet()
        source = driver_of(net)
        leaf = is_tree_cell(source.getInst()) and all(is_register(other.getInst()) for other in net.getITerms()
                                                      if other.getIoType() == "INPUT")
        box = term.getBBox()
        x, y = driver_point(net)
        span = abs(box.xCenter() - x) + abs(box.yCenter() - y)
        if leaf and span <= reach:
            continue
        # The buffer takes the stand-in's place on its own net, so no net
        # gains a load: fed from the net above a far leaf, four of them put
        # ten loads on the top's clkbuf_4_12_0_clk_half (run 18's sign-off)
        label = CLOCK_POINT_BUFFER_PREFIX + point.getName()[len(CLOCK_POINT_PREFIX):]
        _, branch = add_buffer(CLOCK_POINT_BUFFER, label, net, (box.xCenter(), box.yMin()))
        term.disconnect()
        term.connect(branch)
        placed.append({"stand_in": point.getName(), "buffer": label, "was_on": net.getName(),
                       "leaf": leaf, "from_um": round(to_um(span), 1)})
        print(f"place_clock_points: {placed[-1]}")
    return placed


def centre_gates():
    """Each clock gate goes to the middle of the registers that it clocks.
    The placer leaves a gate anywhere inside its net's box, and in run 14's
    partition a gate of drive 1 drove up to 80 fF of wire to its tree's
    first buffer: 0.46 ns in the gate and 0.29 ns in that buffer, on the
    latest branch of every band. A gate beside its tree's root leaves the
    long wire to the tree's own buffers."""
    moved = []
    for inst in block().getInsts():
        if not is_clock_gate(inst) or output_net(inst) is None:
            continue
        sinks = [term.getBBox() for term in output_net(inst).getITerms() if term.getIoType() == "INPUT"]
        if not sinks:
            continue
        x = sum(box.xCenter() for box in sinks) // len(sinks)
        y = sum(box.yCenter() for box in sinks) // len(sinks)
        before = inst.getLocation()
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        moved.append({"gate": plain_name(inst.getName()), "sinks": len(sinks),
                      "moved_um": round(to_um(abs(before[0] - x) + abs(before[1] - y)), 1)})
    tcl("detailed_placement")
    return moved


def band_taps(column, clock_names):
    """Each clock whose registers lie in more than one band of the macro
    column gets a tap buffer per band: in the strip for the bands above the
    first macro, and among its registers for the band at the pins. The tree
    builder then builds one tree per tap, and no clock net crosses a macro.
    The builder also buffers the trunk from the pin to the taps, which is
    undone once the trees are built."""
    taps = {}
    for name in clock_names:
        net = block().findBTerm(name).getNet()
        sinks = {}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            box = inst.getBBox()
            band = column.band_of(iterm) if inst.getMaster().isBlock() else column.band((box.yMin() + box.yMax()) // 2)
            sinks.setdefault(band, []).append(iterm)
        if len(sinks) < 2:
            continue
        pin = list(block().findBTerm(name).getBPins())[0].getBBox()
        _, trunk = column.buffer(f"{name}_trunk", True, net, (pin.xMin(), pin.yMax() + to_dbu(8.0)))
        for band, iterms in sorted(sinks.items()):
            if band == column.band(pin.yMax()):
                xs = sorted(term.getInst().getBBox().xMin() for term in iterms)
                ys = sorted(term.getInst().getBBox().yMin() for term in iterms)
                location = (xs[len(xs) // 2], ys[len(ys) // 2])
            else:
                low = column.macros[band - 1].yMax() if band else block().getCoreArea().yMin()
                high = column.macros[band].yMin() if band < len(column.macros) else block().getCoreArea().yMax()
                location = (column.strip[0] + to_dbu(20.0), (low + high) // 2)
            tap, tap_net = column.buffer(f"{name}_tap_{band}", True, trunk, location)
            for iterm in iterms:
                iterm.disconnect()
                iterm.connect(tap_net)
            taps.setdefault(name, {})[band] = tap
    return taps


def unbuffer_trunk(name):
    """Buffers between the trunk buffer and the taps go, and the taps hang
    on the trunk again, since the builder places them wherever the trunk's
    Steiner points fall, over the macros too."""
    trunk = block().findInst(f"{name}_trunk").findITerm("X").getNet()
    removed = 0
    pending = [trunk]
    while pending:
        net = pending.pop()
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT" or inst.getName().startswith(f"{name}_tap_"):
                if iterm.getIoType() == "INPUT" and net is not trunk:
                    iterm.disconnect()
                    iterm.connect(trunk)
                continue
            if not inst.getMaster().getName().startswith("sg13g2_buf_"):
                raise RuntimeError(f"{inst.getName()} on the trunk of {name} is not a buffer")
            output = inst.findITerm("X").getNet()
            iterm.disconnect()
            inst.findITerm("X").disconnect()
            odb.dbInst_destroy(inst)
            pending.append(output)
            removed += 1
        if net is not trunk and not list(net.getITerms()):
            odb.dbNet_destroy(net)
    return removed


def pin_taps(column, taps):
    """The builder moves each tap to the middle of its tree's first sinks,
    which takes the taps above the first macro out of the strip. They go
    back there, fixed, on a row in the middle of their band."""
    rows = list(block().getRows())
    for by_band in taps.values():
        for band, tap in by_band.items():
            if band == 0:
                continue
            low = column.macros[band - 1].yMax()
            high = column.macros[band].yMin() if band < len(column.macros) else block().getCoreArea().yMax()
            middle = (low + high) // 2
            row = min((row for row in rows if row.getBBox().xMax() >= column.strip[1]),
                      key=lambda row: abs(row.getBBox().yMin() - middle))
            box = row.getBBox()
            site = to_dbu(SITE_WIDTH)
            tap.setOrient(row.getOrient())
            tap.setLocation(box.xMin() + ((column.strip[0] + to_dbu(20.0) - box.xMin()) // site) * site, box.yMin())
            tap.setPlacementStatus("FIRM")


def balance_bands(column, taps, reports):
    """The trees below the taps differ in depth. Each band's tap gets delay
    buffers at its input until its registers' mean arrival at the slow
    corner meets that of the latest band."""
    added = []
    path = f"{reports}/latency_bands.txt"
    by_name = {plain_name(inst.getName()): inst for inst in block().getInsts()}
    for name, by_band in taps.items():
        def means():
            tcl("estimate_parasitics -placement")
            tcl(f"register_latencies {path}")
            arrivals = {}
            with open(path) as handle:
                for line in handle:
                    clock_name, corner, pin, seconds = line.split()
                    if clock_name != name or corner != "slow":
                        continue
                    inst = by_name.get(plain_name(pin.rpartition("/")[0]))
                    if inst is None:
                        raise RuntimeError(f"no instance for clock pin {pin}")
                    if inst.getMaster().isBlock():
                        continue
                    box = inst.getBBox()
                    arrivals.setdefault(column.band((box.yMin() + box.yMax()) // 2), []).append(float(seconds) * 1e9)
            return {band: sum(values) / len(values) for band, values in arrivals.items()}

        first = means()
        target = max(first.values())
        for band, tap in by_band.items():
            if band not in first:
                continue
            box = tap.getBBox()
            location = (to_um(box.xMin()), to_um(box.yMin()) - 4)

            def insert(index):
                cell = f"{name}_tap_{band}_delay_{index}"
                tcl(f"insert_buffer -load_pins [get_pins {{{tap.getName()}/A}}] -buffer_cell {DELAY_BUFFER} "
                    f"-location {{{spread(location, index)}}} -buffer_name {cell}")
                added.append(cell)

            cells, gap = delay_until(lambda: target - means()[band], insert, BAND_TOLERANCE, CLOCK_DELAY_LIMIT)
            print(f"{name} band {band}: {cells} delay buffers, {gap:.3f} ns early")
    return added


def main():
    reports = start("5_1_cts")
    clock = Clock(reports)
    out = setting("OUT")
    tcl("source flow/corners.tcl")
    tcl("source flow/report.tcl")
    tcl(f"load_corners {out}/4_place.odb")
    tcl(f"read_constraints {setting('SDC_FUNC')}")
    tcl("apply_settings")
    tcl("routing_settings")
    # Clock wires are estimated with Metal4's resistance and capacitance.
    # With the platform's clock wire values the estimate of run 14's trees
    # came out 0.35 ns late on clk_half and 0.05 ns on clk_main against the
    # final extraction, and clk_main's pin delay, balanced on the estimate,
    # left its registers 0.34 ns behind clk_half's; with Metal4's, both
    # clocks read 0.05 to 0.06 ns late at the partition and within 0.07 ns
    # at the top.
    tcl("set_wire_rc -clock -layer Metal4")
    tcl("estimate_parasitics -placement")
    clock.lap("load")

    # Tree. The kit's fanout limit of 8 binds clock nets too, so leaves get
    # clusters of 8 at most and the trunk a buffer every 100 um. Dummy loads
    # are left out because the builder finds no layout for its inverter with
    # two corners loaded (CTS-0118).
    gates = centre_gates() if setting("CENTRE_GATES", "0") == "1" else []
    macros = macro_clock_pins()
    for iterm, _ in macros:
        iterm.disconnect()
    roots = clock_roots()
    detached = detach_partitions(roots)
    points = clock_points()
    detoured, taps, column = [], {}, None
    if setting("DETOUR", "0") == "1":
        detoured = detour_crossings("detour_signal")
        column = Column()
        taps = band_taps(column, setting("TAPPED_CLOCKS").split())
    tcl("clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 "
        "-sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load "
        + setting("CTS_FLAGS", " "))
    trunk_buffers = sum(unbuffer_trunk(name) for name in taps)
    pin_taps(column, taps)
    hung = hang_macros(macros)
    trimmed = trim_root_gates(roots)
    reached = reach_registers(roots)
    point_buffers = place_clock_points(points)
    branches = lift_gates(roots)
    trunks = build_trunks(detached)
    clock.lap("clock tree")

    # Port budgets now count from the tree's mean arrival
    tcl("read_flow_constraints")
    tcl("estimate_parasitics -placement")
    delays = balance_bands(column, taps, reports) if taps else []
    delays += balance_clocks([pair.split(":") for pair in setting("BALANCE_CLOCKS", "-").split() if pair != "-"])
    delays += align_groups(clock_groups(roots, trunks, branches))
    delays += balance_pins([pair.split(":") for pair in setting("BALANCE_PINS", "-").split() if pair != "-"])
    adopt_strays()
    tcl("detailed_placement")
    tcl("estimate_parasitics -placement")
    tcl(f"register_latencies {reports}/latency_tree.txt")
    clock.lap("legalize tree")

    tcl("repair_design")
    tcl("repair_timing -setup -repair_tns 100")
    clock.lap("setup repair")
    before = {inst.getName() for inst in block().getInsts()}
    tcl(f"repair_timing -hold -hold_margin {setting('HOLD_MARGIN')}")
    hold_cells = {inst.getName() for inst in block().getInsts()} - before
    with open(os.path.join(reports, "hold_cells.txt"), "w") as handle:
        handle.write(f"# Cells added by hold repair in stage 5_1_cts, written by flow/cts.py: {len(hold_cells)}\n")
        handle.writelines(f"{name} {block().findInst(name).getMaster().getName()}\n" for name in sorted(hold_cells))
    clock.lap("hold repair")
    adopt_strays()
    tcl("detailed_placement")
    tcl("estimate_parasitics -placement")
    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"require_supply {reports}")
    tcl(f"write_db {out}/5_1_cts.odb")
    clock.lap("legalize and write")

    tcl(f"corner_report {reports}")
    tcl(f"register_latencies {reports}/latency.txt")
    tcl(f"utl::redirectFileBegin {reports}/area.txt; report_design_area; utl::redirectFileEnd")
    total = cell_area()
    hold_area = cell_area(hold_cells)
    with open(os.path.join(out, "reports", "2_floorplan", "derivation.json")) as handle:
        free_area = json.load(handle)["free_area_um2"]
    summary = {
        "cells": sum(1 for inst in block().getInsts() if not inst.getMaster().isBlock()),
        "cell_area_um2": round(total, 1),
        "utilization": round(total / free_area, 4),
        "hold_buffers": len(hold_cells),
        "hold_buffer_area_um2": round(hold_area, 1),
        "hold_buffer_share": round(hold_area / total, 4),
        "macro_clocks": hung,
        "reached_registers": reached,
        "clock_delay_cells": len(delays),
        "detour_buffers": len(detoured),
        "clock_taps": {name: sorted(by_band) for name, by_band in taps.items()},
        "centred_gates": gates,
        "trunk_buffers_removed": trunk_buffers,
        "root_buffers_removed": trimmed,
        "clock_point_stand_ins": len(points),
        "clock_point_buffers": point_buffers,
        "latency_after_tree": latency_summary(os.path.join(reports, "latency_tree.txt")),
        "latency": latency_summary(os.path.join(reports, "latency.txt")),
    }
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    clock.lap("reports")
    print(json.dumps(summary, indent=2))


main()
