# Scan flop swap and chain stitching on the database
import odb

from session import plain_name

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_FLOPS = set(SCAN_TWINS.values())
# Spare cells (flow/spares.py) are never stitched: their clocks are tied
SPARE_PREFIX = "spare_"


def spare_mix(text):
    """A SPARE_CELLS setting as (master, count) pairs: "buf_1:3" is three sg13g2_buf_1."""
    cells = []
    for item in text.split():
        name, _, count = item.partition(":")
        cells.append((f"sg13g2_{name}", int(count or 1)))
    return cells


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def swap(block, enable_port):
    """Replace every flop by its scan twin under the same name, SE on the enable port."""
    database = block.getDataBase()
    enable = port_net(block, enable_port)
    count = 0
    for inst in list(block.getInsts()):
        twin = SCAN_TWINS.get(inst.getMaster().getName())
        if twin is None:
            continue
        name = inst.getName()
        links = {iterm.getMTerm().getName(): iterm.getNet()
                 for iterm in inst.getITerms() if iterm.getNet() is not None}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, database.findMaster(twin), name)
        for pin, net in links.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SCE").connect(enable)
        count += 1
    return count


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(inst, sources):
    """Follow the clock pin back through buffers and clock gates to a named source."""
    return net_domain(inst.findITerm("CLK").getNet(), sources)


def net_domain(net, sources):
    """Follow a clock net back through buffers and clock gates to a named
    source, as (domain, inverted)."""
    inverted = False
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getName() in sources:
                return sources[bterm.getName()], inverted
        source = driver(net)
        if source is None:
            return None, inverted
        cell = source.getInst()
        if plain_name(cell.getName()) in sources:
            return sources[plain_name(cell.getName())], inverted
        master = cell.getMaster()
        if master.findMTerm("GCLK") is not None:
            net = cell.findITerm("CLK").getNet()
        elif master.findMTerm("A") is not None and len([m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]) == 2:
            inverted ^= master.getName().startswith("sg13g2_inv")
            net = cell.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def gated(net, sources):
    """Whether a clock gate of the design stands between a clock net and
    its domain's source, which a named source of SCAN_DOMAINS ends."""
    while net is not None:
        if any(bterm.getName() in sources for bterm in net.getBTerms()):
            return False
        source = driver(net)
        if source is None:
            return True
        cell = source.getInst()
        if plain_name(cell.getName()) in sources:
            return False
        if cell.getMaster().findMTerm("GCLK") is not None or cell.findITerm("A") is None:
            return True
        net = cell.findITerm("A").getNet()
    return True


def domains(block, sources):
    """Scan flops by clock domain, spares left out; a flop of no known
    domain stops the stage."""
    found = {}
    strays = []
    for inst in block.getInsts():
        if inst.getMaster().getName() not in SCAN_FLOPS or inst.getName().startswith(SPARE_PREFIX):
            continue
        domain, inverted = clock_domain(inst, sources)
        if domain is None or inverted:
            strays.append(plain_name(inst.getName()))
            continue
        found.setdefault(domain, []).append(inst)
    if strays:
        raise RuntimeError(f"{len(strays)} scan flops outside the scan domains, e.g. {strays[:5]}")
    return found


def connect_chain(block, index, domain, order):
    """scan_in[index] through the flops in order to scan_out[index]."""
    previous = port_net(block, f"scan_in[{index}]")
    wire = 0
    last = None
    for inst in order:
        scan_data = inst.findITerm("SCD")
        if scan_data.getNet() is not None:
            scan_data.disconnect()
        scan_data.connect(previous)
        previous = inst.findITerm("Q").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, plain_name(inst.getName()) + "_scan")
            inst.findITerm("Q").connect(previous)
        if last is not None:
            wire += abs(inst.getLocation()[0] - last[0]) + abs(inst.getLocation()[1] - last[1])
        last = inst.getLocation()
    output = block.findBTerm(f"scan_out[{index}]")
    tied = output.getNet()
    output.disconnect()
    if tied is not None:
        remove_idle_tie(tied)
    output.connect(previous)
    microns = block.getDataBase().getTech().getDbUnitsPerMicron()
    return (index, domain, len(order), plain_name(order[0].getName()), plain_name(order[-1].getName()),
            round(wire / microns))


def remove_idle_tie(net):
    """Drop the tie cell that held a scan output low in the RTL."""
    if net.getBTerms() or len(list(net.getITerms())) != 1:
        return
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
        odb.dbInst_destroy(source.getInst())
        odb.dbNet_destroy(net)
