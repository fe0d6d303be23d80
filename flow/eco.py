# Timing and electrical repair on the routed level with extracted
# parasitics, rerouting only the nets whose pins changed or moved. The
# functional stage (ECO_MODE=func) repairs the limits of the Liberty views,
# setup and hold; the shift stage (ECO_MODE=shift) runs after it, with the
# shift constraints as sign-off reads them, and repairs hold only.
#
# Shift hold repair sees no functional path, so it is kept off the nets
# that functional setup needs (flow/guard.tcl). In a rebuild of the
# partition, a 0.654 ns delay cell that it put on the covariance unit's
# `powers` fan-out cost 0.42 ns of functional setup. A net keeps out when
# its functional setup slack is under GUARD_SLACK (1.0 ns), which covers the
# largest cell that hold repair uses (dlygate4sd3_1, about 0.65 ns at the
# slow corner with its load) with room for the wire to it. Timing both
# modes in one session (define_scene) would let repair see both, but the
# installed OpenROAD aborts in arrival seeding (ORD-2018) once an input
# delay has a reference pin, as every port budget of ours has.
import json
import os
import re
import subprocess

import odb

from parasitics import corner_spef, read_corner_parasitics, read_kept_parasitics
from session import (DIODE, Clock, add_buffer, antenna_nets, block, database_name, diode_gap, is_tree_cell, near,
                     near_point, plain_name, protect_inputs, setting, start, tcl)


STAGES = {"func": ("5_2_route", "5_3_eco"), "shift": ("5_3_eco", "5_3_shift")}


def read_mode_constraints(mode):
    if mode == "func":
        tcl("read_flow_constraints")
        if setting("PARTITION_LATENCY", ""):
            # The top's outputs against the whole block's clock arrival
            tcl(f"flat_reference_outputs {setting('PARTITION')} {{{setting('PARTITION_LATENCY')}}}")
    else:
        tcl(f"set ::clock_tree_built 1; read_constraints {setting('SDC_SHIFT')}")


def extract(database, spef, mode):
    """Parasitics from a session of their own, then read into this one."""
    env = dict(os.environ, DATABASE=database, SPEF=spef)
    subprocess.run(["openroad", "-exit", "-no_splash", "flow/extract.tcl"], env=env, check=True,
                   stdout=subprocess.DEVNULL)
    read_corner_parasitics(spef)
    read_mode_constraints(mode)


def worst(reports, label):
    os.makedirs(f"{reports}/{label}", exist_ok=True)
    tcl(f"corner_report {reports}/{label}")
    figures = {}
    with open(f"{reports}/{label}/slack.txt") as handle:
        next(handle)
        for line in handle:
            corner, check, clock, wns, tns, _ = line.split()
            figures[f"{check}/{corner}/{clock}"] = [float(wns), float(tns)]
    figures["electrical"] = len(view_limit_rows(f"{reports}/{label}/electrical.txt"))
    return figures


def view_limit_rows(path):
    """Pins over a limit of the Liberty views. Our own tighter slew limit
    (MAX_SLEW) is repair_design's target and is left out: a pin over it is
    no miss at sign-off, and a buffer beside a load mends nothing where the
    driver is a partition's output. Antenna diodes are no fanout, as
    sign-off counts it: nine diodes on the partition's clk_half trunk once
    put it over the limit, and the mend buffer then delayed a whole band of
    its tree."""
    own = setting("MAX_SLEW", 0.0, float)
    rows = [row for row in limit_rows(path) if not (row[0] == "slew" and own and abs(row[2] - own) < 0.005)]
    return [row for row in rows if not (row[0] == "fanout" and real_fanout(row[1]) <= row[2])]


def pin_iterm(name):
    """The database pin of an OpenSTA pin name, whose instance name lacks
    the escapes that the database keeps."""
    inst_name, _, term = name.rpartition("/")
    inst = block().findInst(database_name(inst_name))
    return inst.findITerm(term) if inst is not None else None


def real_fanout(name):
    iterm = pin_iterm(name)
    if iterm is None or iterm.getNet() is None:
        return float("inf")
    return sum(1 for other in iterm.getNet().getITerms()
               if other.isInputSignal() and other.getInst().getMaster().getName() != DIODE)


def needs_repair(figures, mode):
    """Setup must keep half of its margin, since sign-off's extraction reads
    more capacitance than the flow's; hold must be met, and no pin may break
    a limit of the views."""
    setup_margin = setting("SETUP_MARGIN", 0.0, float)
    for key, value in figures.items():
        if key == "electrical":
            continue
        check, wns = key.split("/")[0], value[0]
        if check == "hold" and wns < 0:
            return True
        if check == "setup" and mode == "func" and wns < setup_margin / 2:
            return True
    return mode == "func" and figures.get("electrical", 0) > 0


def net_pins():
    """Instance pins and ports of each signal and clock net, by plain name."""
    return {plain_name(net.getName()): {(iterm.getInst().getName(), iterm.getMTerm().getName())
                                        for iterm in net.getITerms()} | {bterm.getName() for bterm in net.getBTerms()}
            for net in block().getNets() if net.getSigType() in ("SIGNAL", "CLOCK")}


def worst_setup():
    return float(tcl("sta::worst_slack_cmd max")) * 1e9


def diode_fanout_nets(path):
    """Nets over the fanout limit only by their antenna diodes, and over no
    other limit of the views."""
    tcl(f"report_check_types -max_slew -max_capacitance -max_fanout -violators > {path}")
    over, other = {}, set()
    for check, name, limit, _ in limit_rows(path):
        iterm = pin_iterm(name)
        if iterm is None or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if check == "fanout" and real_fanout(name) <= limit:
            over[net.getName()] = net
        else:
            other.add(net.getName())
    return [net for name, net in over.items() if name not in other]


def places():
    return {inst.getName(): (inst.getLocation(), inst.getMaster().getName())
            for inst in block().getInsts() if not inst.getMaster().isFiller()}


def marker_nets(path):
    """Nets named by the router's markers ("srcs: net ...")."""
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                for name in line.split()[1:]:
                    net = block().findNet(name.removeprefix("net:"))
                    if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
                        nets.add(net)
    return nets


def detailed_route(reports, label):
    """An ECO route can stop on a pin without an access point (DRT-1231),
    often on a net that repair never touched. That net loses its wires too
    and the route is run again. The router's search ends after ROUTE_ITERATIONS
    passes: at the top, one such route went round for 25 minutes at 37
    markers. The nets that the markers name then lose their wires and are
    routed afresh."""
    iterations = setting("ROUTE_ITERATIONS", 64, int)
    for attempt in range(4):
        tcl("utl::teeStringBegin")
        try:
            tcl(f"detailed_route -output_drc {reports}/{label}_drc.rpt -droute_end_iter {iterations} -verbose 1")
            tcl("utl::teeStringEnd")
        except RuntimeError:
            log = tcl("utl::teeStringEnd")
            pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", log)
            if not pins:
                raise
            for pin in pins:
                inst, _, term = pin.rpartition("/")
                iterm = block().findInst(inst).findITerm(term) if block().findInst(inst) else None
                if iterm is not None and iterm.getNet() is not None and iterm.getNet().getWire() is not None:
                    odb.dbWire_destroy(iterm.getNet().getWire())
            continue
        nets = marker_nets(f"{reports}/{label}_drc.rpt")
        if not nets:
            return
        print(f"{label}: {len(nets)} nets at router markers lose their wires")
        tcl("global_route -start_incremental")
        for net in nets:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        tcl("global_route -end_incremental")
    raise RuntimeError(f"detailed_route still ends with markers or pins without access, see {reports}/{label}_drc.rpt")


MEND_BUFFER = "sg13g2_buf_4"


def limit_rows(path):
    """(check, pin, limit, value) for each row of report_check_types
    -violators, under its heading."""
    rows = []
    check = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("max "):
                check = line.strip().removeprefix("max ")
            elif line.rstrip().endswith("(VIOLATED)"):
                if check not in ("slew", "fanout", "capacitance"):
                    raise RuntimeError(f"{path}: a violation under no known heading: {line.strip()}")
                rows.append((check, words[0], float(words[1]), float(words[2])))
    return rows


def mend_limits(path):
    """Pins that the last extraction found over a limit, and that
    repair_design on the placement estimate left, get a buffer of their own:
    beside a driver over its capacitance, beside a load whose slew is over,
    and for a driver over its fanout, a second buffer that takes the loads
    beyond the limit."""
    # Numbered on from the mends of earlier rounds
    first = sum(1 for inst in block().getInsts() if inst.getName().startswith("mend_"))
    mended = 0
    nets = set()
    for check, name, limit, value in view_limit_rows(path):
        iterm = pin_iterm(name)
        if iterm is None or iterm.getNet() is None:
            # A port: the next extraction reports it again
            print(f"mend_limits: {name} is no connected instance pin, left as it is")
            continue
        net = iterm.getNet()
        if net.getSigType() == "CLOCK":
            # A buffer on a clock net shifts the registers below it
            print(f"mend_limits: {name} ({check}) is on clock net {net.getName()}, left to the tree")
            continue
        if check == "fanout" or not iterm.isOutputSignal():
            loads = [other for other in net.getITerms() if other.isInputSignal()]
            loads.sort(key=lambda other: (other.getBBox().xCenter(), other.getBBox().yCenter()))
            moved = loads[:int(value - limit) + 1] if check == "fanout" else [iterm]
            ports = []
        else:
            if net.getName() in nets:
                continue
            moved = [other for other in net.getITerms() if other.isInputSignal()]
            ports = list(net.getBTerms())
        nets.add(net.getName())
        box = moved[0].getBBox() if check == "fanout" else iterm.getBBox()
        add_buffer(MEND_BUFFER, f"mend_{check}_{first + mended}", net, (box.xCenter(), box.yCenter()), clock=False,
                   loads=moved + ports)
        print(f"mend_limits: {name} ({check} {value} against {limit}): {len(moved)} loads behind a buffer")
        mended += 1
    return mended


def mend_ports():
    """Every switching port meets a buffer: an input's logic loads go behind
    a buffer beside the pin, and an output driven by logic gets one ahead of
    it. The clock ports (CLOCK_PORTS) are left to their trees. A diode
    beside the pin stays on it; one beside a gate that moves behind the
    buffer moves with the gate, or it would hold the port's net out to where
    the gate stands."""
    clocks = set(setting("CLOCK_PORTS", "clk_main clk_half scan_clk").split())
    # Numbered on from the port buffers of earlier rounds
    first = sum(1 for inst in block().getInsts() if inst.getName().startswith("mend_port_"))
    mended = 0
    for bterm in block().getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or bterm.getName() in clocks:
            continue
        pins = bterm.getBPins()
        box = pins[0].getBBox() if pins else None
        if box is None:
            continue
        where = (box.xCenter(), box.yCenter())
        if bterm.getIoType() == "INPUT":
            logic = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_tree_cell(iterm.getInst())
                     and iterm.getInst().getMaster().getName() != DIODE]
            if not logic:
                continue
            diodes = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == DIODE
                      and not near_point(iterm.getInst(), where)
                      and any(near(iterm.getInst(), gate.getInst()) for gate in logic)]
            add_buffer(MEND_BUFFER, f"mend_port_{first + mended}", net, where, clock=False, loads=logic + diodes)
        elif bterm.getIoType() == "OUTPUT":
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers or all(is_tree_cell(iterm.getInst()) for iterm in drivers):
                continue
            # The port and its loads outside go behind a buffer beside the pin
            add_buffer(MEND_BUFFER, f"mend_port_{first + mended}", net, where, clock=False, loads=[bterm])
        else:
            continue
        print(f"mend_ports: {bterm.getName()} gets a buffer")
        mended += 1
    return mended


def guard_nets(database, spef, path):
    """Nets whose worst functional setup slack over both corners is under
    GUARD_SLACK, from a session of its own with the functional constraints."""
    env = dict(os.environ, DATABASE=database, SPEF_SLOW=corner_spef(spef, "slow"),
               SPEF_FAST=corner_spef(spef, "fast"), GUARD_NETS=path,
               GUARD_SLACK=str(setting("GUARD_SLACK", 1.0, float)))
    subprocess.run(["openroad", "-exit", "-no_splash", "-threads", setting("THREADS"), "flow/guard.tcl"], env=env,
                   check=True, stdout=subprocess.DEVNULL)
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    nets = [block().findNet(name) for name in names]
    missing = [name for name, net in zip(names, nets) if net is None]
    if missing:
        raise RuntimeError(f"guarded nets not in the database: {missing[:5]}")
    return nets


def record_hold_cells(reports, before, label):
    """Appends the cells that hold repair just added to the stage's list,
    one "instance master" line each."""
    path = os.path.join(reports, "hold_cells.txt")
    added = sorted((inst.getName(), inst.getMaster().getName()) for inst in block().getInsts()
                   if inst.getName() not in before)
    with open(path, "a") as handle:
        handle.write(f"# repair_timing -hold, {label}: {len(added)} cells\n")
        handle.writelines(f"{name} {master}\n" for name, master in added)


def repair_round(reports, label, mode, spef, limits=None, guarded=()):
    """One round: repair with the extracted parasitics (spef), then reroute
    what moved. Cells that were there before and kept their size are locked
    while the new and resized ones are legalized, so that only those move;
    they lose their wires, and only their nets are routed again."""
    old = places()
    status = {inst.getName(): inst.getPlacementStatus() for inst in block().getInsts()}
    tcl("remove_fillers")
    tcl("global_route -start_incremental")
    hold_margin = setting("ECO_HOLD_MARGIN", setting("HOLD_MARGIN"))
    extracted = net_pins()
    mended = mend_limits(limits) if mode == "func" and limits else 0
    mended += mend_ports() if mode == "func" else 0

    # Every net that the mends left alone keeps its extracted wires. The
    # placement estimate stands in for the rest and for each net that repair
    # changes below; without an estimate, hold repair timed its new nets with
    # no wire at all. The estimate must follow the mends: database edits made
    # after it leave nets pending, and the next repair stops on EST-0104.
    pins = net_pins()
    changed = {name for name in extracted.keys() | pins.keys() if extracted.get(name) != pins.get(name)}
    tcl("estimate_parasitics -placement")
    read_kept_parasitics(spef, changed)

    result = {}
    if mode == "func":
        # Rebuffering on a routed net fails where its global route no longer
        # reaches every pin (RSZ-0074), so setup is repaired by sizing alone
        # Buffer removal is left out too: it took the buffers off ports.
        setup_margin = setting("ECO_SETUP_MARGIN", setting("SETUP_MARGIN", 0.0, float), float)
        tcl(f"repair_timing -setup -skip_buffering -skip_buffer_removal "
            f"-setup_margin {setup_margin} -hold_margin {hold_margin}")
    # Guarded nets are kept from hold repair for this call only
    kept = [net for net in guarded if not net.isDoNotTouch()]
    for net in kept:
        net.setDoNotTouch(True)
    before = {inst.getName() for inst in block().getInsts()}
    tcl(f"repair_timing -hold -hold_margin {hold_margin}")
    record_hold_cells(reports, before, label)
    for net in kept:
        net.setDoNotTouch(False)
    if mode == "func":
        # The limits last, with margins for sign-off's extraction. On a fresh
        # placement estimate of every net, run 14's first round split
        # u_covariance's powers fan-out, over the limit only by a diode,
        # behind a buf_1 at 0.16 pF, which the next extraction read as
        # -0.395 ns. It now works on the round's parasitics and leaves
        # diode-only fanout alone, as sign-off counts none, and any setup that
        # it still costs is sized back before the round ends.
        result["setup_before_limits_ns"] = round(worst_setup(), 3)
        diode_only = diode_fanout_nets(f"{reports}/{label}_limits.txt")
        for net in diode_only:
            net.setDoNotTouch(True)
        limits_command = f"repair_design -slew_margin {setting('SLEW_MARGIN', 0, int)} -cap_margin {setting('CAP_MARGIN', 0, int)}"
        try:
            tcl(limits_command)
        except RuntimeError as error:
            # At the top a net whose global route no longer reaches every
            # pin stopped it (RSZ-0074, run 16); the round then repairs the
            # limits on the placement estimate, as before release 2.0
            if "RSZ-0074" not in str(error):
                raise
            result["limits_on_estimate"] = str(error).splitlines()[0]
            tcl("estimate_parasitics -placement")
            tcl(limits_command)
        for net in diode_only:
            net.setDoNotTouch(False)
        result["setup_after_limits_ns"] = round(worst_setup(), 3)
        if result["setup_after_limits_ns"] < min(result["setup_before_limits_ns"], setup_margin):
            tcl(f"repair_timing -setup -skip_buffering -skip_buffer_removal "
                f"-setup_margin {setup_margin} -hold_margin {hold_margin}")
            result["setup_after_limits_ns"] = round(worst_setup(), 3)
    locked = []
    for inst in block().getInsts():
        name = inst.getName()
        if name in old and old[name] == (inst.getLocation(), inst.getMaster().getName()) \
                and status[name] == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")

    # Repair puts new gates on the inputs (port buffers, delay cells); each
    # gets its diode
    diodes = protect_inputs()
    new = places()
    touched = {name for name, place in new.items() if old.get(name) != place}
    nets = set()
    for name in touched:
        for iterm in block().findInst(name).getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
                nets.add(net.getName())
    for name in nets:
        wire = block().findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    tcl("global_route -end_incremental")
    detailed_route(reports, label)
    antennas = antenna_nets(f"{reports}/{label}_antenna.rpt")
    for _ in range(3):
        if not antennas:
            break
        # Rerouted nets can break the antenna rule again. One diode round
        # left 2 nets in a trial of the partition's shift repair, so up to
        # three are run.
        tcl(f"repair_antennas {DIODE} -iterations 1 -ratio_margin 30 -allow_congestion")
        detailed_route(reports, label)
        antennas = antenna_nets(f"{reports}/{label}_antenna.rpt")
    # Filler placement works on the placer's own copy of the rows, which the
    # diode moves made in the database since its last run leave stale; in
    # run 20's partition it filled three old gaps under shifted cells. A
    # placement pass with every cell held makes it read them again.
    held = [inst for inst in block().getInsts() if inst.getPlacementStatus() == "PLACED"]
    for inst in held:
        inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst in held:
        inst.setPlacementStatus("PLACED")
    tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
    tcl("global_connect")
    with open(f"{reports}/{label}_drc.rpt") as handle:
        markers = handle.read().count("violation type")
    result.update({"mended_pins": mended, "input_diodes": diodes, "input_diode_gap_um": diode_gap(),
                   "changed_cells": len(touched), "rerouted_nets": len(nets), "router_markers": markers,
                   "antenna_nets": antennas})
    if mode == "shift":
        result["guarded_nets"] = len(kept)
    return result


def main():
    mode = setting("ECO_MODE", "func")
    source, stage = STAGES[mode]
    reports = start(stage)
    clock = Clock(reports)
    out = setting("OUT")
    with open(os.path.join(reports, "hold_cells.txt"), "w") as handle:
        handle.write(f"# Cells added by hold repair in stage {stage}, written by flow/eco.py\n")
    tcl("source flow/corners.tcl")
    tcl("source flow/report.tcl")
    tcl("source flow/flat_reference.tcl")
    tcl(f"load_corners {out}/{source}.odb")
    read_mode_constraints(mode)
    tcl("apply_settings")
    tcl(f"set_routing_layers -signal {setting('MIN_LAYER')}-{setting('MAX_LAYER')}")
    extract(f"{out}/{source}.odb", f"{out}/{stage}_0.spef", mode)
    figures = worst(reports, "round_0")
    summary = {"mode": mode, "round_0": figures}
    clock.lap("load and extract")

    rounds = setting("ECO_ROUNDS" if mode == "func" else "SHIFT_ROUNDS", 2 if mode == "func" else 1, int)
    round = 0
    result = {}
    database, spef = f"{out}/{source}.odb", f"{out}/{stage}_0.spef"
    while needs_repair(figures, mode) and round < rounds:
        round += 1
        guarded = guard_nets(database, spef, f"{reports}/round_{round}_guard.txt") if mode == "shift" else ()
        result = repair_round(reports, f"round_{round}", mode, spef, f"{reports}/round_{round - 1}/electrical.txt",
                              guarded)
        tcl(f"write_db {out}/{stage}.odb")
        database, spef = f"{out}/{stage}.odb", f"{out}/{stage}_{round}.spef"
        extract(database, spef, mode)
        figures = worst(reports, f"round_{round}")
        summary[f"round_{round}"] = dict(result, **figures)
        clock.lap(f"round {round}")

    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"require_supply {reports}")
    tcl(f"write_db {out}/{stage}.odb")
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    clock.lap("checks and writing")
    print(json.dumps(summary, indent=2))
    if result.get("router_markers") or result.get("antenna_nets"):
        raise RuntimeError(f"the repair leaves {result['router_markers']} router markers and "
                           f"{result['antenna_nets']} antenna nets")


main()
