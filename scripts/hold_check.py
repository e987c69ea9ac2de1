#!/usr/bin/env python3
# ============================================================================
# hold_check.py
# Hold check of a routed design
# ============================================================================
"""Same-clock hold check from nextpnr-ecp5's routed netlist and report.

nextpnr-ecp5 does not analyse hold, so this script does. It propagates the
earliest arrival from every register output through the routed nets, using
each net's minimum routed delay from the detailed timing report and zero
delay through logic (a lower bound), to every register input on the same
clock net. Slack is arrival minus the Trellis hold figure of the input minus
an allowance for clock skew, which nextpnr does not report.

usage: hold_check.py ROUTED.json REPORT.json OUT.json [--skew NS]
Exit 0 when every slack is >= 0, 3 on a violation, 1 when input is missing.
"""

import argparse
import json
import os
import sys
from collections import defaultdict
from heapq import heappop, heappush
from pathlib import Path

TRELLIS = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
TIMING = TRELLIS / "ECP5" / "timing" / "speed_8" / "cells.json"

SEQUENTIAL_INPUTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
    "TRELLIS_RAMW": set(),
}
CLOCK_PORTS = {"TRELLIS_FF": "CLK", "DP16KD": None, "TRELLIS_RAMW": None}


def load(path, what):
    if not Path(path).exists():
        print(f"missing {what}: {path}")
        sys.exit(1)
    with open(path) as handle:
        return json.load(handle)


def trellis_figures():
    cells = load(TIMING, "Trellis timing data")
    slice_entries = cells.get("SLOGICB")
    if not slice_entries:
        print("Trellis timing data lacks SLOGICB")
        sys.exit(1)
    clock_to_q = min(e["rising"][0] for e in slice_entries
                     if e["type"] == "IOPath" and e["from_pin"] == "CLK")
    ff_hold = {}
    for entry in slice_entries:
        if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
            pin = entry["pin"].rstrip("01")
            ff_hold[pin] = max(ff_hold.get(pin, 0), entry["hold"][2])
    worst_hold = 0
    for entries in cells.values():
        for entry in entries:
            if entry["type"] == "SetupHold":
                worst_hold = max(worst_hold, entry["hold"][2])
    ram_clock_to_out = min(e["rising"][0] for k, v in cells.items() if k.startswith("DP16KD")
                           for e in v if e["type"] == "IOPath" and e["from_pin"].startswith("CLK"))
    return {
        "clock_to_q": clock_to_q / 1000.0,
        "ff_hold": {k: v / 1000.0 for k, v in ff_hold.items()},
        "worst_hold": worst_hold / 1000.0,
        "ram_clock_to_out": ram_clock_to_out / 1000.0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--skew", type=float, default=0.30,
                        help="clock skew allowance in ns (assumed)")
    args = parser.parse_args()

    routed = load(args.routed, "routed netlist")
    report = load(args.report, "timing report")
    if "detailed_net_timings" not in report:
        print("report lacks detailed_net_timings (run nextpnr with --detailed-timing-report)")
        sys.exit(1)
    figures = trellis_figures()
    module = routed["modules"].get("top")
    if module is None:
        print("routed netlist has no module 'top'")
        sys.exit(1)
    cells = module["cells"]

    # Clock net of every register
    def clock_of(cell):
        data = cells[cell]
        for port in ("CLK", "CLKA", "CLKB", "WCK"):
            bits = data["connections"].get(port)
            if bits:
                return bits[0]
        return None

    # Fan-out from the netlist, minimum delays from the report. A connection
    # the report leaves out (nextpnr omits some intra-slice nets) counts as
    # zero delay, which keeps the bound safe.
    reported = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            reported[(net["driver"], net["port"], endpoint["cell"], endpoint["port"])] = \
                endpoint["delay"][0]
    drivers = {}
    sinks = defaultdict(list)
    for name, data in cells.items():
        directions = data.get("port_directions", {})
        for port, bits in data["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))
    fanout = defaultdict(list)
    unreported = 0
    for bit, (driver, port) in drivers.items():
        for sink, sink_port in sinks.get(bit, []):
            delay = reported.get((driver, port, sink, sink_port))
            if delay is None:
                unreported += 1
                delay = 0.0
            fanout[(driver, port)].append((sink, sink_port, delay))

    # Earliest arrival from each clock's registers
    heap = []
    arrival = {}
    for name, data in cells.items():
        kind = data["type"]
        if kind == "TRELLIS_FF":
            start = figures["clock_to_q"]
        elif kind == "DP16KD":
            start = figures["ram_clock_to_out"]
        else:
            continue
        clock = clock_of(name)
        if clock is None:
            continue
        for port, direction in data.get("port_directions", {}).items():
            if direction == "output":
                key = (name, port, clock)
                arrival[key] = start
                heappush(heap, (start, name, port, clock))

    checked = 0
    violations = []
    worst = None
    while heap:
        time, cell, port, clock = heappop(heap)
        if arrival.get((cell, port, clock), 1e9) < time:
            continue
        for sink, sink_port, delay in fanout.get((cell, port), []):
            at = time + delay
            sink_type = cells.get(sink, {}).get("type")
            if sink_type in ("TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
                if clock_of(sink) != clock:
                    continue
                if sink_type == "TRELLIS_FF":
                    if sink_port not in SEQUENTIAL_INPUTS["TRELLIS_FF"]:
                        continue
                    hold = figures["ff_hold"].get(sink_port, figures["worst_hold"])
                else:
                    hold = figures["worst_hold"]
                slack = at - hold - args.skew
                checked += 1
                if worst is None or slack < worst:
                    worst = slack
                if slack < 0:
                    violations.append({"from": cell, "to": sink, "pin": sink_port,
                                       "slack_ns": round(slack, 3)})
                continue
            if sink_type == "TRELLIS_COMB":
                for out_port, direction in cells[sink].get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    key = (sink, out_port, clock)
                    if at < arrival.get(key, 1e9):
                        arrival[key] = at
                        heappush(heap, (at, sink, out_port, clock))

    if checked == 0:
        print("no register-to-register path found")
        sys.exit(1)
    result = {
        "worst_slack_ns": round(worst, 3),
        "checked_endpoints": checked,
        "violations": len(violations),
        "first_violations": sorted(violations, key=lambda v: v["slack_ns"])[:20],
        "skew_allowance_ns": args.skew,
        "clock_to_q_ns": figures["clock_to_q"],
        "logic_delay": "zero (lower bound)",
        "connections_without_reported_delay": unreported,
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"hold: worst slack {worst:.3f} ns over {checked} endpoints, "
          f"{len(violations)} violations (skew allowance {args.skew} ns, assumed)")
    sys.exit(3 if violations else 0)


if __name__ == "__main__":
    main()
