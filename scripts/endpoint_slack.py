#!/usr/bin/env python3
# ============================================================================
# endpoint_slack.py
# Setup slack of every endpoint of one clock, from a routed netlist
# ============================================================================
# usage: endpoint_slack.py ROUTED_JSON REPORT_JSON DELAYS_TSV CLOCK_NET PERIOD_NS [OUT]
#
# nextpnr-ecp5 reports only the worst path of each clock. This script
# propagates arrival times over the routed netlist to list every failing
# endpoint of CLOCK_NET and the unit it lies in. Net delays are the routed
# delays of every sink, written by the nextpnr hook scripts/route_delays.py
# (the detailed report lists only register sinks). Cell
# delays are the slowest corner of the speed-8 cell timing of the device
# database, rounded to the values nextpnr prints:
#   flop clock to Q 0.395, LUT input to F 0.180, LUT input to OFX 0.306,
#   FXA/FXB to OFX 0.180, M to OFX 0.193, carry input A/B to FCO 0.355,
#   FCI to FCO 0.056 (0 in a slice's second LUT), FCI to F 0.328 (0.293 in
#   the second LUT), block RAM clock to data 4.263,
#   LSR setup 0.287, block RAM input setup 0.444.
# Paths start at a flop or block RAM clocked by CLOCK_NET and end at one;
# paths from other clocks are left out (the crossing check covers those).
# Clock skew is taken as zero. The worst path found is compared with the
# worst clk path that nextpnr printed; a difference of more than 3 % fails
# the script, so that a wrong delay model cannot pass unseen.
# Exit status: 0 report written, 1 model differs from nextpnr, 2 bad input.
import json
import sys
from collections import defaultdict, Counter

if len(sys.argv) < 6:
    print("usage: endpoint_slack.py ROUTED REPORT DELAYS CLOCK PERIOD [OUT]")
    sys.exit(2)
routed_path, report_path, delays_path = sys.argv[1], sys.argv[2], sys.argv[3]
clock_name, period = sys.argv[4], float(sys.argv[5])
out_path = sys.argv[6] if len(sys.argv) > 6 else None

try:
    netlist = json.load(open(routed_path))
    report = json.load(open(report_path))
except (OSError, ValueError) as e:
    print(f"endpoint_slack: cannot read input: {e}")
    sys.exit(2)

top = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
mod = top[0] if top else list(netlist["modules"].values())[0]
cells = mod["cells"]
netnames = {}
for name, n in mod["netnames"].items():
    for b in n["bits"]:
        netnames.setdefault(b, name)

CLK_Q = 0.395
LUT_F = 0.180
LUT_OFX = 0.306
FX_OFX = 0.180
M_OFX = 0.193
CARRY_IN = 0.355
FCI_FCO = 0.056
FCI_F = 0.328
FCI_F_SECOND = 0.293
RAM_CLK_DO = 4.263
LSR_SETUP = 0.287
RAM_SETUP = 0.444

# Clock net of each sequential cell
def clock_of(cell):
    conn = cell["connections"]
    for p in ("CLK", "CLKA", "CLKB", "WCK"):
        if p in conn and conn[p]:
            return netnames.get(conn[p][0], "?")
    return None

def is_clock(netname):
    return netname is not None and netname.endswith(clock_name)

# Net delays to each sink: (driver cell, driver port) -> [(cell, port, delay)]
fanout = defaultdict(list)
driver_of = {}
try:
    with open(delays_path) as f:
        for lineno, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"endpoint_slack: {delays_path}:{lineno}: unparsed line")
                sys.exit(2)
            key = (fields[0], fields[1])
            d = float(fields[4])
            fanout[key].append((fields[2], fields[3], d))
            driver_of[(fields[2], fields[3])] = (key, d)
except (OSError, ValueError) as e:
    print(f"endpoint_slack: cannot read delays: {e}")
    sys.exit(2)
if not driver_of:
    print("endpoint_slack: delay file is empty")
    sys.exit(2)

# Combinational arcs of the packed cells
def comb_arcs(cell, out_port):
    t = cell["type"]
    if t == "TRELLIS_COMB":
        mode = cell["parameters"].get("MODE", "LOGIC")
        # The second LUT of a slice passes the carry on at no cost
        second = cell["attributes"].get("NEXTPNR_BEL", "").endswith("K1")
        if out_port == "F":
            arcs = [(p, LUT_F) for p in "ABCD"]
            if mode == "CCU2":
                arcs.append(("FCI", FCI_F_SECOND if second else FCI_F))
            return arcs
        if out_port == "OFX":
            return [(p, LUT_OFX) for p in "ABCD"] + [("FXA", FX_OFX), ("FXB", FX_OFX), ("M", M_OFX)]
        if out_port == "FCO":
            return [("A", CARRY_IN), ("B", CARRY_IN), ("FCI", 0.0 if second else FCI_FCO)]
        return []
    if t == "TRELLIS_RAMW":
        return [(p, 0.0) for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")]
    return None

sequential_types = {"TRELLIS_FF", "DP16KD"}
arrival = {}
origin = {}
previous = {}
unknown = Counter()

def arrival_at_input(cname, port):
    src = driver_of.get((cname, port))
    if src is None:
        return None, None
    (dcell, dport), d = src
    a, o = arrival_out(dcell, dport)
    if a is None:
        return None, None
    return a + d, o

def arrival_out(cname, port):
    key = (cname, port)
    if key in arrival:
        a = arrival[key]
        return (None, None) if a == "pending" else (a, origin[key])
    stack = [(cname, port, 0)]
    # Iterative depth-first evaluation; deep LUT chains overflow recursion
    while stack:
        c, p, state = stack.pop()
        k = (c, p)
        if state == 0 and k in arrival:
            continue
        cell = cells.get(c)
        if cell is None:
            arrival[k], origin[k] = None, None
            continue
        t = cell["type"]
        if t == "TRELLIS_FF" or (t == "DP16KD" and p.startswith("DO")):
            if is_clock(clock_of(cell)):
                arrival[k] = CLK_Q if t == "TRELLIS_FF" else RAM_CLK_DO
                origin[k] = c
            else:
                arrival[k], origin[k] = None, None
            continue
        arcs = comb_arcs(cell, p)
        if arcs is None:
            unknown[t] += 1
            arrival[k], origin[k] = None, None
            continue
        if state == 0:
            arrival[k], origin[k] = "pending", None
            stack.append((c, p, 1))
            for ip, _ in arcs:
                src = driver_of.get((c, ip))
                if src is not None and src[0] not in arrival:
                    stack.append((src[0][0], src[0][1], 0))
            continue
        best, best_o, best_p = None, None, None
        for ip, delay in arcs:
            src = driver_of.get((c, ip))
            if src is None:
                continue
            (dc, dp), nd = src
            a = arrival.get((dc, dp))
            if a is None or a == "pending":
                continue
            v = a + nd + delay
            if best is None or v > best:
                best, best_o, best_p = v, origin[(dc, dp)], (dc, dp, ip)
        arrival[k], origin[k] = best, best_o
        previous[k] = best_p
    a = arrival[key]
    return (None, None) if a == "pending" else (a, origin[key])

def setup_of(cell, port):
    if cell["type"] == "TRELLIS_FF":
        return LSR_SETUP if port == "LSR" else 0.0
    return RAM_SETUP

endpoints = []
for cname, cell in cells.items():
    t = cell["type"]
    if t == "TRELLIS_FF":
        ports = ("DI", "M", "CE", "LSR")
    elif t == "DP16KD":
        ports = [p for p in cell["connections"] if not p.startswith("DO") and not p.startswith("CLK")]
    elif t == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
        ports = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
    else:
        continue
    if not is_clock(clock_of(cell)):
        continue
    for p in ports:
        a, o = arrival_at_input(cname, p)
        if a is None:
            continue
        endpoints.append((period - a - setup_of(cell, p), cname, p, o))

if not endpoints:
    print(f"endpoint_slack: no endpoint of clock {clock_name}")
    sys.exit(2)
endpoints.sort()

# Compare with the worst path nextpnr printed for this clock
worst_np = None
for cp in report["critical_paths"]:
    if cp["from"].endswith(clock_name) and cp["to"].endswith(clock_name):
        worst_np = sum(s["delay"] for s in cp["path"])
if worst_np is None:
    print(f"endpoint_slack: report has no critical path for {clock_name}")
    sys.exit(2)
worst_model = period - endpoints[0][0]
ratio = worst_model / worst_np

def unit(name):
    # Instance path and the signal a cell was named after
    parts = name.split(".")
    path = []
    for part in parts[:-1]:
        cut = min([i for i in (part.find(t) for t in ("_LUT4", "_TRELLIS", "_CCU2C", "$")) if i >= 0] or [len(part)])
        path.append(part[:cut])
        if cut < len(part):
            break
    last = parts[-1] if len(path) == len(parts) - 1 else ""
    cut = min([i for i in (last.find(t) for t in ("_LUT4", "_TRELLIS", "_CCU2C", "$")) if i >= 0] or [len(last)])
    signal = last[:cut]
    return ".".join(path + ([signal] if signal else []))

failing = [e for e in endpoints if e[0] < 0]
lines = []
lines.append(f"Clock {clock_name}, period {period:.3f} ns ({1000/period:.1f} MHz)")
lines.append(f"Endpoints timed: {len(endpoints)}; failing: {len(failing)}")
lines.append(f"Worst path, model: {worst_model:.3f} ns; nextpnr: {worst_np:.3f} ns (ratio {ratio:.3f})")
for mhz in (70, 75, 80, 85, 90, 95, 100):
    p = 1000.0 / mhz
    n = sum(1 for e in endpoints if period - e[0] > p)
    lines.append(f"  endpoints slower than {mhz} MHz: {n}")
lines.append("")
lines.append("Failing endpoints by signal, worst 60 groups (count, worst slack ns, endpoint <- start):")
groups = defaultdict(lambda: [0, 0.0])
for s, c, p, o in failing:
    key = (unit(c), unit(o or "?"))
    g = groups[key]
    g[0] += 1
    g[1] = min(g[1], s)
for (eu, su), (n, w) in sorted(groups.items(), key=lambda kv: kv[1][1])[:60]:
    lines.append(f"  {n:6d} {w:8.3f}  {eu}  <-  {su}")
lines.append("")
lines.append("Worst 20 endpoints:")
for s, c, p, o in endpoints[:20]:
    lines.append(f"  {s:8.3f}  {c}.{p}  <-  {o}")
def trace(cname, port):
    # Cells from the endpoint back to its start point
    steps = [f"{cname}.{port}"]
    src = driver_of.get((cname, port))
    while src is not None:
        (dc, dp), _ = src
        a = arrival.get((dc, dp))
        steps.append(f"{dc}.{dp}  " + (f"{a:.3f}" if isinstance(a, float) else "?"))
        p = previous.get((dc, dp))
        if p is None:
            break
        src = ((p[0], p[1]), None)
    return steps

lines.append("")
lines.append("Worst path of each of the worst 15 groups, endpoint first, with arrival in ns:")
shown = set()
for s_, c, p, o in failing:
    key = (unit(c), unit(o or "?"))
    if key in shown:
        continue
    shown.add(key)
    lines.append(f"  {s_:.3f}  {key[0]}  <-  {key[1]}")
    for step in trace(c, p):
        lines.append(f"      {step}")
    if len(shown) == 15:
        break
if unknown:
    lines.append("")
    lines.append("Cell outputs with no delay model (paths through them not timed): " +
                 ", ".join(f"{t} {n}" for t, n in unknown.items()))
text = "\n".join(lines)
print(text)
if out_path:
    open(out_path, "w").write(text + "\n")
if abs(ratio - 1.0) > 0.03:
    print(f"endpoint_slack: model worst path differs from nextpnr by {100*(ratio-1):.1f} %")
    sys.exit(1)
sys.exit(0)
