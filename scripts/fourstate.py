#!/usr/bin/env python3
"""Four-state start-up simulation of lambro_dbf in Icarus Verilog."""
import json
import os
import subprocess
import sys

import kit_models

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# DESIGN_JSON names another design file (the ECO's patched sources)
design_file = os.environ.get("DESIGN_JSON", os.path.join("designs", "lambro_dbf.json"))
out = os.path.join(root, "build", "fourstate", os.path.splitext(os.path.basename(design_file))[0])
os.makedirs(out, exist_ok=True)

design = json.load(open(os.path.join(root, design_file)))
files = [os.path.join(root, name) for name in design["files"]]

# Icarus does not read every SystemVerilog form we use, so yosys elaborates
# the RTL first and writes it back as plain Verilog
rtl = kit_models.elaborate(files, "lambro_dbf", out)

sources = [os.path.join(root, "tests", "fourstate", "fourstate_tb.v"), rtl] + kit_models.models()
# The kit's models give one "sorry" line per timing path; keep them in a log
with open(os.path.join(out, "iverilog.log"), "w") as log:
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", os.path.join(out, "sim"),
                    "-s", "fourstate_tb"] + sources, check=True, stderr=log)

plusargs = sys.argv[1:]
result = subprocess.run(["vvp", "-n", os.path.join(out, "sim")] + plusargs,
                        capture_output=True, text=True, timeout=600)
print(result.stdout, end="")
lines = [line for line in result.stdout.splitlines() if line.startswith("FOURSTATE")]
sys.exit(0 if lines and lines[-1] == "FOURSTATE PASS" else 1)
