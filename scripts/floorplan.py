# ============================================================================
# floorplan.py
# Placement regions of the whole image
# ============================================================================
# Run as --pre-place. FLOORPLAN_REPORT, when set, names a file that receives
# the region table as well. FLOORPLAN_SET=link keeps the link regions alone.
import os
from collections import Counter

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Tile ranges are inclusive. The device spans X 0 to 126 and Y 0 to 95, with
# bank 7 on the left at rows 20 to 44, bank 6 below it at rows 56 to 92, banks
# 2 and 3 likewise on the right, and banks 0 and 1 on the top edge.
REGIONS = [
    # name        x0   y0   x1   y1  cell name prefixes
    ("link_a_rx",   0,  12,  18,  52, ["g_channel[0].u_link_rx.", "g_channel[0].u_link_ctrl."]),
    ("link_a_tx",   0,  50,  18,  95, ["g_channel[0].u_link_tx."]),
    ("link_b_rx", 108,  12, 126,  52, ["g_channel[1].u_link_rx.", "g_channel[1].u_link_ctrl."]),
    ("link_b_tx", 108,  50, 126,  95, ["g_channel[1].u_link_tx."]),
    ("host",       24,   0, 102,  26, ["u_host."]),
    ("engine_a",    0,   0,  68,  95, ["g_channel[0].u_engine."]),
    ("engine_b",   58,   0, 126,  95, ["g_channel[1].u_engine."]),
]

# Region set
region_set = os.environ.get("FLOORPLAN_SET", "all")
if region_set == "link":
    REGIONS = [region for region in REGIONS if region[0].startswith("link_")]
elif region_set != "all":
    raise RuntimeError(f"floorplan: unknown region set {region_set}")

# Only logic, distributed RAM and block RAM are held to a region. I/O cells,
# clock buffers and PLLs keep the places that the constraints file gives.
TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"]


def inside(region, x, y):
    _, x0, y0, x1, y1, _ = region
    return x0 <= x <= x1 and y0 <= y <= y1


def group_of(name):
    for region in REGIONS:
        for prefix in region[5]:
            if name.startswith(prefix):
                return region[0]
    return None


# ----------------------------------------------------------------------------
# Capacity of each region
# ----------------------------------------------------------------------------
capacity = {region[0]: Counter() for region in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    for region in REGIONS:
        if inside(region, loc.x, loc.y):
            capacity[region[0]][bel_type] += 1

# ----------------------------------------------------------------------------
# Cells of each region
# ----------------------------------------------------------------------------
members = {region[0]: [] for region in REGIONS}
used = {region[0]: Counter() for region in REGIONS}
for name, cell in ctx.cells:
    cell_type = str(cell.type)
    if cell_type not in TYPES:
        continue
    group = group_of(name)
    if group is None:
        continue
    members[group].append(name)
    used[group][cell_type] += 1

for region in REGIONS:
    ctx.createRectangularRegion(region[0], region[1], region[2], region[3], region[4])
    for name in members[region[0]]:
        ctx.constrainCellToRegion(name, region[0])

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
lines = [f"{'region':<10} {'tiles':<19}" + " ".join(f"{t:>23}" for t in TYPES)]
errors = []
for region in REGIONS:
    name, x0, y0, x1, y1, prefixes = region
    columns = []
    for cell_type in TYPES:
        count = used[name][cell_type]
        room = capacity[name][cell_type]
        fill = f"{100.0 * count / room:5.1f} %" if room else "    - "
        columns.append(f"{count:>6} / {room:>6} {fill}")
        if count > room:
            errors.append(f"region {name} holds {count} {cell_type} cells but has room for {room}")
    lines.append(f"{name:<10} X{x0}-{x1} Y{y0}-{y1}".ljust(30) + " ".join(f"{c:>23}" for c in columns))
    if not members[name]:
        errors.append(f"region {name} matches no cell ({', '.join(prefixes)})")

report = "\n".join(lines) + "\n"
print(report, end="")
if os.environ.get("FLOORPLAN_REPORT"):
    with open(os.environ["FLOORPLAN_REPORT"], "w") as f:
        f.write(report)
        for error in errors:
            f.write(f"error: {error}\n")

# A renamed hierarchy must stop the run rather than drop its region.
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))
