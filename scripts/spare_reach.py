#!/usr/bin/env python3
"""Reach of a spare cell: the detour table from the slow Liberty, and the o21ai case timed in OpenSTA."""
import argparse
import bisect
import os
import re
import subprocess
import sys

PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
SPARES = ("o21ai_1", "a21oi_1", "nor2_1", "nand2_1", "inv_1", "mux2_1", "buf_1", "inv_2", "buf_2")
DRIVER, REGISTER, TIMED = "sg13g2_buf_1", "sg13g2_sdfrbpq_1", "o21ai_1"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
AXES = ("input_net_transition", "total_output_net_capacitance")
SEGMENTS = 20
RULE = "=" * 28 + "  " + "=" * 33
TIMED_RULE = "  ".join(["=" * 10] * 4)


class Failure(Exception):
    """A missing or unreadable input, or a failed sta run."""


# Liberty groups and attributes
TOKEN = re.compile(r'\s*(?:(\})|([\w.\-]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.\-]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    stack, position = [{"attrs": {}, "groups": []}], 0
    while match := TOKEN.match(text, position):
        position = match.end()
        close, group, args, brace, name, value = match.groups()
        if close:
            stack.pop()
        elif group and brace == "{":
            stack[-1]["groups"].append({"kind": group, "name": args.strip().strip('"'), "attrs": {}, "groups": []})
            stack.append(stack[-1]["groups"][-1])
        elif group:
            stack[-1]["attrs"][group] = args
        else:
            stack[-1]["attrs"][name] = value.strip('"')
    if text[position:].strip() or len(stack) != 1 or not stack[0]["groups"]:
        raise Failure(f"{path} does not parse near: {text[position:position + 80].strip()!r}")
    groups = stack[0]["groups"][0]["groups"]
    return ({group["name"]: group for group in groups if group["kind"] == "cell"},
            {group["name"]: group["attrs"] for group in groups if group["kind"] == "lu_table_template"})


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


# Bilinear, and linear past the table's edges as in STA
def lookup(table, slew, load):
    rows, columns, values = table

    def span(axis, x):
        k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return k, (x - axis[k]) / (axis[k + 1] - axis[k])

    (a, fa), (b, fb) = span(rows, slew), span(columns, load)
    return ((1 - fa) * ((1 - fb) * values[a][b] + fb * values[a][b + 1])
            + fa * ((1 - fb) * values[a + 1][b] + fb * values[a + 1][b + 1]))


class Cell:
    def __init__(self, library, name):
        cells, self.templates = library
        if name not in cells:
            raise Failure(f"no cell {name} in the Liberty file")
        self.name = name
        self.pins = {pin["name"]: pin for pin in cells[name]["groups"] if pin["kind"] == "pin"}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["attrs"].get("direction") == "input"]

    def capacitance(self, pin):
        if "capacitance" not in self.pins.get(pin, {"attrs": {}})["attrs"]:
            raise Failure(f"{self.name} has no capacitance for pin {pin}")
        return float(self.pins[pin]["attrs"]["capacitance"])

    def table(self, group, related, pin, kind):
        if "index_2" not in (group or {"attrs": {}})["attrs"]:
            raise Failure(f"{self.name} {related} -> {pin} has no {kind} table")
        template = self.templates.get(group["name"], {})
        if (template.get("variable_1"), template.get("variable_2")) != AXES:
            raise Failure(f"{self.name} {group['kind']} uses template {group['name']}, not one of slew by load")
        rows, columns = numbers(group["attrs"]["index_1"]), numbers(group["attrs"]["index_2"])
        values = numbers(group["attrs"].get("values", ""))
        if len(values) != len(rows) * len(columns):
            raise Failure(f"{self.name} {group['kind']} holds {len(values)} values, not {len(rows)} x {len(columns)}")
        return rows, columns, [values[k * len(columns):(k + 1) * len(columns)] for k in range(len(rows))]

    def stage(self, related, slew, load, kind="combinational"):
        """Worse of rise and fall over every arc from the pin, as (delay, output transition)."""
        arcs = []
        for pin in self.pins.values():
            for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
                if (timing["attrs"].get("related_pin", "").strip('"') == related
                        and timing["attrs"].get("timing_type", "combinational") == kind):
                    tables = {table["kind"]: table for table in timing["groups"]}
                    arcs.append({name: self.table(tables.get(name), related, pin["name"], name) for name in TABLES})
        if not arcs:
            raise Failure(f"{self.name} has no {kind} arc from pin {related}")
        return tuple(max(lookup(arc[edge], slew, load) for arc in arcs for edge in pair)
                     for pair in (TABLES[:2], TABLES[2:]))


def largest(fits, low, high, tolerance):
    if not fits(low) or fits(high):
        raise Failure(f"the budget is not crossed between {low} and {high} um")
    while high - low > tolerance:
        middle = (low + high) / 2
        low, high = (middle, high) if fits(middle) else (low, middle)
    return low


# Elmore model of the detour
def reach_table(library, wire, budget):
    resistance, capacitance = wire
    driver, register = Cell(library, DRIVER), Cell(library, REGISTER)
    launch_slew = register.stage("CLK", 0.0, driver.capacitance("A"), "rising_edge")[1]
    capture = register.capacitance("D")
    rows = []
    for name in SPARES:
        spare = Cell(library, "sg13g2_" + name)
        reaches = {}
        for pin in spare.inputs():
            load = spare.capacitance(pin)

            def detour(length):
                first, slew = driver.stage("A", launch_slew, capacitance * length + load)
                second = spare.stage(pin, slew, capacitance * length + capture)[0]
                # Elmore of both wires, each R (C / 2 + its far pin)
                return first + second + resistance * length * (capacitance * length + load + capture)

            # The budget covers what the wire adds, so the cells' own delay at zero length is taken off.
            reaches[pin] = largest(lambda length: detour(length) - detour(0.0) <= budget, 0.0, 5000.0, 0.05)
        slowest = min(reaches.values())
        rows.append((name, [pin for pin in reaches if reaches[pin] - slowest < 1.0], slowest, len(reaches)))
    return rows


# Timed case in OpenSTA
NETLIST = """module spare_reach (clk_main, d, scd, sce, reset_b, {ties}, q_out);
  input clk_main, d, scd, sce, reset_b, {ties};
  output q_out;
  wire q, x, y;
  {register} launch (.CLK(clk_main), .D(d), .SCD(scd), .SCE(sce), .RESET_B(reset_b), .Q(q));
  {driver} drive (.A(q), .X(x));
  {spare} spare (.{pin}(x){connections}, .Y(y));
  {register} capture (.CLK(clk_main), .D(y), .SCD(scd), .SCE(sce), .RESET_B(reset_b), .Q(q_out));
endmodule
"""
STA_SCRIPT = """read_liberty {liberty}
read_verilog spare_reach.v
link_design spare_reach
create_clock -name clk_main -period {period} [get_ports clk_main]
set_case_analysis 0 [get_ports sce]
set_case_analysis 1 [get_ports reset_b]
read_spef spare_reach.spef
report_checks -to capture/D -path_delay max -fields {{input_pins}} -digits 5
"""
SPEF_HEADER = "\n".join(['*SPEF "IEEE 1481-1998"', '*DESIGN "spare_reach"'] + [f'*{key} ""' for key in (
    "DATE", "VENDOR", "PROGRAM", "VERSION", "DESIGN_FLOW")] + ["*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
    "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", ""])
REPORT_LINES = (r"(-?\d+\.\d+)\s+[\^v] drive/A ", r"(-?\d+\.\d+)\s+[\^v] capture/D ",
                r"(-?\d+\.\d+)\s+\S+\s+library setup time")


def spef_net(name, source, sink, length, wire):
    resistance, capacitance = wire
    nodes = [source] + [f"{name}:{k}" for k in range(1, SEGMENTS)] + [sink]
    piece = length / SEGMENTS
    lines = [f"*D_NET {name} {capacitance * length:.6g}", "*CONN", f"*I {source} O", f"*I {sink} I", "*CAP"]
    lines += [f"{k + 1} {node} {capacitance * piece * (0.5 if k in (0, SEGMENTS) else 1):.6g}"
              for k, node in enumerate(nodes)]
    lines += ["*RES"] + [f"{k + 1} {nodes[k]} {nodes[k + 1]} {resistance * piece:.6g}" for k in range(SEGMENTS)]
    return "\n".join(lines + ["*END", ""])


def timed_point(work, pin, length, wire):
    with open(os.path.join(work, "spare_reach.spef"), "w") as handle:
        handle.write(SPEF_HEADER + spef_net("x", "drive:X", f"spare:{pin}", length, wire)
                     + spef_net("y", "spare:Y", "capture:D", length, wire))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "spare_reach.tcl"],
                            cwd=work, capture_output=True, text=True)
    report = result.stdout + result.stderr
    found = [re.search(pattern, report, re.M) for pattern in REPORT_LINES]
    if result.returncode or not all(found) or re.search(r"^(Error|Warning)", report, re.M):
        raise Failure(f"sta failed at {length:.1f} um (exit {result.returncode}):\n{report.strip()[-1500:]}")
    start, end, setup = (float(match.group(1)) for match in found)
    return end - start, -setup


# The spare's other inputs are ports without an input delay, so only the chosen pin is timed.
def timed_reach(args, library, pin, wire, budget, marks):
    os.makedirs(args.work, exist_ok=True)
    spare = Cell(library, "sg13g2_" + TIMED)
    others = [other for other in spare.inputs() if other != pin]
    with open(os.path.join(args.work, "spare_reach.v"), "w") as handle:
        handle.write(NETLIST.format(ties=", ".join(other.lower() for other in others), pin=pin, spare=spare.name,
                                    connections="".join(f", .{other}({other.lower()})" for other in others),
                                    register=REGISTER, driver=DRIVER))
    with open(os.path.join(args.work, "spare_reach.tcl"), "w") as handle:
        handle.write(STA_SCRIPT.format(liberty=os.path.abspath(args.liberty), period=args.period))
    points = {}

    def cost(length):
        if length not in points:
            points[length] = timed_point(args.work, pin, length, wire)
        return sum(points[length])

    added = largest(lambda length: cost(length) - cost(0.0) <= budget, 0.0, 2000.0, 0.25)
    whole = largest(lambda length: cost(length) <= budget, 0.0, 2000.0, 0.25) if cost(0.0) <= budget else 0.0
    shown = {0.0, round(added), round(whole)} | set(marks)
    return {length: points.get(length) or timed_point(args.work, pin, length, wire) for length in shown}, added, whole


def render(rows, budget, pin, points, added, whole):
    lines = [RULE, f"{'Spare cell (input)':28}  Largest D within {budget:.2f} ns", RULE]
    for name, pins, reach, inputs in rows:
        lines.append(f"{'``' + name + '``' + (' (' + ', '.join(pins) + ')' if inputs > 1 else ''):28}  {reach:.0f} um")
    lines += [RULE, "", f"Timed in OpenSTA, sg13g2_{TIMED} from pin {pin}. Delay runs from drive/A to capture/D,",
              "and Added is delay and setup over their values at 0 um.", "",
              TIMED_RULE, "D (um)      Delay (ns)  Setup (ns)  Added (ns)", TIMED_RULE]
    for length, (delay, setup) in sorted(points.items()):
        lines.append(f"{length:<10.0f}  {delay:<10.3f}  {setup:<10.3f}  {delay + setup - sum(points[0.0]):.3f}")
    lines += [TIMED_RULE, "", f"Timed reach, added delay and setup within {budget:.2f} ns: {added:.0f} um",
              f"Timed reach, whole detour and setup within {budget:.2f} ns: {whole:.0f} um"]
    return "\n".join(lines) + "\n"


def compare(path, rows, added):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"Largest D within.*?\n=+ +=+\n(.*?)\n=+ +=+\n", text, re.S)
    reach = re.search(r"``SPARE_REACH``\)\s+is\s+therefore\s+(\d+)\s+um", text)
    if not block or not reach:
        return [f"{path} has no reach table or SPARE_REACH sentence"]
    planned = {name: int(value) for name, value in re.findall(r"^``(\w+)``.*?(\d+) um\s*$", block.group(1), re.M)}
    misses = [f"{name}: plan {planned.get(name, 'none')}, computed {value:.0f} um" for name, _, value, _ in rows
              if name not in planned or abs(planned[name] - value) > 5.0]
    misses += [f"{name}: in the plan, not computed" for name in planned if name not in SPARES]
    if float(reach.group(1)) > added + 0.5:
        misses.append(f"SPARE_REACH {reach.group(1)} um exceeds the timed reach of {added:.0f} um")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default=f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--setrc", default=f"{PLATFORM}/setRC.tcl")
    parser.add_argument("--period", type=float, default=8.6956, help="clk_main, ns; the budget is a tenth of it")
    parser.add_argument("--work", default="build/spare_reach")
    parser.add_argument("--report")
    parser.add_argument("--compare", metavar="PLAN", help="fail when this plan's reach table differs by over 5 um a row")
    args = parser.parse_args()
    budget = args.period / 10
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    try:
        with open(args.setrc) as handle:
            rc = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", handle.read())
        if not rc:
            raise Failure(f"no set_wire_rc -signal line in {args.setrc}")
        wire = (float(rc.group(1)), float(rc.group(2)))
        library = read_liberty(args.liberty)
        rows = reach_table(library, wire, budget)
        pin, table_reach = next((pins[0], reach) for name, pins, reach, _ in rows if name == TIMED)
        points, added, whole = timed_reach(args, library, pin, wire, budget, [round(table_reach)])
        text = render(rows, budget, pin, points, added, whole)
        misses = compare(args.compare, rows, added) if args.compare else []
    except (Failure, OSError) as error:
        sys.exit(f"spare_reach: FAIL: {error}")
    if args.compare:
        text += "".join(f"Differs from {args.compare}: {miss}\n" for miss in misses) or \
            f"Every row of {args.compare} is within 5 um, and its SPARE_REACH within the timed reach\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if misses:
        sys.exit(f"spare_reach: FAIL: {len(misses)} of the plan's figures differ")


if __name__ == "__main__":
    main()
