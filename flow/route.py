# Global and detailed routing with antenna repair and fill
import json
import os
import re

import odb

from session import (DIODE, Clock, antenna_nets, block, database_name, diode_gap, gap, legalize_alone, place_beside,
                     plain_name, protect_inputs, setting, start,
                     tcl, to_dbu)
from detour import detour_crossings
from stray import adopt_strays

ANTENNA_MARGIN = 30
# Stand-in sinks that the tree stage put at the spare groups (flow/cts.py)
CLOCK_POINT_PREFIX = "clock_point_"


def overflow(path):
    with open(path) as handle:
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", handle.read(), re.M)
    if not totals:
        raise RuntimeError(f"no congestion table in {path}")
    return int(totals[-1])


def protect_partitions():
    """The partition's abstract carries no antenna figures, so a net across
    its edge can break the rule in the GDS while check_antennas passes. Each
    net into a partition gets a diode below the partition's pin, and each
    net out of one a diode beside every gate that it drives, placed as the
    input diodes are. Returns the count and the largest distance in um from
    a diode to its pin or gate."""
    master = block().getDataBase().findMaster(DIODE)
    spots = []
    for inst in block().getInsts():
        if inst.getMaster().getName() != setting("PARTITION"):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if iterm.getIoType() == "INPUT":
                box = iterm.getBBox()
                spots.append((net, iterm, (box.xMin(), max(box.yMin() - to_dbu(4.0), 0))))
            elif iterm.getIoType() == "OUTPUT":
                for load in net.getITerms():
                    if load.getIoType() == "INPUT" and not load.getInst().getMaster().isBlock():
                        box = load.getInst().getBBox()
                        middle = (box.xMin() + box.xMax() - master.getWidth()) // 2
                        spots.append((net, load.getInst(), (middle, box.yMin())))
    pairs = []
    for index, (net, spot, location) in enumerate(spots):
        diode = odb.dbInst_create(block(), master, f"edge_diode_{index}")
        diode.findITerm("A").connect(net)
        diode.setLocation(*location)
        pairs.append((diode, spot))
    place_beside(pairs)
    return len(pairs), round(max((gap(diode, spot) for diode, spot in pairs), default=0.0), 2)


def global_route(reports, label):
    tcl(f"utl::redirectFileBegin {reports}/{label}.txt; "
        f"catch {{global_route -verbose -allow_congestion -congestion_iterations 30 "
        f"-congestion_report_file {reports}/{label}.rpt}} ::grt_error; utl::redirectFileEnd")
    return overflow(f"{reports}/{label}.txt")


def shut_sram_tops(layer):
    """The SRAMs block Metal1 to Metal4 but leave gaps between their own
    Metal5 straps. A net that is sent across a macro there can only turn on
    Metal5 against the straps, which left shorts that the detailed router
    never cleared. That layer is blocked over them while routing, and the
    blockages are taken out before the database is written, since they
    cover the straps."""
    metal = block().getTech().findLayer(layer)
    shut = []
    for inst in block().getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_"):
            box = inst.getBBox()
            shut.append(odb.dbObstruction_create(block(), metal, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shut


def release_regions():
    for region in list(block().getRegions()):
        for group in list(region.getGroups()):
            for inst in list(group.getInsts()):
                group.removeInst(inst)
            odb.dbGroup_destroy(group)
        odb.dbRegion_destroy(region)


def violating_pins(path):
    """(net, pin) of each gate pin that check_antennas marks VIOLATED."""
    found, net, pin = [], None, None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^Net:\s+(\S+)", line)
            if heading:
                net, pin = heading.group(1), None
                continue
            entry = re.match(r"^\s+Pin:\s+(\S+)", line)
            if entry:
                pin = entry.group(1)
            elif "(VIOLATED)" in line:
                if net is None or pin is None:
                    raise RuntimeError(f"a violation in {path} under no net and pin")
                if (net, pin) not in found:
                    found.append((net, pin))
    return found


def upsize_gates(path):
    """Each gate whose pin still breaks the rule once the diode rounds are
    done takes its cell's next drive strength, whose inputs have about twice
    the gate area. In run 18's partition the second round left
    result_v[40] at 205 against 200 at u_correct/_18640_/A2, the end of a
    250 um run on Metal2, and neither the router's diodes nor one placed
    beside the gate joined that run below Metal3. Returns the cells
    resized, as (instance, old cell, new cell)."""
    database = block().getDataBase()
    avoided = setting("DONT_USE", "").split()
    gates, resized = [], []
    for _, pin_name in violating_pins(path):
        inst_name = pin_name.rpartition("/")[0]
        gate = block().findInst(database_name(plain_name(inst_name)))
        if gate is None:
            raise RuntimeError(f"no instance {inst_name} to resize for its antenna ratio")
        if gate.getName() in {other.getName() for other in gates}:
            continue
        old = gate.getMaster().getName()
        family = re.match(r"^(sg13g2_\w+?)_(\d+)$", old)
        choices = [f"{family.group(1)}_{drive}" for drive in (2, 4, 8) if drive > int(family.group(2))] if family else []
        masters = [database.findMaster(name) for name in choices if name not in avoided]
        bigger = next((master for master in masters if master is not None), None)
        if bigger is None or not gate.swapMaster(bigger):
            raise RuntimeError(f"no larger drive of {old} for {pin_name}")
        gates.append(gate)
        resized.append((gate.getName(), old, bigger.getName()))
        print(f"upsize_gates: {gate.getName()} {old} to {bigger.getName()} for {pin_name}")
    legalize_alone(gates, fix=False)
    return resized


def drop_clock_points(reports):
    """The tree stage's stand-in sinks at the spare groups (flow/cts.py)
    go, through the timer and before any constraint or repair, so that each leaf they
    were clustered into keeps a free slot for a spare flop. A leaf that a
    stand-in alone made keeps its buffer with no load, and dont_touch, as
    a clock point for a later change."""
    dropped = []
    for point in sorted((inst for inst in block().getInsts() if inst.getName().startswith(CLOCK_POINT_PREFIX)),
                        key=lambda inst: inst.getName()):
        name = point.getName()
        net = point.findITerm("CLK").getNet()
        if net is None:
            raise RuntimeError(f"clock point stand-in {name} has no clock")
        tcl(f"delete_instance {{{name}}}")
        if block().findInst(name) is not None:
            raise RuntimeError(f"clock point stand-in {name} was not deleted")
        source = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if source is None:
            raise RuntimeError(f"clock net {net.getName()} of {name} has no driver")
        loads = sum(1 for term in net.getITerms() if term.isInputSignal())
        if loads == 0:
            source.getInst().setDoNotTouch(True)
        dropped.append({"stand_in": name, "leaf": net.getName(), "driver": source.getInst().getName(),
                        "driver_cell": source.getInst().getMaster().getName(), "loads_left": loads})
    with open(os.path.join(reports, "clock_points.json"), "w") as handle:
        json.dump(dropped, handle, indent=2)
    return dropped


def main():
    reports = start("5_2_route")
    clock = Clock(reports)
    out = setting("OUT")
    tcl("source flow/corners.tcl")
    tcl("source flow/report.tcl")
    tcl(f"load_corners {out}/5_1_cts.odb")
    # Before the constraints, whose port budgets take a register's clock pin
    # as reference (the route stage stopped on signal 11 in the timer when a
    # stand-in had been deleted after them)
    points = drop_clock_points(reports)
    tcl("read_flow_constraints")
    tcl("apply_settings")
    clock.lap("load")

    # Hold repair can leave a net over the fanout limit
    tcl("estimate_parasitics -placement")
    tcl("repair_design")
    tcl("global_connect")
    adopt_strays()
    tcl("detailed_placement")
    clock.lap("repair_design")

    # The fences have served once every module is placed. Diodes and the
    # buffers added below join no group, and the legalizer can't put such a
    # cell inside a fence, where repair_antennas needs them.
    release_regions()

    # Global route. Crowding Metal2 slows the detailed router most, so its
    # capacity is cut the furthest.
    max_layer = setting("MAX_LAYER")
    tcl(f"set_routing_layers -signal {setting('MIN_LAYER')}-{max_layer}")
    tcl("set_global_routing_layer_adjustment Metal2 0.65")
    tcl("set_global_routing_layer_adjustment Metal3 0.5")
    tcl(f"set_global_routing_layer_adjustment Metal4-{max_layer} 0.15")
    # Repair since the tree may have added nets across the macro column
    detoured = detour_crossings("detour_route") if setting("DETOUR", "0") == "1" else []
    tcl("detailed_placement")

    # Diodes once their gates are legal
    edge_diodes, edge_gap = protect_partitions() if setting("PARTITION", "") else (0, 0.0)
    input_diodes = protect_inputs()
    tcl("global_connect")
    blockages = shut_sram_tops("Metal5")
    excess = global_route(reports, "global_route")
    if excess:
        raise RuntimeError(f"global route leaves {excess} overflow")
    tcl(f"write_guides {out}/5_2_route.guide")
    clock.lap("global route")

    tcl("estimate_parasitics -global_routing")
    os.makedirs(f"{reports}/global_route", exist_ok=True)
    tcl(f"corner_report {reports}/global_route")
    clock.lap("timing at global route")

    # Antennas, then fill ahead of detailed routing, where it stays clean.
    # The diodes' reroute may go over capacity by a little; overflow was
    # judged above. With a margin of 10% on the global route, 8 nets of the
    # partition and 1 of the top still broke the rule after detailed
    # routing (run 08), and each round of diodes costs another routing pass
    # of 6 to 9 minutes.
    tcl(f"repair_antennas {DIODE} -iterations 5 -ratio_margin {ANTENNA_MARGIN} -allow_congestion")
    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
    tcl("global_connect")
    clock.lap("antennas and fill")

    threads = setting("THREADS", 8, int)
    tcl(f"set_thread_count {threads}")
    tcl(f"detailed_route -output_drc {reports}/drc.rpt -verbose 1")
    clock.lap("detailed route")

    antennas = antenna_nets(f"{reports}/antenna.rpt")
    rounds = 0
    while antennas and rounds < 2:
        # A net that still breaks the rule gets diodes and is routed again
        rounds += 1
        tcl("remove_fillers")
        tcl(f"repair_antennas {DIODE} -iterations 5 -ratio_margin {ANTENNA_MARGIN} -allow_congestion")
        tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
        tcl("global_connect")
        tcl(f"detailed_route -output_drc {reports}/drc.rpt -verbose 1")
        antennas = antenna_nets(f"{reports}/antenna.rpt")
        clock.lap(f"antenna round {rounds}")
    resized = []
    if antennas:
        # Larger gates, and the router once more
        tcl("remove_fillers")
        # The moved gate's nets need guides again, or the router loses
        # their pins (DRT-0206 in run 18)
        tcl("global_route -start_incremental")
        resized = upsize_gates(f"{reports}/antenna.rpt")
        tcl("global_route -end_incremental")
        tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
        tcl("global_connect")
        tcl(f"detailed_route -output_drc {reports}/drc.rpt -verbose 1")
        antennas = antenna_nets(f"{reports}/antenna.rpt")
        clock.lap("antenna gates")

    for blockage in blockages:
        odb.dbObstruction_destroy(blockage)
    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"require_supply {reports}")
    tcl(f"write_db {out}/5_2_route.odb")

    with open(f"{reports}/drc.rpt") as handle:
        markers = handle.read().count("violation type")
    diodes = sum(1 for inst in block().getInsts() if inst.getMaster().getName() == DIODE)
    summary = {"edge_diodes": edge_diodes, "edge_diode_gap_um": edge_gap, "input_diodes": input_diodes,
               "input_diode_gap_um": diode_gap(), "detour_buffers": len(detoured), "overflow": excess,
               "router_markers": markers, "antenna_nets": antennas, "antenna_rounds": rounds, "antenna_gates": resized,
               "diodes": diodes,
               "clock_points": len(points), "clock_points_with_no_load": sum(1 for entry in points
                                                                             if entry["loads_left"] == 0)}
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    clock.lap("checks and writing")
    print(json.dumps(summary, indent=2))
    if markers or antennas:
        tcl(f"write_db {out}/5_2_route.failed.odb")
        raise RuntimeError(f"routing leaves {markers} router markers and {antennas} antenna nets")


main()
