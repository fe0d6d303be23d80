#!/usr/bin/env python3
"""Shift simulation through every scan chain of a level's netlist (Icarus).

usage: scan_shift.py LEVEL NETLIST [MORE_NETLISTS...]

Chain lengths come from the flow's placement report, so a netlist whose
chains do not shift the stated number of flops fails. SCAN_BUILD names the
build folder (build/eco for the ECO's top, whose stage writes its own).
"""
import json
import os
import re
import subprocess
import sys

import kit_models

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
level, netlists = sys.argv[1], [os.path.abspath(name) for name in sys.argv[2:]]
build = os.path.join(root, os.environ.get("SCAN_BUILD", "build"))
out = os.path.join(build, "scan_shift", level)
os.makedirs(out, exist_ok=True)

# Chain lengths: own chains from this level's report, and for the top the
# partition's chains behind ports 3 + 2p + d
def chains_of(name):
    with open(os.path.join(build, name, "reports", "4_place", "summary.json")) as handle:
        return {chain["index"]: chain["flops"] for chain in json.load(handle)["chains"]}

lengths = chains_of(level)
if level == "lambro_dbf":
    partition = chains_of("beam_part")
    for beam in range(4):
        for domain in (0, 1):
            lengths[3 + 2 * beam + domain] = partition[domain]
count = max(lengths) + 1
if sorted(lengths) != list(range(count)):
    sys.exit(f"chains {sorted(lengths)} are not numbered 0 to {count - 1}")

# Ports of the level, from its netlist header
text = open(netlists[0]).read()
header = re.search(r"module\s+%s\s*\((.*?)\);(.*?)\n\s*(wire|sg13g2|RM_|beam_part)" % level, text, re.S)
if not header:
    sys.exit(f"no module {level} in {netlists[0]}")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", header.group(2), re.M)
held = {"scan_clk": "scan_clk", "clk_main": "scan_clk" if level == "beam_part" else "1'b0",
        "clk_half": "scan_clk", "test_mode": "test_mode", "scan_en": "scan_en",
        "scan_in": "scan_in", "rst_n": "1'b1", "rst_main_n": "1'b1", "rst_half_n": "1'b1"}
lines = [f"{level} dut ("]
connections = []
for direction, width, name in ports:
    if direction == "input":
        connections.append(f"    .{name}({held.get(name, '0')})")
    elif name == "scan_out":
        connections.append(f"    .{name}(scan_out)")
    else:
        connections.append(f"    .{name}()")
lines.append(",\n".join(connections))
lines.append(");")
with open(os.path.join(out, "scan_dut.vh"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(out, "scan_lengths.vh"), "w") as handle:
    for index in range(count):
        handle.write(f"length[{index}] = {lengths[index]};\n")

# Kit models without the scan flops, which tests/scan/scan_cells.v replaces
cells = open(kit_models.STDCELL).read()
cells = re.sub(r"^module sg13g2_sdfrbpq_[12] \(.*?^endmodule", "", cells, flags=re.S | re.M)
with open(os.path.join(out, "cells.v"), "w") as handle:
    handle.write(cells)

sources = [os.path.join(root, "tests", "scan", "scan_tb.v"), os.path.join(root, "tests", "scan", "scan_cells.v")] \
    + kit_models.models(stdcell=os.path.join(out, "cells.v")) + netlists
with open(os.path.join(out, "iverilog.log"), "w") as log:
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", out, "-o", os.path.join(out, "sim"),
                    "-s", "scan_tb", f"-Pscan_tb.CHAINS={count}",
                    f"-Pscan_tb.MAX_LENGTH={max(lengths.values())}"] + sources, check=True, stderr=log)
result = subprocess.run(["vvp", "-n", os.path.join(out, "sim")], capture_output=True, text=True, timeout=1800)
print(result.stdout, end="")
verdicts = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
sys.exit(0 if verdicts and verdicts[-1].startswith("SCAN PASS") else 1)
