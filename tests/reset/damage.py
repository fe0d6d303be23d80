#!/usr/bin/env python3
"""Copies the RTL with one reset fault that the partition reset runs must find."""
import glob
import os
import re
import shutil
import sys

# Each fault must match exactly once, so a change to the RTL that removes its
# text stops the copy instead of giving an undamaged one. The record and
# weight_port faults reset a unit only while both resets are low, which is
# all that the top ever does and what a power-up needs.
FAULTS = {
    "record": ("beam_part.sv",
               r"(\.rst_half_n\s+\()rst_half_n(\),\n\s+\.scan_en\s+\(scan_en\),\n\s+\.start\s+\(corrected_start\))",
               r"\1rst_half_n || rst_main_n\2"),
    "weight_write": ("bp_weights.sv",
                     r"(assign take_write = [^;]*) && rst_half_n;",
                     r"\1;"),
    "weight_port": ("beam_part.sv",
                    r"(\.rst_main_n\s+\()rst_main_n(\),\n\s+\.rst_half_n\s+\(rst_half_n\),\n\s+"
                    r"\.half_phase\s+\(half_phase\),\n\s+\.read\s+\(weight_read\))",
                    r"\1rst_main_n || rst_half_n\2"),
    "resume": ("bp_control.sv",
               r"(assign resume = )\(rst_half_n \|\| !half_phase\) && ",
               r"\g<1>1'b0 && "),
    "resume_middle": ("bp_control.sv",
                      r"(assign resume = )\(rst_half_n \|\| !half_phase\) && ",
                      r"\g<1>rst_half_n && "),
}

fault, source, target = sys.argv[1:4]
name, pattern, replacement = FAULTS[fault]
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.sv")):
    shutil.copy(path, target)

path = os.path.join(target, name)
text, count = re.subn(pattern, replacement, open(path).read())
if count != 1:
    sys.exit(f"{name}: fault '{fault}' matches {count} times, not once")
open(path, "w").write(text)
