# Figures shared by the stages after placement
from session import block, to_um


def cell_area(names=None):
    """Standard-cell area without fill, or of the named cells only."""
    total = 0.0
    for inst in block().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        if names is None or inst.getName() in names:
            total += to_um(master.getWidth()) * to_um(master.getHeight())
    return total


def latency_summary(path):
    """Latest register clock arrival and spread of every clock at every corner,
    from the lines of register_latencies."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            clock, corner, _, seconds = line.split()
            arrivals.setdefault(clock, {}).setdefault(corner, []).append(float(seconds) * 1e9)
    summary = {}
    for clock, corners in arrivals.items():
        for corner, values in corners.items():
            summary[f"{clock}/{corner}"] = {"registers": len(values), "min_ns": round(min(values), 3),
                                            "max_ns": round(max(values), 3),
                                            "skew_ns": round(max(values) - min(values), 3)}
    return summary
