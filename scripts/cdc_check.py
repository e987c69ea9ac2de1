#!/usr/bin/env python3
# ============================================================================
# cdc_check.py
# Clock-crossing list and routed-delay bounds
# ============================================================================
"""Lists every clock crossing of a routed design and checks it.

A register input whose fan-in cone starts at a register of another clock is
a crossing. It passes when it lands on the first stage of a synchronizer
(a cell named ...meta...), or when it is the read data of a crossing FIFO's
memory (the pointers are synchronized, so the data are stable when read).
Its largest routed delay must stay below the smaller of the two clock
periods, so that the bits of a gray pointer or a held word arrive within one
cycle of each other. Asynchronous resets that arrive from another clock
domain fail. Logic delay is taken as the Trellis maximum of a LUT, and a
connection without a reported delay as 1.0 ns (an upper bound for the
intra-slice nets that nextpnr omits).

usage: cdc_check.py ROUTED.json REPORT.json OUT.md
Exit 0 when every crossing passes, 3 when one fails, 1 when input is missing.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UNREPORTED_DELAY = 1.0
LOGIC_DELAY = 0.306
REGISTER_TYPES = {"TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "IOLOGIC", "SIOLOGIC"}
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK", "SCLK")
DATA_PORTS = {"DI", "M", "CE", "TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3"}


def load(path, what):
    if not Path(path).exists():
        print(f"missing {what}: {path}")
        sys.exit(1)
    with open(path) as handle:
        return json.load(handle)


def instance_of(name):
    """Hierarchy of a flattened cell name, up to the crossing cell."""
    match = re.match(r"(.*?(?:cdc_async_fifo|cdc_handshake|cdc_sync2|reset_sync|u_\w*fifo\w*|"
                     r"u_\w*sync\w*|u_\w*handshake\w*)[^.]*)", name)
    return match.group(1) if match else name.rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("out")
    args = parser.parse_args()

    routed = load(args.routed, "routed netlist")
    report = load(args.report, "timing report")
    if "detailed_net_timings" not in report or "fmax" not in report:
        print("report lacks detailed_net_timings or fmax")
        sys.exit(1)
    module = routed["modules"].get("top")
    if module is None:
        print("routed netlist has no module 'top'")
        sys.exit(1)
    cells = module["cells"]
    netnames = {}
    for name, data in module["netnames"].items():
        for bit in data["bits"]:
            if isinstance(bit, int):
                netnames.setdefault(bit, name)

    # Clock periods from the constraints
    periods = {}
    for net, values in report["fmax"].items():
        periods[net] = 1000.0 / values["constraint"]

    def clock_of(cell):
        connections = cells[cell]["connections"]
        for port in CLOCK_PORTS:
            bits = connections.get(port)
            if bits and isinstance(bits[0], int):
                return netnames.get(bits[0], str(bits[0]))
        return None

    def period_of(clock):
        for net, period in periods.items():
            if clock and (clock in net or net in clock):
                return period
        return None

    reported = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            reported[(net["driver"], net["port"], endpoint["cell"], endpoint["port"])] = \
                endpoint["delay"][1]
    drivers = {}
    sinks = defaultdict(list)
    for name, data in cells.items():
        directions = data.get("port_directions", {})
        for port, bits in data["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        drivers[bit] = (name, port)
                    else:
                        sinks[bit].append((name, port))
    fanout = defaultdict(list)
    for bit, (driver, port) in drivers.items():
        for sink, sink_port in sinks.get(bit, []):
            delay = reported.get((driver, port, sink, sink_port), UNREPORTED_DELAY)
            fanout[(driver, port)].append((sink, sink_port, delay))

    # Latest arrival from each register, per launching clock
    crossings = defaultdict(lambda: {"count": 0, "worst": 0.0, "kind": set(), "ok": True,
                                     "why": set()})
    for source, data in cells.items():
        if data["type"] not in REGISTER_TYPES:
            continue
        launch = clock_of(source)
        if launch is None:
            continue
        memory = data["type"] in ("DP16KD", "TRELLIS_RAMW")
        frontier = [(source, port, 0.0) for port, d in data.get("port_directions", {}).items()
                    if d == "output"]
        seen = {}
        while frontier:
            cell, port, time = frontier.pop()
            for sink, sink_port, delay in fanout.get((cell, port), []):
                at = time + delay
                sink_type = cells[sink]["type"]
                if sink_type in REGISTER_TYPES:
                    capture = clock_of(sink)
                    if capture is None or capture == launch:
                        continue
                    key = (launch, capture, instance_of(sink))
                    entry = crossings[key]
                    entry["count"] += 1
                    entry["worst"] = max(entry["worst"], at)
                    bound = min(p for p in (period_of(launch), period_of(capture)) if p) \
                        if (period_of(launch) or period_of(capture)) else None
                    entry["bound"] = bound
                    if sink_port == "LSR":
                        entry["kind"].add("asynchronous reset")
                        entry["ok"] = False
                        entry["why"].add("reset from another domain")
                    elif "meta" in sink:
                        entry["kind"].add("synchronizer")
                    elif memory:
                        entry["kind"].add("FIFO memory read")
                    else:
                        entry["kind"].add("unsynchronized")
                        entry["ok"] = False
                        entry["why"].add(f"lands on {sink}.{sink_port}")
                    if bound is not None and at > bound:
                        entry["ok"] = False
                        entry["why"].add(f"delay {at:.2f} ns over {bound:.2f} ns")
                    continue
                if sink_type == "TRELLIS_COMB":
                    for out_port, d in cells[sink].get("port_directions", {}).items():
                        if d == "output":
                            t = at + LOGIC_DELAY
                            if seen.get((sink, out_port), -1) < t:
                                seen[(sink, out_port)] = t
                                frontier.append((sink, out_port, t))

    lines = ["| Launch clock | Capture clock | Crossing | Kind | Endpoints | Worst delay (ns) "
             "| Bound (ns) | Result |", "|---|---|---|---|---|---|---|---|"]
    failed = 0
    for (launch, capture, instance), entry in sorted(crossings.items()):
        bound = entry.get("bound")
        result = "pass" if entry["ok"] else "FAIL: " + "; ".join(sorted(entry["why"]))
        failed += 0 if entry["ok"] else 1
        lines.append(f"| {launch} | {capture} | {instance} | {', '.join(sorted(entry['kind']))} "
                     f"| {entry['count']} | {entry['worst']:.2f} | "
                     f"{'-' if bound is None else f'{bound:.2f}'} | {result} |")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(crossings)} crossings, {failed} failing")
    if not crossings:
        print("no crossing found")
        sys.exit(1)
    sys.exit(3 if failed else 0)


if __name__ == "__main__":
    main()
