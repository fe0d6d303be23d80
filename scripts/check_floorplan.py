# Floorplan and scan targets of a placed level (openroad -python -exit
# check_floorplan.py DATABASE SETTINGS DERIVATION); any miss fails
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import odb

import scan

UTILIZATION_RANGE = (0.54, 0.58)
CLOCK_CENTRE_TOLERANCE = 0.05
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_PINS = ("CLK", "GATE")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def name(inst):
    return inst.getName().replace("\\", "")


def pin_box(bterm):
    pins = list(bterm.getBPins())
    return pins[0].getBBox() if pins else None


def edge(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def through_buffers(net):
    """Ports and cell inputs that a net reaches, looking through buffers."""
    ports, loads, todo = set(), [], [net]
    while todo:
        current = todo.pop()
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf_"):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    todo.append(output)
            else:
                loads.append(iterm)
    return ports, loads


class Check:
    def __init__(self, database, settings, derivation):
        self.block = database.getChip().getBlock()
        self.tech = database.getTech()
        self.units = self.tech.getDbUnitsPerMicron()
        self.settings = settings
        self.derivation = derivation
        self.level = settings["DESIGN"]
        self.misses = []
        self.die = self.block.getDieArea()
        self.chained = {}

    def miss(self, message):
        self.misses.append(message)
        print(f"MISS {message}")

    def note(self, message):
        print(f"ok   {message}")

    def um(self, value):
        return value / self.units

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def utilization(self):
        area = sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                   for inst in self.block.getInsts() if not inst.getMaster().isBlock())
        core = self.block.getCoreArea()
        blocked = 0.0
        for inst in self.macros():
            box = inst.getBBox()
            halo = inst.getHalo()
            extra = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            x0, y0 = max(box.xMin() - extra[0], core.xMin()), max(box.yMin() - extra[1], core.yMin())
            x1, y1 = min(box.xMax() + extra[2], core.xMax()), min(box.yMax() + extra[3], core.yMax())
            blocked += self.um(max(0, x1 - x0)) * self.um(max(0, y1 - y0))
        free = self.um(core.dx()) * self.um(core.dy()) - blocked
        placed = area / free
        planned = self.derivation["utilization_with_allowance"]
        low, high = UTILIZATION_RANGE
        if self.level == "beam_part" and not low <= planned <= high:
            self.miss(f"planned utilization {planned:.3f} is outside {low}..{high}")
        else:
            self.note(f"planned utilization {planned:.3f}")
        print(f"     placed utilization {placed:.4f} ({area:.0f} um2 of {free:.0f} um2 free)")

    def keep_outs(self):
        rows = [row.getBBox() for row in self.block.getRows()]
        minimum = float(self.settings.get("MACRO_HALO", "0") or 0) * self.units
        for inst in self.macros():
            halo = inst.getHalo()
            if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < minimum \
                    or max(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) == 0:
                self.miss(f"{name(inst)} has no keep-out of {minimum / self.units} um")
                continue
            box = inst.getBBox()
            x0, y0 = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
            x1, y1 = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
            if any(r.xMin() < x1 and x0 < r.xMax() and r.yMin() < y1 and y0 < r.yMax() for r in rows):
                self.miss(f"rows reach into the keep-out of {name(inst)}")
            else:
                self.note(f"keep-out around {name(inst)}")

    def channels(self):
        rows = [row.getBBox() for row in self.block.getRows()]
        column = sorted(self.macros(), key=lambda inst: inst.getBBox().yMin())
        for lower, upper in zip(column, column[1:]):
            bottom, top = lower.getBBox().yMax(), upper.getBBox().yMin()
            inside = [r for r in rows if bottom <= r.yMin() and r.yMax() <= top]
            if not inside:
                self.miss(f"no rows in the channel between {name(lower)} and {name(upper)}")
            else:
                self.note(f"{len(inside)} row segments between {name(lower)} and {name(upper)}")

    def orientation(self):
        """Each macro's pins face the placement region of the module that
        drives it: the partition's regions are the south logic (every module
        without a channel of its own) and one channel per named module."""
        regions = self.derivation.get("regions", [])
        fenced = {module for region in regions for module in region["modules"] if module != "*"}
        halo = float(self.settings.get("MACRO_HALO", "0") or 0)
        for inst in self.macros():
            box = inst.getBBox()
            signal = [iterm.getBBox() for iterm in inst.getITerms()
                      if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
            if signal and all(pin.yMin() == box.yMin() for pin in signal):
                faces, edge_y = "south", self.um(box.yMin()) - halo
                side = 3
            elif signal and all(pin.yMax() == box.yMax() for pin in signal):
                faces, edge_y = "north", self.um(box.yMax()) + halo
                side = 1
            else:
                self.miss(f"{name(inst)} ({inst.getOrient()}) has pins on more than one edge")
                continue
            if self.level != "beam_part":
                if faces != "south":
                    self.miss(f"{name(inst)} ({inst.getOrient()}) faces {faces}, not south")
                else:
                    self.note(f"{name(inst)} ({inst.getOrient()}) has its pins south")
                continue
            owner = name(inst).split("/")[0]
            faced = [region for region in regions if abs(region["box"][side] - edge_y) < 0.5]
            if not faced:
                self.miss(f"{name(inst)} ({inst.getOrient()}) faces {faces}, onto no placement region")
                continue
            region = faced[0]
            own = owner in region["modules"] if region["modules"] != ["*"] else owner not in fenced
            if own:
                self.note(f"{name(inst)} ({inst.getOrient()}) faces {faces}, onto the {region['name']} region")
            else:
                self.miss(f"{name(inst)} ({inst.getOrient()}) faces {faces}, onto the {region['name']} region, "
                          f"not that of {owner}")

    def pins(self):
        before = len(self.misses)
        sides = {}
        boxes = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() != "SIGNAL":
                continue
            box = pin_box(bterm)
            if box is None:
                self.miss(f"{bterm.getName()} is not placed")
                continue
            sides[bterm.getName()] = edge(box, self.die)
            boxes[bterm.getName()] = box
        centre = (self.die.xMin() + self.die.xMax()) / 2
        tolerance = CLOCK_CENTRE_TOLERANCE * self.die.dx()

        def expect(pattern, side):
            for pin, found in sorted(sides.items()):
                if re.fullmatch(pattern, pin) and found != side:
                    self.miss(f"{pin} is on the {found} edge, not the {side}")

        def near_centre(pin):
            if pin in boxes and abs(boxes[pin].xCenter() - centre) > tolerance:
                self.miss(f"{pin} is {self.um(boxes[pin].xCenter() - centre):+.1f} um from the middle")

        if self.level == "beam_part":
            expect(r".*", "south")
            clocks = [boxes[pin].xCenter() for pin in ("clk_main", "clk_half") if pin in boxes]
            for pin in ("clk_main", "clk_half"):
                near_centre(pin)
            for pin, box in boxes.items():
                if re.match(r"(bcast|cfg)_", pin) and clocks and box.xCenter() > min(clocks):
                    self.miss(f"{pin} is east of the clock pins")
                if re.match(r"rec_", pin) and clocks and box.xCenter() < max(clocks):
                    self.miss(f"{pin} is west of the clock pins")
        else:
            expect(r"in_.*", "west")
            expect(r"out_.*", "east")
            expect(r"clk_main|scan_clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "south")
            near_centre("clk_main")
            strip_top = self.derivation["strip_top_um"] * self.units
            for pin, box in boxes.items():
                if re.match(r"(in|out)_", pin) and box.yMax() > strip_top:
                    self.miss(f"{pin} lies north of the logic strip")
        if len(self.misses) == before:
            self.note(f"{len(sides)} signal pins on their edges")

    def layers(self):
        limits = tomllib.load(open(f"signoff/{self.level}.limits.toml", "rb"))["routing"]
        wanted = limits["top_layer"]
        setting = self.settings.get("MAX_LAYER")
        if setting != wanted:
            self.miss(f"max signal layer is {setting}, the limits say {wanted}")
        else:
            self.note(f"max signal layer {setting}")
        top = self.tech.findLayer(wanted).getRoutingLevel()
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if bterm.getSigType() == "SIGNAL" and layer.getRoutingLevel() > top:
                        self.miss(f"pin {bterm.getName()} is on {layer.getName()}, above {wanted}")
                    if bterm.getSigType() in ("POWER", "GROUND") and layer.getName() != limits["top_supply_layer"]:
                        self.miss(f"supply pin {bterm.getName()} is on {layer.getName()}")

    def chains(self):
        sources = {source: domain for domain, source in
                   (item.split(":") for item in self.settings["SCAN_DOMAINS"].split())}
        wanted = {int(index): domain for domain, index in
                  (item.split(":") for item in self.settings["SCAN_CHAINS"].split())}
        seen = set()
        for index, domain in sorted(wanted.items()):
            bterm = self.block.findBTerm(f"scan_in[{index}]")
            net = bterm.getNet() if bterm else None
            flops = []
            while net is not None:
                ports, loads = through_buffers(net)
                if f"scan_out[{index}]" in ports:
                    break
                loads = [i for i in loads if i.getMTerm().getName() == "SCD"
                         and i.getInst().getMaster().getName() in scan.SCAN_FLOPS]
                if len(loads) != 1 or loads[0].getInst().getName() in seen:
                    net = None
                    break
                inst = loads[0].getInst()
                seen.add(inst.getName())
                self.chained[inst.getName()] = index
                flops.append(inst)
                net = inst.findITerm("Q").getNet()
            if net is None:
                self.miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                continue
            domains = {scan.clock_domain(inst, sources) for inst in flops}
            if domains != {(domain, False)}:
                self.miss(f"chain {index} has flops of {sorted(str(d) for d in domains)}, not only {domain}")
            else:
                self.note(f"chain {index}: {len(flops)} flops, all in {domain}")
        strays = [name(inst) for inst in self.block.getInsts()
                  if inst.getMaster().getName() in scan.SCAN_FLOPS and inst.getName() not in seen
                  and not inst.getName().startswith(scan.SPARE_PREFIX)]
        if strays:
            self.miss(f"{len(strays)} scan flops are on no chain, e.g. {strays[:3]}")

    def spares(self):
        """Spare cells wait, idle, for a metal-only change. Each group holds
        the level's SPARE_CELLS, less the flop where no register lies within
        SPARE_REACH of the group; no spare may be in a chain, have a clock
        pin on a clock, or have an input that a tie cell does not hold."""
        sources = {source: domain for domain, source in
                   (item.split(":") for item in self.settings["SCAN_DOMAINS"].split())}
        wanted = dict(scan.spare_mix(self.settings.get("SPARE_CELLS", "")))
        groups = {}
        for inst in self.block.getInsts():
            if inst.getName().startswith(scan.SPARE_PREFIX):
                group = inst.getName()[len(scan.SPARE_PREFIX):].split("_")[0]
                groups.setdefault(group, []).append(inst)
        if not wanted:
            self.miss("SPARE_CELLS is not set")
            return
        if not groups:
            self.miss(f"no spare cells (prefix {scan.SPARE_PREFIX})")
            return

        reach = float(self.settings.get("SPARE_REACH", "0") or 0)
        if reach <= 0:
            self.miss("SPARE_REACH is not set")
            return
        flops = {master for master in wanted if master in scan.SCAN_FLOPS}
        registers = []
        for inst in self.block.getInsts():
            if inst.getMaster().getName() in scan.SCAN_FLOPS and not inst.getName().startswith(scan.SPARE_PREFIX):
                box = inst.getBBox()
                registers.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        print(f"     spares ({scan.SPARE_PREFIX}*) are kept for metal-only changes: inputs on tie cells, "
              f"outputs open, clocks tied low, on no chain")
        before = len(self.misses)
        totals = {}
        area = 0.0
        for group, insts in sorted(groups.items(), key=lambda item: (len(item[0]), item[0])):
            have = {}
            for inst in insts:
                master = inst.getMaster().getName()
                have[master] = have.get(master, 0) + 1
                totals[master] = totals.get(master, 0) + 1
                area += self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                if master in TIE_CELLS:
                    continue
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        self.spare_input(inst, iterm, sources)
                if inst.getName() in self.chained:
                    self.miss(f"spare {name(inst)} is in scan chain {self.chained[inst.getName()]}")
            boxes = [inst.getBBox() for inst in insts]
            # A group with no register within reach has no flop (flow/spares.py)
            middle = ((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                      (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2)
            nearest = min((abs(x - middle[0]) + abs(y - middle[1]) for x, y in registers), default=None)
            unserved = nearest is None or self.um(nearest) > reach
            for master, count in wanted.items():
                if master in flops and unserved:
                    count = 0
                if have.get(master, 0) != count:
                    self.miss(f"spare group {group} has {have.get(master, 0)} {master}, not {count}"
                              + (" (no register within reach)" if master in flops and unserved else ""))
            tied = sum(count for master, count in have.items() if master in TIE_CELLS)
            print(f"     {scan.SPARE_PREFIX}{group}_*: {len(insts) - tied} cells and {tied} tie cells in "
                  f"({self.um(min(b.xMin() for b in boxes)):.1f} {self.um(min(b.yMin() for b in boxes)):.1f}) to "
                  f"({self.um(max(b.xMax() for b in boxes)):.1f} {self.um(max(b.yMax() for b in boxes)):.1f})")
        cells = sum(count for master, count in totals.items() if master not in TIE_CELLS)
        ties = sum(count for master, count in totals.items() if master in TIE_CELLS)
        if len(self.misses) == before:
            self.note(f"spares: {len(groups)} groups, {cells} cells and {ties} tie cells ({area:.0f} um2), all idle")
        print("     spares by type: " + ", ".join(f"{master.removeprefix('sg13g2_')} {count}"
                                              for master, count in sorted(totals.items())))

    def spare_input(self, inst, iterm, sources):
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            self.miss(f"spare {name(inst)} has a floating input {pin} (no net)")
            return
        if pin in CLOCK_PINS:
            domain, _ = scan.clock_domain(inst, sources) if pin == "CLK" else (None, False)
            if domain is not None or net.getSigType() == "CLOCK":
                self.miss(f"spare {name(inst)} is on clock net {net.getName()} ({domain or 'clock'})")
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports or len(drivers) != 1 or drivers[0].getMaster().getName() not in TIE_CELLS:
            source = ports[0] if ports else name(drivers[0]) if drivers else "nothing"
            self.miss(f"spare {name(inst)} has a floating input {pin} (driven by {source}, not a tie cell)")


def main():
    database_path, settings_path, derivation_path = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    settings = read_settings(settings_path)
    with open(derivation_path) as handle:
        derivation = json.load(handle)
    check = Check(database, settings, derivation)
    print(f"Floorplan and scan of {check.level} in {database_path}")
    check.utilization()
    check.keep_outs()
    if check.level == "beam_part":
        check.channels()
    check.orientation()
    check.pins()
    check.layers()
    check.chains()
    check.spares()
    if check.misses:
        print(f"{len(check.misses)} misses")
        sys.exit(1)
    print("all targets met")


if __name__ == "__main__":
    main()
