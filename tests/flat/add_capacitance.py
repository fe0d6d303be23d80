#!/usr/bin/env python3
"""Writes a copy of a SPEF with 5 pF (or the third argument, in pF) more on
one clk_main leaf net (or the net that the fourth argument names)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
picofarads = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
wanted = sys.argv[4] if len(sys.argv) > 4 else r"clknet_leaf_\d+_clk_main"
text = open(source).read()
unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
if not unit:
    sys.exit("no *C_UNIT")
added = picofarads / float(unit.group(1)) * {"PF": 1.0, "FF": 1e3}[unit.group(2).upper()]

# The net by its name map index, or by name where there is no map
net = re.search(rf"^(\*\d+)\s+({wanted})\s*$", text, re.M)
key, name = (net.group(1), net.group(2)) if net else (None, None)
if not key:
    net = re.search(rf"^\*D_NET\s+({wanted})\s", text, re.M)
    if not net:
        sys.exit(f"no net {wanted}")
    key = name = net.group(1)

# Total on the *D_NET line and the first ground capacitance of the net
header = re.compile(rf"^\*D_NET\s+{re.escape(key)}\s+(\S+)", re.M)
found = header.search(text)
if not found:
    sys.exit(f"no *D_NET for {name}")
start = found.start()
end = text.index("*END", start)
section = text[start:end]
section = header.sub(lambda m: f"*D_NET {key} {float(m.group(1)) + added:g}", section, count=1)
section, count = re.subn(r"^(\d+\s+\S+)\s+(\S+)\s*$", lambda m: f"{m.group(1)} {float(m.group(2)) + added:g}",
                         section, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no ground capacitance on {name}")
open(target, "w").write(text[:start] + section + text[end:])
print(f"{picofarads:g} pF added to {name}")
