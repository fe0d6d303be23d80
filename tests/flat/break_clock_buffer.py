#!/usr/bin/env python3
"""Writes a copy of a netlist with the clk_main tree broken: one leaf buffer
and the buffer that drives it made delay cells, and another leaf buffer with
its input cut."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
leaves = re.findall(r"^ sg13g2_buf_\d+ (clkbuf_leaf_\d+_clk_main) \(.*?\.A\(([^)]*)\)", text, re.M | re.S)
if len(leaves) < 2:
    sys.exit("fewer than two clk_main leaf buffers")
(slow, trunk), (cut, _) = leaves[:2]
driver = re.search(rf"^ sg13g2_buf_\d+ (\S+) \(\.X\({re.escape(trunk)}\)", text, re.M)
if not driver:
    sys.exit(f"no buffer drives {trunk}")

for name in (slow, driver.group(1)):
    text = re.sub(rf"^ sg13g2_buf_\d+ {re.escape(name)} ", f" sg13g2_dlygate4sd3_1 {name} ", text, count=1, flags=re.M)
text, count = re.subn(rf"(^ sg13g2_buf_\d+ {cut} \(.*?\.A\()[^)]*\)", r"\1)", text, count=1, flags=re.M | re.S)
if count != 1:
    sys.exit(f"no input found on {cut}")
open(target, "w").write(text)
print(f"{slow} and {driver.group(1)} made delay cells, input of {cut} cut")
