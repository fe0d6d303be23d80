# Functional ECO on the routed top. We take the registers that the patched
# RTL adds, and the existing registers whose next state reads them, copy
# their fan-in cones from the resynthesized netlist into the released
# database, sweep the old cones that lose their loads, and place, clock,
# stitch and route only what changed.
import json
import os
import re
import shutil

import odb

import scan
from session import DIODE, Clock, block, plain_name, protect_inputs, setting, start, tcl

PREFIX = "eco1_"
# Liberty's fanout limit binds clock, scan enable and tie nets too
FANOUT_LIMIT = 8


# Netlist of the resynthesized RTL, as Yosys writes it

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def clean(name):
    return name.strip().lstrip("\\")


def bits(expression):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in re.findall(IDENTIFIER + r"|\d+'[bh][0-9a-fA-F]+", expression[1:-1])]
    return [clean(expression)] if expression else []


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        # Port directions of the kept modules, whose instances are no masters
        self.modules = {}
        for name, header in re.findall(r"\nmodule (%s)\s*\((.*?)\nendmodule" % IDENTIFIER, text, re.S):
            self.modules[clean(name)] = {clean(port): direction for direction, port in
                                         re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(%s)\s*;" % IDENTIFIER,
                                                    header, re.M)}
        body = re.search(r"\nmodule %s\((.*?)\nendmodule" % re.escape(top), text, re.S).group(1)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for index in range(low, high + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        pattern = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\);" % (IDENTIFIER, IDENTIFIER), re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            connections = dict((pin, bits(expression))
                               for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
            self.cells[clean(name)] = (clean(master), connections)


def pin_name(pin, connection, index):
    """The database pin of bit index of a connection (a bus counts from its top bit)."""
    return pin if len(connection) == 1 else f"{pin}[{len(connection) - 1 - index}]"


def database_name(name):
    """A flattened name as the database keeps the released ones, with its
    hierarchy separators and brackets escaped. Left bare, the brackets read
    as a bus bit, and the written SPEF no longer matched the netlist."""
    return re.sub(r"([/\[\]])", r"\\\1", name)


def is_flop(master):
    return master in scan.SCAN_TWINS or master in scan.SCAN_FLOPS


def main():
    reports = start("5_2_eco1")
    clock = Clock(reports)
    out = setting("OUT")
    tcl("source flow/corners.tcl")
    tcl("source flow/report.tcl")
    tcl(f"load_corners {setting('ECO_START')}")
    tcl("read_flow_constraints")
    tcl("apply_settings")
    database = block().getDataBase()
    netlist = Netlist(setting("ECO_NETLIST"), setting("DESIGN"))

    # The incremental global route starts ahead of every edit, since it
    # learns of new and changed nets only while it is open. Started after
    # them, it left 27 of the new nets without guides, and open.
    tcl("remove_fillers")
    tcl(f"set_routing_layers -signal {setting('MIN_LAYER')}-{setting('MAX_LAYER')}")
    tcl("global_route -start_incremental")
    clock.lap("load")

    # Directions of every pin in the netlist, from the masters
    def direction(master, pin):
        if master in netlist.modules:
            return {"input": "INPUT", "output": "OUTPUT"}[netlist.modules[master][pin]]
        found = database.findMaster(master)
        if found is None:
            raise RuntimeError(f"the netlist's cell {master} is no master of the database")
        term = found.findMTerm(pin) or found.findMTerm(f"{pin}[0]")
        if term is None:
            raise RuntimeError(f"{master} has no pin {pin}")
        return term.getIoType()

    drivers = {}
    for name, (master, connections) in netlist.cells.items():
        for pin, connection in connections.items():
            if direction(master, pin) == "OUTPUT":
                for index, bit in enumerate(connection):
                    drivers[bit] = (name, pin_name(pin, connection, index))

    # Registers are matched by name without the suffix of Yosys's cell type
    # ($_DFF_P_ and the like), which changes where a reset is found or lost
    start_names = {inst.getName() for inst in block().getInsts()}
    instances = {plain_name(inst.getName()): inst for inst in block().getInsts()}
    registers = {plain_name(inst.getName()).split("$")[0]: inst for inst in block().getInsts()
                 if is_flop(inst.getMaster().getName())}

    def existing(cell):
        if is_flop(netlist.cells[cell][0]):
            return registers.get(cell.split("$")[0])
        return instances.get(cell)

    flops = {name for name, (master, _) in netlist.cells.items() if is_flop(master)}
    new_flops = sorted(name for name in flops if existing(name) is None)
    if not new_flops:
        raise RuntimeError("the patched netlist adds no register")

    # Cones back to registers, ports and hardened blocks
    def cone(nets):
        gates, leaves, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in netlist.ports or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                leaves.add(net)
                continue
            if net not in drivers:
                raise RuntimeError(f"net {net} of the patched netlist has no driver")
            cell, _ = drivers[net]
            master, connections = netlist.cells[cell]
            if master in netlist.modules:
                raise RuntimeError(f"net {net} comes from the kept module {cell}, which the ECO can't reach into")
            if cell in gates:
                continue
            if is_flop(master) or database.findMaster(master).isBlock():
                leaves.add(net)
                continue
            gates.add(cell)
            for pin, connection in connections.items():
                if direction(master, pin) == "INPUT":
                    stack.extend(connection)
        return gates, leaves

    def data_nets(cell):
        master, connections = netlist.cells[cell]
        return [bit for pin, connection in connections.items() if pin != "CLK"
                and direction(master, pin) == "INPUT" for bit in connection]

    # Existing registers whose next state reads a new register change too
    new_q = {netlist.cells[name][1]["Q"][0] for name in new_flops}
    changed = sorted(name for name in flops if existing(name) is not None
                     and cone(netlist.cells[name][1]["D"])[1] & new_q)
    gates, leaves = set(), set()
    for name in new_flops:
        found = cone(data_nets(name))
        gates |= found[0]
        leaves |= found[1]
    for name in changed:
        found = cone(netlist.cells[name][1]["D"])
        gates |= found[0]
        leaves |= found[1]
    if any(re.fullmatch(r"\d+'[bh].*", leaf) for leaf in leaves):
        raise RuntimeError("a cone reads a constant that synthesis left without a tie cell")
    clock.lap("cones")

    # Leaves in the database: a register's or a block's output pin, or an
    # input port. Where such a net feeds one buffer alone (a port buffer, or
    # the buffers that carry a partition's output down to the strip), the
    # new logic goes behind the last buffer, as the old logic did.
    def leaf_net(bit):
        if bit in netlist.ports:
            net = block().findBTerm(bit).getNet()
        else:
            cell, pin = drivers[bit]
            inst = existing(cell)
            if inst is None:
                raise RuntimeError(f"leaf {bit}: {cell} is not in the database")
            net = inst.findITerm(pin).getNet()
        while True:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                     and iterm.getInst().getMaster().getName() != DIODE]
            if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
                return net
            net = loads[0].getInst().findITerm("X").getNet()

    nets = {}
    for bit in leaves:
        if bit not in new_q:
            nets[bit] = leaf_net(bit)

    # New cells and nets; the new registers keep their names, so that
    # equivalence matches them, and take their scan twins
    def new_net(bit):
        if bit not in nets:
            name = database_name(bit) if bit in new_q else PREFIX + re.sub(r"\W", "_", bit).strip("_")
            nets[bit] = odb.dbNet_create(block(), name)
        return nets[bit]

    added = {}
    for cell in sorted(gates) + new_flops:
        master, connections = netlist.cells[cell]
        if cell in gates:
            name = PREFIX + re.sub(r"\W", "_", cell).strip("_")
        else:
            name = database_name(cell)
            master = scan.SCAN_TWINS[master]
        inst = odb.dbInst_create(block(), database.findMaster(master), name)
        if inst is None:
            raise RuntimeError(f"could not add {name}")
        for pin, connection in connections.items():
            if pin == "CLK":
                continue
            inst.findITerm(pin).connect(new_net(connection[0]))
        added[cell] = inst

    # The changed registers take their new cones; the old ones are swept
    # where nothing reads them any more
    old_nets = []
    for name in changed:
        data = existing(name).findITerm("D")
        old_nets.append(data.getNet())
        data.disconnect()
        data.connect(nets[netlist.cells[name][1]["D"][0]])
    removed = []
    while old_nets:
        net = old_nets.pop()
        if net is None or list(net.getBTerms()):
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and iterm.getInst().getMaster().getName() != DIODE]
        if loads:
            continue
        source = scan.driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_flop(inst.getMaster().getName()) or inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            other = iterm.getNet()
            if other is not None and iterm.isInputSignal() and other.getSigType() == "SIGNAL":
                old_nets.append(other)
        for iterm in list(net.getITerms()):
            if iterm.getInst().getMaster().getName() == DIODE:
                removed.append((iterm.getInst().getName(), DIODE))
                odb.dbInst_destroy(iterm.getInst())
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
    clock.lap("netlist")

    # Each new cell goes where the cells that it joins stand, new cells
    # counting at their own estimate
    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    fixed = {}
    for inst in added.values():
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL",):
                continue
            for other in net.getITerms():
                if other.getInst().getName() not in {cell.getName() for cell in added.values()} \
                        and other.getInst().getMaster().getName() != DIODE:
                    points.append(centre(other.getInst()) if not other.getInst().getMaster().isBlock()
                                  else (other.getBBox().xCenter(), other.getBBox().yCenter()))
        fixed[inst.getName()] = points
    where = {}
    strip = [centre(existing(name)) for name in changed] or [(0, 0)]
    for inst in added.values():
        points = fixed[inst.getName()] or strip
        where[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    neighbours = {}
    for inst in added.values():
        neighbours[inst.getName()] = set()
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                neighbours[inst.getName()] |= {other.getInst().getName() for other in iterm.getNet().getITerms()
                                               if other.getInst().getName() in where} - {inst.getName()}
    for _ in range(50):
        for name, others in neighbours.items():
            points = fixed[name] + [where[other] for other in others]
            if points:
                where[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for inst in added.values():
        x, y = where[inst.getName()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")

    # Clock, scan enable and scan data of the new registers
    def loads_of(net):
        return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                   and iterm.getInst().getMaster().getName() != DIODE)

    def distance(point, inst):
        x, y = centre(inst)
        return abs(point[0] - x) + abs(point[1] - y)

    hooked = []
    for name in new_flops:
        inst = added[name]
        point = where[inst.getName()]
        clock_net = netlist.cells[name][1]["CLK"][0]
        peers = [existing(other) for other in flops if existing(other) is not None
                 and netlist.cells[other][1]["CLK"][0] == clock_net]
        if not peers:
            raise RuntimeError(f"{name}: no register of the database shares its clock {clock_net}")
        free = [peer for peer in peers if loads_of(peer.findITerm("CLK").getNet()) < FANOUT_LIMIT]
        if not free:
            raise RuntimeError(f"{name}: every leaf of clock {clock_net} is at the fanout limit")
        peer = min(free, key=lambda peer: distance(point, peer))
        inst.findITerm("CLK").connect(peer.findITerm("CLK").getNet())
        enables = [other for other in block().getInsts() if other.getMaster().getName() in scan.SCAN_FLOPS
                   and other.getName() not in {cell.getName() for cell in added.values()}
                   and loads_of(other.findITerm("SCE").getNet()) < FANOUT_LIMIT]
        enable = min(enables, key=lambda other: distance(point, other))
        inst.findITerm("SCE").connect(enable.findITerm("SCE").getNet())
        hooked.append({"register": name, "clock_net": peer.findITerm("CLK").getNet().getName(),
                       "clock_peer": plain_name(peer.getName()),
                       "enable_net": enable.findITerm("SCE").getNet().getName()})

    # The new registers join the chain of their clock's domain between the
    # two neighbours that add the least scan wire
    domains = dict(entry.split(":") for entry in setting("SCAN_DOMAINS").split())
    sources = {instance: domain for domain, instance in domains.items()}
    chains = dict(entry.split(":") for entry in setting("SCAN_CHAINS").split())
    found = scan.domains(block(), sources)
    stitched = []
    for domain, members in found.items():
        joining = [added[name] for name in new_flops if added[name] in members]
        if not joining:
            continue
        index = int(chains[domain])
        order = chain_order(index)
        best = None
        for position in range(len(order) - 1):
            first, second = order[position], order[position + 1]
            cost = distance(centre(first), joining[0]) + distance(centre(second), joining[-1]) \
                - distance(centre(first), second)
            if best is None or cost < best[0]:
                best = (cost, position)
        position = best[1]
        # Nearest neighbour from the register that the new ones follow
        rest, path, point = list(joining), [], centre(order[position])
        while rest:
            following = min(rest, key=lambda inst: distance(point, inst))
            rest.remove(following)
            path.append(following)
            point = centre(following)
        after = order[position + 1]
        link = after.findITerm("SCD").getNet()
        after.findITerm("SCD").disconnect()
        previous = link
        for inst in path:
            inst.findITerm("SCD").connect(previous)
            previous = inst.findITerm("Q").getNet()
        after.findITerm("SCD").connect(previous)
        stitched.append({"chain": index, "domain": domain, "after": plain_name(order[position].getName()),
                         "before": plain_name(after.getName()),
                         "registers": [plain_name(inst.getName()) for inst in path],
                         "length": len(order) + len(path)})
    if sum(len(entry["registers"]) for entry in stitched) != len(new_flops):
        raise RuntimeError("some new registers are in no scan domain")
    clock.lap("clock and scan")

    # Placement of the new cells alone, then the nets that they touch are
    # routed again
    edge_diodes = protect_edges(added.values())
    input_diodes = protect_inputs()
    new_names = {inst.getName() for inst in block().getInsts()} - start_names
    locked = []
    for inst in block().getInsts():
        if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    touched = set()
    for name in new_names:
        for iterm in block().findInst(name).getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"):
                touched.add(iterm.getNet().getName())
    for name in changed:
        touched.add(existing(name).findITerm("D").getNet().getName())
    for name in touched:
        net = block().findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental")
    clock.lap("placement and global route")

    tcl(f"detailed_route -output_drc {reports}/drc.rpt -droute_end_iter {setting('ROUTE_ITERATIONS', 64, int)} -verbose 1")
    antennas = antenna_nets(f"{reports}/antenna.rpt")
    rounds = 0
    while antennas and rounds < 3:
        rounds += 1
        tcl(f"repair_antennas {DIODE} -iterations 1 -ratio_margin 30 -allow_congestion")
        tcl(f"detailed_route -output_drc {reports}/drc.rpt -droute_end_iter {setting('ROUTE_ITERATIONS', 64, int)} -verbose 1")
        antennas = antenna_nets(f"{reports}/antenna.rpt")
    tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
    tcl("global_connect")
    clock.lap("detailed route")

    with open(f"{reports}/drc.rpt") as handle:
        markers = handle.read().count("violation type")
    summary = {
        "registers_added": new_flops,
        "registers_changed": changed,
        "gates_added": len(gates),
        "diodes_added": edge_diodes + input_diodes,
        "cells_added": len(new_names),
        "cells_removed": len(removed),
        "nets_rerouted": len(touched),
        "router_markers": markers,
        "antenna_nets": antennas,
        "antenna_rounds": rounds,
        "clock_hooks": hooked,
        "scan": stitched,
    }
    with open(os.path.join(reports, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    with open(os.path.join(reports, "cells_added.txt"), "w") as handle:
        handle.write("# Cells added by the ECO, written by flow/functional_eco.py\n")
        handle.writelines(f"{plain_name(name)} {block().findInst(name).getMaster().getName()}\n"
                          for name in sorted(new_names))
    with open(os.path.join(reports, "cells_removed.txt"), "w") as handle:
        handle.write("# Cells removed by the ECO, written by flow/functional_eco.py\n")
        handle.writelines(f"{plain_name(name)} {master}\n" for name, master in sorted(removed))

    # Chain lengths for the scan shift check, and the floorplan's figures
    # for the final stage, from the released build
    start_out = os.path.dirname(setting("ECO_START"))
    with open(os.path.join(start_out, "reports", "4_place", "summary.json")) as handle:
        placed = json.load(handle)
    for chain in placed["chains"]:
        for entry in stitched:
            if chain["index"] == entry["chain"]:
                chain["flops"] += len(entry["registers"])
    os.makedirs(os.path.join(out, "reports", "4_place"), exist_ok=True)
    with open(os.path.join(out, "reports", "4_place", "summary.json"), "w") as handle:
        json.dump(placed, handle, indent=2)
    os.makedirs(os.path.join(out, "reports", "2_floorplan"), exist_ok=True)
    shutil.copy(os.path.join(start_out, "reports", "2_floorplan", "derivation.json"),
                os.path.join(out, "reports", "2_floorplan", "derivation.json"))

    tcl(f"check_placement -verbose -report_file_name {reports}/placement.rpt")
    tcl(f"require_supply {reports}")
    tcl(f"write_db {out}/5_2_eco1.odb")
    clock.lap("checks and writing")
    print(json.dumps(summary, indent=2))
    if markers or antennas:
        raise RuntimeError(f"the ECO route leaves {markers} router markers and {antennas} antenna nets")


def chain_order(index):
    """Scan flops of chain index in shift order, from its scan input through
    any buffers and delay cells on the links."""
    net = block().findBTerm(f"scan_in[{index}]").getNet()
    order = []
    while True:
        following = None
        stack, seen = [net], set()
        while stack and following is None:
            current = stack.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName() in scan.SCAN_FLOPS and iterm.getMTerm().getName() == "SCD":
                    following = inst
                    break
                if inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    stack.append(inst.findITerm("X").getNet())
        if following is None:
            break
        order.append(following)
        net = following.findITerm("Q").getNet()
    if not order:
        raise RuntimeError(f"chain {index} has no scan flop")
    return order


def protect_edges(cells):
    """A new gate driven by a partition's output gets a diode beside it, as
    routing gives the released ones: the partition's abstract carries no
    antenna figures."""
    master = block().getDataBase().findMaster(DIODE)
    count = 0
    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal():
                continue
            source = scan.driver(net)
            if source is None or not source.getInst().getMaster().isBlock():
                continue
            diode = odb.dbInst_create(block(), master, f"{PREFIX}edge_diode_{count}")
            diode.findITerm("A").connect(net)
            diode.setLocation(*inst.getLocation())
            diode.setPlacementStatus("PLACED")
            count += 1
    return count


def antenna_nets(path):
    tcl("utl::teeStringBegin")
    tcl(f"check_antennas -report_file {path}")
    found = re.search(r"Found (\d+) net violations", tcl("utl::teeStringEnd"))
    if not found:
        raise RuntimeError(f"check_antennas gave no count, see {path}")
    return int(found.group(1))


main()
