# Arrival of each spare group's clock point against its domain, from the
# tree stage's register latencies, which still hold the stand-in sinks
#   python3 tests/clocks/clock_points.py LATENCY REPORT
# Fails on a missing or unparsed file or a latency file without stand-ins.
import sys
from statistics import mean

PREFIX = "clock_point_"
source, report = sys.argv[1:3]
try:
    lines = open(source).read().split("\n")
except OSError as error:
    sys.exit(f"clock_points.py: FAIL: {error}")

arrivals = {}
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4:
        sys.exit(f"clock_points.py: FAIL: {source}:{number}: unparsed line '{line}'")
    clock, corner, pin, seconds = fields
    arrivals.setdefault((clock, corner), []).append((pin, float(seconds) * 1e9))
points = sorted({pin for values in arrivals.values() for pin, _ in values if pin.startswith(PREFIX)})
if not points:
    sys.exit(f"clock_points.py: FAIL: no {PREFIX}* sink in {source}")

rows = [f"# Clock points against their domain's registers, from {source}, written by tests/clocks/clock_points.py",
        f"{'clock':9} {'corner':6} {'registers':>9} {'min_ns':>7} {'mean_ns':>8} {'max_ns':>7} "
        f"{'points':>6} {'early_ns':>8} {'late_ns':>8}"]
for (clock, corner), values in sorted(arrivals.items()):
    own = [value for pin, value in values if not pin.startswith(PREFIX)]
    stand = [value for pin, value in values if pin.startswith(PREFIX)]
    if not stand:
        continue
    middle = mean(own)
    rows.append(f"{clock:9} {corner:6} {len(own):9d} {min(own):7.3f} {middle:8.3f} {max(own):7.3f} "
                f"{len(stand):6d} {middle - min(stand):8.3f} {max(stand) - middle:8.3f}")
rows.append("early_ns and late_ns: the earliest and latest clock point against the registers' mean")
with open(report, "w") as handle:
    handle.write("\n".join(rows) + "\n")
print("\n".join(rows))
