# How a metal-only change would hook up each spare flop of a final level
#   openroad -python -exit -no_splash -threads 2 scripts/spare_hookup.py LEVEL DATABASE REPORT [--reach UM]
# Fails on a spare flop that finds no clock leaf, reset, chain or scan enable within reach.
import argparse
import os
import sys

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(root, "flow"))
sys.path.insert(0, os.path.join(root, "scripts"))

import odb

import scan
from check_floorplan import read_settings
from session import DIODE, is_tree_cell, plain_name

# Liberty's fanout limit of 8 binds clock, tie and scan enable nets alike
FANOUT_LIMIT = 8
SPARE_PINS = ("CLK", "D", "RESET_B", "SCD", "SCE", "Q")

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--reach", type=float, help="um, x plus y; SPARE_REACH of the level by default")
parser.add_argument("--gated", action="store_true", help="leaves behind a clock gate of the design count too")
args = parser.parse_args()


def fail(message):
    print(f"SPARE HOOKUP FAIL {args.level}: {message}")
    sys.exit(1)


# Settings of the flow and the level
settings = {}
for path in (f"{root}/flow/flow.mk", f"{root}/flow/{args.level}.mk"):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    settings.update(read_settings(path))
if not all(settings.get(key) for key in ("SCAN_DOMAINS", "SCAN_ENABLE", "SPARE_REACH")):
    fail(f"flow/{args.level}.mk lacks SCAN_DOMAINS, SCAN_ENABLE or SPARE_REACH")
sources = {source: domain for domain, source in (item.split(":") for item in settings["SCAN_DOMAINS"].split())}
domain_names = list(dict.fromkeys(sources.values()))
reach = args.reach if args.reach is not None else float(settings["SPARE_REACH"])

if not os.path.isfile(args.database):
    fail(f"missing {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"no block in {args.database}")
units = database.getTech().getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    """Inputs and output ports on a net; antenna diodes are no fanout, as sign-off counts it."""
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
               and iterm.getInst().getMaster().getName() != DIODE) \
        + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def upstream(net):
    """The first net above net that no buffer or delay cell drives."""
    while net is not None:
        source = scan.driver(net)
        if source is None or not is_tree_cell(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()
    return None


# Functional registers and their domains
registers, strays = {}, []
spares = [inst for inst in block.getInsts()
          if inst.getName().startswith(scan.SPARE_PREFIX) and inst.getMaster().findMTerm("CLK") is not None]
for inst in block.getInsts():
    if inst.getMaster().getName() in scan.SCAN_FLOPS and not inst.getName().startswith(scan.SPARE_PREFIX):
        domain, inverted = scan.clock_domain(inst, sources)
        if domain is None or inverted:
            strays.append(plain_name(inst.getName()))
        registers[inst.getName()] = (inst, domain, centre(inst))
if not spares:
    fail(f"no spare flops ({scan.SPARE_PREFIX}*) in {args.database}")
if not registers:
    fail(f"no registers ({', '.join(sorted(scan.SCAN_FLOPS))}) in {args.database}")
if strays:
    fail(f"{len(strays)} registers of no known domain, e.g. {strays[:3]}")
for inst in spares:
    missing = [pin for pin in SPARE_PINS if inst.getMaster().findMTerm(pin) is None]
    if missing:
        fail(f"spare flop {plain_name(inst.getName())} ({inst.getMaster().getName()}) has no pin {', '.join(missing)}")

# Clock leaves, reset nets, chain flops and scan enable nets
leaves, resets, chained, enables, points = [], {}, [], {}, []
for net in block.getNets():
    clocked = [iterm.getInst().getName() for iterm in net.getITerms()
               if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getName() in registers]
    source = scan.driver(net)
    if clocked and source is not None and is_tree_cell(source.getInst()):
        domains = {registers[name][1] for name in clocked}
        if len(domains) != 1:
            fail(f"clock leaf {plain_name(net.getName())} drives registers of {sorted(domains)}")
        leaves.append((domains.pop(), scan.gated(net, sources), loads(net), source.getInst(),
                       centre(source.getInst())))
    elif source is not None and is_tree_cell(source.getInst()) and source.getInst().isDoNotTouch() \
            and not list(net.getBTerms()) and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        # A clock point: a tree buffer that the route stage left with no load
        # and dont_touch once a spare group's stand-in sink was deleted, found
        # as a clock by tracing it back
        domain, inverted = scan.net_domain(net, sources)
        if domain is not None and not inverted:
            points.append(net.getName())
            leaves.append((domain, scan.gated(net, sources), 0, source.getInst(), centre(source.getInst())))
for name, (inst, domain, place) in registers.items():
    net = inst.findITerm("RESET_B").getNet() if inst.findITerm("RESET_B") else None
    if net is None:
        fail(f"register {plain_name(name)} has no net on RESET_B")
    resets.setdefault(net.getName(), net)
    enable, scan_data = upstream(inst.findITerm("SCE").getNet()), upstream(inst.findITerm("SCD").getNet())
    if enable is None or scan_data is None or settings["SCAN_ENABLE"] not in [b.getName() for b in enable.getBTerms()]:
        continue
    previous = scan.driver(scan_data)
    if scan_data.getBTerms() or (previous is not None and previous.getInst().getName() in registers):
        chained.append((domain, inst, place))
        enables.setdefault(inst.findITerm("SCE").getNet().getName(), inst.findITerm("SCE").getNet())
if not leaves or not chained:
    fail(f"{len(leaves)} clock leaves and {len(chained)} chain flops found")
# A flop on a gated leaf takes an edge only while that gate is enabled, so
# such leaves serve a spare only where the change asks for it (--gated)
open_leaves = [leaf for leaf in leaves if (args.gated or not leaf[1]) and leaf[2] < FANOUT_LIMIT]


def nearest_net(nets, place):
    """Nearest net with a free fanout slot, as (distance, net, driver), tapped at its nearest cell."""
    found = []
    for net in nets.values():
        if loads(net) < FANOUT_LIMIT:
            cells = [iterm.getInst() for iterm in net.getITerms()]
            found.append((min(distance(place, centre(cell)) for cell in cells), net, scan.driver(net)))
    return min(found, key=lambda item: item[0], default=None)


def label(item):
    return f"{item[1]} {item[0]:.1f}" if item else "none"


# Hookup of each spare flop
rows, failures, worst = [], [], {}
for spare in sorted(spares, key=lambda inst: (len(inst.getName()), inst.getName())):
    place = centre(spare)
    near = sorted((distance(place, entry[2]), entry[1]) for entry in registers.values())
    counted = {near[0][1]} | {domain for span, domain in near if span <= reach}
    cells, misses = {}, []
    for domain in domain_names:
        if domain not in counted:
            cells[domain] = ("-", "-")
            continue
        leaf = min(((distance(place, entry[4]), plain_name(entry[3].getName())) for entry in open_leaves
                    if entry[0] == domain), default=None)
        after = min(((distance(place, entry[2]), plain_name(entry[1].getName())) for entry in chained
                     if entry[0] == domain), default=None)
        for item, kind in ((leaf, "clock leaf with a free slot"), (after, "chain flop")):
            if item is None or item[0] > reach:
                misses.append(f"no {domain} {kind} within {reach:g} um")
            if item is not None:
                worst[f"{domain} {kind}"] = max(worst.get(f"{domain} {kind}", 0.0), item[0])
        cells[domain] = (label(leaf), label(after))
    hookups = {}
    for kind, nets in (("reset", resets), ("scan enable", enables)):
        found = nearest_net(nets, place)
        if found is None or found[0] > reach:
            misses.append(f"no {kind} net with a free slot within {reach:g} um")
        if found is not None:
            worst[kind] = max(worst.get(kind, 0.0), found[0])
            source = found[2].getInst().getMaster().getName() if found[2] else "port"
            hookups[kind] = f"{plain_name(found[1].getName())} ({source}) {found[0]:.1f}"
    name = plain_name(spare.getName())
    if misses:
        failures.append(f"{name}: {misses[0]}")
    rows.append([name, f"{place[0]:.1f}", f"{place[1]:.1f}"]
                + [text for domain in domain_names for text in cells[domain]]
                + [hookups.get("reset", "none"), hookups.get("scan enable", "none"), ", ".join(misses) or "ok"])

# Report
header = ["spare flop", "x", "y"] + [f"{domain} {kind}" for domain in domain_names for kind in ("leaf", "chain")] \
    + ["reset net", "scan enable net", "verdict"]
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
lines = [f"Spare flop hookup of {args.level} in {args.database}", "",
         f"Each hookup must lie within {reach:g} um (x plus y between cell centres) and have fewer than "
         f"{FANOUT_LIMIT} loads.",
         "A clock leaf is measured to its buffer, a reset or scan enable net to its nearest cell, and a chain "
         "flop is the one the spare would follow.",
         "A domain counts where one of its registers lies within reach, and the domain of the nearest register "
         "always counts.",
         "Leaves behind a clock gate of the design " + ("count too." if args.gated else "are left out."),
         f"A clock point is a tree buffer with no load and dont_touch, a leaf that the tree stage kept for a spare group "
         f"({len(points)} found).", ""]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [header] + rows]
lines += ["", f"{len(spares)} spare flops, {len(failures)} without a hookup"]
for domain in domain_names:
    own = [leaf for leaf in leaves if leaf[0] == domain]
    lines.append(f"{domain}: {len(own)} leaves ({sum(1 for leaf in own if leaf[2] == 0)} clock points with no load), "
                 f"{sum(1 for leaf in own if leaf[1])} gated, "
                 f"{sum(1 for leaf in open_leaves if leaf[0] == domain)} open to a spare, "
                 f"{sum(1 for entry in chained if entry[0] == domain)} chain flops")
lines += [f"worst {kind}: {span:.1f} um" for kind, span in sorted(worst.items())]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    fail(f"{len(failures)} of {len(spares)} spare flops cannot be hooked up, e.g. {failures[0]}")
print(f"SPARE HOOKUP PASS {args.level}")
