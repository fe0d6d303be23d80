# Timing repair on the routed level with extracted parasitics, rerouting
# only the nets whose pins changed or moved
import json
import os
import re
import subprocess

import odb

from session import Clock, block, setting, start, tcl

FILL = "sg13g2_fill_1 sg13g2_fill_2"
DIODE = "sg13g2_antennanp"


def extract(database, spef):
    """Parasitics from a session of their own, then read into this one."""
    env = dict(os.environ, DATABASE=database, SPEF=spef)
    subprocess.run(["openroad", "-exit", "-no_splash", "flow/extract.tcl"], env=env, check=True,
                   stdout=subprocess.DEVNULL)
    tcl("utl::teeStringBegin")
    tcl(f"read_spef {spef}")
    log = tcl("utl::teeStringEnd")
    if "STA-1652" in log:
        raise RuntimeError(f"{spef} names nodes that are not in the design")
    tcl("read_flow_constraints")


def worst(reports, label):
    os.makedirs(f"{reports}/{label}", exist_ok=True)
    tcl(f"corner_report {reports}/{label}")
    figures = {}
    with open(f"{reports}/{label}/slack.txt") as handle:
        next(handle)
        for line in handle:
            corner, check, clock, wns, tns, _ = line.split()
            figures[f"{check}/{corner}/{clock}"] = [float(wns), float(tns)]
    return figures


def places():
    return {inst.getName(): (inst.getLocation(), inst.getMaster().getName())
            for inst in block().getInsts() if not inst.getMaster().isFiller()}


def antenna_nets(path):
    tcl("utl::teeStringBegin")
    tcl(f"check_antennas -report_file {path}")
    found = re.search(r"Found (\d+) net violations", tcl("utl::teeStringEnd"))
    if not found:
        raise RuntimeError(f"check_antennas gave no count, see {path}")
    return int(found.group(1))


def detailed_route(reports, label):
    """An ECO route can stop on a pin without an access point (DRT-1231),
    often on a net that repair never touched. That net loses its wires too
    and the route is run again."""
    for attempt in range(3):
        tcl("utl::teeStringBegin")
        try:
            tcl(f"detailed_route -output_drc {reports}/{label}_drc.rpt -verbose 1")
            tcl("utl::teeStringEnd")
            return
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
    raise RuntimeError(f"detailed_route still finds pins without access: {pins}")


def repair_round(reports, label):
    """One round: repair with the extracted parasitics, then reroute what
    moved. Cells that repair adds or resizes, and those that legalization
    moves, lose their wires, and only their nets are routed again."""
    old = places()
    tcl("remove_fillers")
    tcl("global_route -start_incremental")
    # Rebuffering on a routed net fails where its global route no longer
    # reaches every pin (RSZ-0074), so setup is repaired by sizing alone
    tcl(f"repair_timing -setup -skip_buffering -hold_margin {setting('HOLD_MARGIN')}")
    tcl(f"repair_timing -hold -hold_margin {setting('HOLD_MARGIN')}")
    tcl("detailed_placement")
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
    if antennas:
        # Rerouted nets can break the antenna rule again
        tcl(f"repair_antennas {DIODE} -iterations 1 -ratio_margin 10 -allow_congestion")
        detailed_route(reports, label)
        antennas = antenna_nets(f"{reports}/{label}_antenna.rpt")
    tcl(f"filler_placement {{{FILL}}}")
    tcl("global_connect")
    with open(f"{reports}/{label}_drc.rpt") as handle:
        markers = handle.read().count("violation type")
    return {"changed_cells": len(touched), "rerouted_nets": len(nets), "router_markers": markers,
            "antenna_nets": antennas}


def main():
    reports = start("5_3_eco")
    clock = Clock(reports)
    out = setting("OUT")
    tcl("source flow/corners.tcl")
    tcl("source flow/report.tcl")
    tcl(f"load_corners {out}/5_2_route.odb")
    tcl("read_flow_constraints")
    tcl("apply_settings")
    tcl(f"set_routing_layers -signal {setting('MIN_LAYER')}-{setting('MAX_LAYER')}")
    extract(f"{out}/5_2_route.odb", f"{out}/5_3_eco_0.spef")
    figures = worst(reports, "round_0")
    summary = {"round_0": figures}
    clock.lap("load and extract")

    round = 0
    result = {}
    while any(wns < 0 for wns, _ in figures.values()) and round < setting("ECO_ROUNDS", 2, int):
        round += 1
        result = repair_round(reports, f"round_{round}")
        tcl(f"write_db {out}/5_3_eco.odb")
        extract(f"{out}/5_3_eco.odb", f"{out}/5_3_eco_{round}.spef")
        figures = worst(reports, f"round_{round}")
        summary[f"round_{round}"] = dict(result, **figures)
        clock.lap(f"round {round}")

    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"require_supply {reports}")
    tcl(f"write_db {out}/5_3_eco.odb")
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    clock.lap("checks and writing")
    print(json.dumps(summary, indent=2))
    if result.get("router_markers") or result.get("antenna_nets"):
        raise RuntimeError(f"the repair leaves {result['router_markers']} router markers and "
                           f"{result['antenna_nets']} antenna nets")


main()
