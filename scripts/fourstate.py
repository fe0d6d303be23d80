#!/usr/bin/env python3
"""Four-state start-up simulation of lambro_dbf in Icarus Verilog."""
import json
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
out = os.path.join(root, "build", "fourstate")
os.makedirs(out, exist_ok=True)

design = json.load(open(os.path.join(root, "designs", "lambro_dbf.json")))
files = [os.path.join(root, name) for name in design["files"]]

# Icarus does not read every SystemVerilog form we use, so yosys elaborates
# the RTL first and writes it back as plain Verilog, keeping the kit cells
# and SRAM macros as instances (read from their Liberty, since yosys cannot
# parse the kit's simulation models).
macros = [f"{pdk}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v"
          for size in ("512x64", "64x64", "1024x64")]
script = (
    f"read_liberty -lib {pdk}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n"
    + "".join(f"read_liberty -lib {pdk}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib\n"
              for size in ("512x64", "64x64", "1024x64"))
    +     "read_slang --top lambro_dbf " + " ".join(files) + "\n"
    "hierarchy -top lambro_dbf\n"
    "proc\n"
    "opt_clean\n"
    f"write_verilog -noattr {out}/rtl.v\n"
)
with open(os.path.join(out, "elaborate.ys"), "w") as handle:
    handle.write(script)
subprocess.run(["yosys", "-q", "-s", os.path.join(out, "elaborate.ys")], check=True)

sources = [
    os.path.join(root, "tests", "fourstate", "fourstate_tb.v"),
    os.path.join(out, "rtl.v"),
    f"{pdk}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{pdk}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{pdk}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
] + macros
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
