# Clock tree and timing repair at both corners
import json
import os

import odb

from measure import cell_area, latency_summary
from session import Clock, block, plain_name, setting, start, tcl, to_dbu, to_um
from detour import Column, detour_crossings
from stray import adopt_strays

FANOUT_LIMIT = 8
DELAY_CELL = "sg13g2_dlygate4sd1_1"
MACRO_REACH = 150.0
MACRO_BUFFER = "sg13g2_buf_8"
PIN_DELAY_LIMIT = 30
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


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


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
            if is_buffer(inst):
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
            buffer = odb.dbInst_create(block(), block().getDataBase().findMaster(MACRO_BUFFER), name)
            branch = odb.dbNet_create(block(), name)
            branch.setSigType("CLOCK")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(branch)
            iterm.disconnect()
            iterm.connect(branch)
            buffer.setLocation(box.xCenter(), box.yMin() - to_dbu(5.0))
            buffer.setPlacementStatus("PLACED")
        placed.append({"macro": plain_name(iterm.getInst().getName()), "net": net.getName(),
                       "driver_distance_um": round(to_um(reach), 1)})
    return placed


def balance_clocks(pairs):
    """Delay each early clock at its pin until its registers' mean arrival
    at the slow corner meets that of the later clock, one delay cell at a
    time, so that crossings between them see no more than the trees' spread."""
    added = []
    for early, late in pairs:
        pin = block().findBTerm(early).getBPins()[0].getBBox()
        location = f"{to_um(pin.xCenter()):.2f} {to_um(pin.yCenter()):.2f}"
        step = None
        while True:
            gap = float(tcl(f"mean_clock_arrival {late} slow")) - float(tcl(f"mean_clock_arrival {early} slow"))
            if gap <= 0 or (step is not None and gap < step / 2) or len(added) > 20:
                break
            name = f"{early}_delay_{len(added)}"
            tcl(f"insert_buffer -net {early} -buffer_cell {DELAY_CELL} -location {{{location}}} -buffer_name {name}")
            tcl("estimate_parasitics -placement")
            step = gap - (float(tcl(f"mean_clock_arrival {late} slow")) - float(tcl(f"mean_clock_arrival {early} slow")))
            added.append(name)
        print(f"{early}: {len(added)} delay cells, {gap:.3f} ns behind {late}")
    return added


def balance_pins(pairs):
    """At the top, the two clock pins of each partition must be reached
    together, so that its own crossings keep the budget it was closed with.
    The earlier pin gets delay cells of its own until they meet. The first
    cell measures the step, and the rest of the gap is closed in one go."""
    added = []
    partitions = [inst for inst in block().getInsts() if inst.getMaster().getName() == setting("PARTITION", "-")]
    for inst in partitions:
        name = plain_name(inst.getName())
        for first, second in pairs:
            pins = [f"{name}/{first}", f"{name}/{second}"]
            times = [float(tcl(f"pin_arrival {pin} slow")) for pin in pins]
            step = None
            cells = 0
            while cells < PIN_DELAY_LIMIT:
                gap = abs(times[0] - times[1])
                if gap < 0.05 or (step is not None and gap < step / 2):
                    break
                early = 0 if times[0] < times[1] else 1
                count = 1 if step is None else max(1, round(gap / step))
                iterm = inst.findITerm(pins[early].split("/")[-1])
                box = iterm.getBBox()
                location = f"{to_um(box.xCenter()):.2f} {to_um(box.yMin()) - 5:.2f}"
                for _ in range(count):
                    cell = f"{name.replace('/', '_')}_{pins[early].split('/')[-1]}_delay_{cells}"
                    tcl(f"insert_buffer -load_pins [get_pins {pins[early]}] -buffer_cell {DELAY_CELL} "
                        f"-location {{{location}}} -buffer_name {cell}")
                    added.append(cell)
                    cells += 1
                tcl("estimate_parasitics -placement")
                later = [float(tcl(f"pin_arrival {pin} slow")) for pin in pins]
                step = (later[early] - times[early]) / count
                times = later
            print(f"{name}: {first} and {second} {abs(times[0] - times[1]):.3f} ns apart, {cells} delay cells")
    return added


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
        trunk_buffer, trunk = column.buffer(f"{name}_trunk", True, net, (pin.xMin(), pin.yMax() + to_dbu(8.0)))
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
    cells at its input until its registers' mean arrival at the slow corner
    meets that of the latest band."""
    added = []
    path = f"{reports}/latency_bands.txt"
    by_name = {plain_name(inst.getName()): inst for inst in block().getInsts()}
    for name, by_band in taps.items():
        def means():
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

        current = means()
        target = max(current.values())
        for band, tap in by_band.items():
            step = None
            count = 0
            while band in current and count < PIN_DELAY_LIMIT:
                gap = target - current[band]
                if gap < 0.05 or (step is not None and gap < step / 2):
                    break
                box = tap.getBBox()
                cell = f"{name}_tap_{band}_delay_{count}"
                tcl(f"insert_buffer -load_pins [get_pins {{{tap.getName()}/A}}] -buffer_cell {DELAY_CELL} "
                    f"-location {{{to_um(box.xMin()):.2f} {to_um(box.yMin()) - 4:.2f}}} -buffer_name {cell}")
                added.append(cell)
                count += 1
                tcl("estimate_parasitics -placement")
                before = current[band]
                current = means()
                step = current[band] - before
            print(f"{name} band {band}: {count} delay cells, {target - current.get(band, target):.3f} ns early")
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
    tcl("estimate_parasitics -placement")
    clock.lap("load")

    # Tree. The kit's fanout limit of 8 binds clock nets too, so leaves get
    # clusters of 8 at most and the trunk a buffer every 100 um. Dummy loads
    # are left out because the builder finds no layout for its inverter with
    # two corners loaded (CTS-0118).
    macros = macro_clock_pins()
    for iterm, _ in macros:
        iterm.disconnect()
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
    clock.lap("clock tree")

    # Port budgets now count from the tree's mean arrival
    tcl("read_flow_constraints")
    tcl("estimate_parasitics -placement")
    delays = balance_bands(column, taps, reports) if taps else []
    delays += balance_clocks([pair.split(":") for pair in setting("BALANCE_CLOCKS", "-").split() if pair != "-"])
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
        "clock_delay_cells": len(delays),
        "detour_buffers": len(detoured),
        "clock_taps": {name: sorted(by_band) for name, by_band in taps.items()},
        "trunk_buffers_removed": trunk_buffers,
        "latency_after_tree": latency_summary(os.path.join(reports, "latency_tree.txt")),
        "latency": latency_summary(os.path.join(reports, "latency.txt")),
    }
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    clock.lap("reports")
    print(json.dumps(summary, indent=2))


main()
