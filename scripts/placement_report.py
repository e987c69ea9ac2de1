#!/usr/bin/env python3
# ============================================================================
# placement_report.py
# Flop groups and wire demand of a placement
# ============================================================================
"""Report from a file written by scripts/pnr_dump.py.

The flops of one half tile share their clock and reset net, so every
distinct pair of the two, with its reset mode, is a group that claims half
tiles of its own. Flops not driven by a LUT of their slice are counted
apart, because they cannot sit beside a LUT they belong to. With a
placement, the demand of every net is spread evenly over its bounding box
(half-perimeter over area), and the demand in the busiest 5 % of tiles is
split by the unit that drives it.

usage: placement_report.py DUMP [DEPTH]
"""
import collections
import json
import re
import sys


def unit_of(name, depth):
    return re.sub(r"\[\d+\]", "[]", ".".join(name.split(".")[:depth]))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    dump = json.load(open(sys.argv[1]))
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 4
    flops = dump["flops"]
    if not flops:
        sys.exit("no flops in the dump")

    # Flop groups
    groups = collections.Counter()
    alone = collections.Counter()
    for name, clock, reset, enable, mode, source in flops:
        key = (clock, reset, mode or "none")
        groups[key] += 1
        if source != "TRELLIS_COMB":
            alone[key] += 1
    print("%-14s %8s %8s %14s" % ("reset mode", "groups", "flops", "not from LUT"))
    for mode in ("ASYNC", "LSR_OVER_CE", "none"):
        keys = [k for k in groups if k[2] == mode]
        print("%-14s %8d %8d %14d" % (mode, len(keys), sum(groups[k] for k in keys),
                                       sum(alone[k] for k in keys)))
    print("%-14s %8d %8d %14d" % ("total", len(groups), len(flops), sum(alone.values())))

    cells = dump["cells"]
    if not cells:
        return

    # Wire demand
    width = max(c[0] for c in cells.values()) + 1
    height = max(c[1] for c in cells.values()) + 1
    demand = [[0.0] * height for _ in range(width)]
    boxes = []
    wire = 0
    for name, pins in dump["nets"]:
        places = [cells[p] for p in pins if p in cells]
        if len(places) < 2 or len(places) > 2000:
            continue
        x0 = min(p[0] for p in places)
        x1 = max(p[0] for p in places)
        y0 = min(p[1] for p in places)
        y1 = max(p[1] for p in places)
        density = (x1 - x0 + 1 + y1 - y0 + 1) / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                demand[x][y] += density
        boxes.append((pins[0], x0, x1, y0, y1, density, x1 - x0 + y1 - y0))
        wire += x1 - x0 + y1 - y0

    ranked = sorted(demand[x][y] for x in range(width) for y in range(height))
    busy = ranked[int(len(ranked) * 0.95)]
    print("\nhalf-perimeter wire %d, tile demand median %.1f, 95th percentile %.1f, max %.1f"
          % (wire, ranked[len(ranked) // 2], busy, ranked[-1]))

    hot = [(x, y) for x in range(width) for y in range(height) if demand[x][y] >= busy]
    share = collections.Counter()
    length = collections.Counter()
    for driver, x0, x1, y0, y1, density, half in boxes:
        unit = unit_of(driver, depth)
        length[unit] += half
        inside = sum(1 for x, y in hot if x0 <= x <= x1 and y0 <= y <= y1)
        share[unit] += inside * density
    total = sum(share.values()) or 1.0
    print("\n%8s %10s  %s" % ("busy %", "wire", "driving unit"))
    for unit, value in share.most_common(15):
        print("%7.1f%% %10d  %s" % (100 * value / total, length[unit], unit))


if __name__ == "__main__":
    main()
