#!/usr/bin/env python3
# ============================================================================
# cdc_check.py
# Clock-crossing list and routed-delay bounds
# ============================================================================
"""Lists every clock crossing of a routed design and checks it.

A register input whose fan-in cone starts at a register of another clock is
a crossing endpoint. Endpoints are grouped by launch clock, capture clock and
the crossing cell they land in. Each endpoint gets one of the kinds below;
anything else is unsynchronized and fails.

synchronizer
    DI or M of the first stage of a cdc_sync2 (meta), of a cdc_async_fifo
    pointer chain (wr_gray_chain, rd_gray_chain) or of a cdc_handshake level
    chain (request_chain, ack_chain). Bound: the smaller period of the two
    clocks, so that the bits of a gray pointer or a multi-bit level arrive
    within one cycle of each other. The stage must be fed by one register
    of the launch clock, directly or through logic of that register alone.
    Logic of several registers can pulse while they change together, and
    the synchronizer may catch the pulse, so such a stage fails unless it
    is in GLITCH_FREE with the reason why it cannot pulse.

held word
    dst_data of a cdc_handshake, launched by its own held_data. The source
    loads held_data on the edge that raises the request and keeps it until
    the acknowledge has returned. The destination samples it on the edge
    after the request has passed all N stages of request_chain, and the
    first stage can take the request no earlier than the edge that launched
    the word, so the word has at least N destination periods to arrive.
    Bound: N x destination period, N counted in the netlist.

FIFO memory read
    A capture register in the read clock of a cdc_async_fifo whose cone
    starts at the FIFO storage (inst.memory, LUT RAM or flops written in the
    write clock). A word is written on the same write edge that advances the
    write pointer, and the read side uses it only once that pointer has
    passed all N stages of wr_gray_chain, that is at least N read periods
    after the write edge (the registered decode and the valid flag add two
    more, which are not counted). Bound: N x read period, N counted in the
    netlist. A dual-clock block RAM inside such a FIFO is listed with the
    same bound, and its crossing is internal to the RAM, so it has no routed
    delay.

reset synchronizer
    LSR of the flops of a reset_sync chain. Assertion is asynchronous and
    release is retimed by the chain, so the delay itself does not matter.
    The release must reach every stage within one capture period, or the
    second stage may see a rising first stage while it is still leaving
    reset. Bound: one capture period on the spread of the arrival times.

listed exception
    A reset or clock-tree control in EXCEPTIONS, each with its written
    reason and the bound that the reason implies.

A dual-clock block RAM outside a crossing FIFO and any other asynchronous
reset from another clock fail.

Delays are nextpnr's own. The --detailed-timing-report of nextpnr gives,
for every register input, the latest arrival time from each launch clock
that reaches it, with clock-to-output, LUT, carry and routing delays of the
routed design (clock tree delay is not included). That arrival is used as
the crossing delay, so no connection delay is assumed anywhere. The report
lists the arrivals of a sink in the order of its driver's launch clocks and
names only the first, so the arrival of a launch clock is known where at
most two clocks reach the sink; with more, the endpoint fails. nextpnr does
not time a LUT RAM read from its write clock (WCK to F), so a FIFO memory
read from LUT RAM is taken as the largest reported arrival at the endpoint
plus the Trellis speed-8 WCK to F delay, which over-counts by the read
address path. An endpoint without a reported arrival fails, and so does a
register input that nextpnr times from another clock but the cones missed.

usage: cdc_check.py ROUTED.json REPORT.json OUT.md
Exit 0 when every crossing passes, 3 when one fails, 1 when input is missing.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LUT_RAM_CLOCK_TO_OUT = 0.717
SYNC_STAGES = ("meta", "wr_gray_chain", "rd_gray_chain", "request_chain", "ack_chain")
COMB_INPUTS = {"A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1"}
COMB_OUTPUTS = {"F", "OFX", "FCO"}
RAM_WRITE_PORTS = {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE"}
IO_NOT_ENDPOINTS = {"CLK", "ECLK", "PADDI", "DI"}
IO_NOT_STARTPOINTS = {"IOLDO", "IOLTO", "INDD"}

# Resets and clock-tree controls that cross without a synchronizer. Each
# entry names its source flop, its sink, the reason and the number of
# launch-clock cycles that the reason leaves for the delay.
EXCEPTIONS = [
    {
        "source": r"(^|\.)tx_clk_div_rst_TRELLIS_FF",
        "sink": ("IOLOGIC", "LSR"),
        "kind": "gearing reset",
        "cycles": 4,
        "reason": "released 4 engine cycles before ECLKSYNCB STOP lets the "
                  "transmit edge clock run (clock_reset RELEASE_CYCLES, checked "
                  "by its simulation assertion), so the ODDRX2F see no edge "
                  "while it settles",
    },
    {
        "source": r"(^|\.)tx_clk_div_rst_TRELLIS_FF",
        "sink": ("CLKDIVF", "RST"),
        "kind": "gearing reset",
        "cycles": 4,
        "reason": "transmit divider reset, released with the gearing reset "
                  "while the edge clock is stopped",
    },
    {
        "source": r"(^|\.)tx_stop_TRELLIS_FF",
        "sink": ("ECLKSYNCB", "STOP"),
        "kind": "edge clock stop",
        "cycles": 4,
        "reason": "STOP is resynchronized by two ECLK flops inside ECLKSYNCB; "
                  "held to the gearing reset's bound so that both reach the "
                  "tree in the order the sequence sets",
    },
    {
        "source": r"(^|\.)tree_reset_TRELLIS_FF",
        "sink": ("IOLOGIC", "LSR"),
        "kind": "receive tree reset",
        "cycles": 4,
        "reason": "released 4 engine cycles before ECLKSYNCB STOP lets the "
                  "receive edge clock run (link_rx STEP_CYCLES), so the "
                  "IDDRX2F see no edge while it settles",
    },
    {
        "source": r"(^|\.)tree_reset_TRELLIS_FF",
        "sink": ("CLKDIVF", "RST"),
        "kind": "receive tree reset",
        "cycles": 4,
        "reason": "receive divider reset, released while the edge clock is "
                  "stopped",
    },
    {
        "source": r"(^|\.)tree_reset_TRELLIS_FF",
        "sink": ("TRELLIS_FF", "LSR", r"\.presence_count"),
        "kind": "receive tree reset",
        "cycles": 4,
        "reason": "the clock presence counter is cleared by the tree reset, "
                  "which is released while the receive edge clock is stopped, "
                  "so the counter leaves reset with no clk_rx edge",
    },
    {
        "source": r"(^|\.)tree_stop_TRELLIS_FF",
        "sink": ("ECLKSYNCB", "STOP"),
        "kind": "edge clock stop",
        "cycles": 4,
        "reason": "STOP is resynchronized by two ECLK flops inside ECLKSYNCB; "
                  "held to the tree reset's bound",
    },
]


# First synchronizer stages that take a function of several registers of the
# launch clock and are shown not to glitch.
GLITCH_FREE = [
    {
        "stage": r"\.sync_(wr|rd|src|dst)_state\.meta\[0\]$",
        "kind": "decoded up",
        "reason": "up is LINK_UP (2'd2) decoded from the two link-state flops. "
                  "The state enters LINK_UP only from LINK_WAIT (01 to 10, "
                  "through 00 or 11, both of which decode to 0) and leaves it "
                  "only to LINK_DOWN (one bit), so the decode never pulses",
    },
    {
        "stage": r"\.u_link_rx\.status_crossing\.meta\[0\]$",
        "kind": "lost or overflow",
        "reason": "lost_rx | overflow_rx. Both flops only rise while rst_rx_n "
                  "is released (F_LOST is left only by reset, overflow_rx is "
                  "sticky) and rst_rx_n clears both, so the OR only rises or "
                  "only falls",
    },
]


def load(path, what):
    if not Path(path).exists():
        print(f"missing {what}: {path}")
        sys.exit(1)
    with open(path) as handle:
        return json.load(handle)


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

    periods = {net: 1000.0 / values["constraint"] for net, values in report["fmax"].items()}

    # ------------------------------------------------------------------------
    # Cell timing model
    # ------------------------------------------------------------------------
    def net_of(cell, port):
        bits = cells[cell]["connections"].get(port)
        if bits and isinstance(bits[0], int):
            return bits[0]
        return None

    def clock_name(cell, port):
        bit = net_of(cell, port)
        return None if bit is None else netnames.get(bit, str(bit))

    def mode(cell):
        return cells[cell].get("parameters", {}).get("MODE", "")

    def wide(cell):
        """36-bit block RAM: writes DIA and DIB on CLKA, reads DOA and DOB on CLKB."""
        width = cells[cell].get("parameters", {}).get("DATA_WIDTH_A", "0")
        return int(width, 2) == 36 if set(width) <= {"0", "1"} else int(width) == 36

    def ports(cell, direction):
        data = cells[cell]
        return [p for p, d in data.get("port_directions", {}).items()
                if d == direction and net_of(cell, p) is not None]

    def startpoints(cell):
        """(output port, launch clock, is LUT RAM storage) of a cell."""
        kind = cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return [("Q", clock_name(cell, "CLK"), False)] if net_of(cell, "Q") is not None else []
        if kind == "TRELLIS_COMB" and mode(cell) == "DPRAM":
            return [("F", clock_name(cell, "WCK"), True)] if net_of(cell, "F") is not None else []
        if kind == "DP16KD":
            return [(p, clock_name(cell, "CLKB" if wide(cell) else "CLK" + p[2]), False)
                    for p in ports(cell, "output") if p.startswith("DO")]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return [(p, clock_name(cell, "CLK"), False) for p in ports(cell, "output")
                    if p not in IO_NOT_STARTPOINTS]
        return []

    def endpoint(cell, port):
        """Capture clock of a register input, or None for a combinational one."""
        kind = cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return clock_name(cell, "CLK") if port in ("DI", "M", "CE", "LSR") else None
        if kind == "TRELLIS_COMB":
            return clock_name(cell, "WCK") if mode(cell) == "DPRAM" and port in RAM_WRITE_PORTS else None
        if kind == "DP16KD":
            if wide(cell) and port.startswith("DI"):
                return clock_name(cell, "CLKA")
            match = re.match(r"(AD|DI|CE|OCE|WE|CS|RST)([AB])", port)
            return clock_name(cell, "CLK" + match.group(2)) if match else None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return clock_name(cell, "CLK") if port not in IO_NOT_ENDPOINTS else None
        if kind == "CLKDIVF" and port == "RST":
            return clock_name(cell, "CLKI")
        if kind == "ECLKSYNCB" and port == "STOP":
            return clock_name(cell, "ECLKI")
        return None

    def through(cell, port):
        """Outputs reached combinationally from an input."""
        kind = cells[cell]["type"]
        if kind == "TRELLIS_COMB":
            if mode(cell) == "DPRAM":
                return ["F"] if port in ("A", "B", "C", "D") else []
            if port in COMB_INPUTS:
                return [p for p in ports(cell, "output") if p in COMB_OUTPUTS]
            return []
        if kind == "TRELLIS_RAMW":
            return ports(cell, "output")
        return []

    sinks = defaultdict(list)
    for name, data in cells.items():
        for port, direction in data.get("port_directions", {}).items():
            if direction != "output":
                bit = net_of(name, port)
                if bit is not None:
                    sinks[bit].append((name, port))

    # ------------------------------------------------------------------------
    # Reported arrivals
    # ------------------------------------------------------------------------
    # Every sink of a net lists its arrivals in the order of the launch clocks
    # of the driver, and the net's event names the first of them.
    arrivals = defaultdict(list)
    first_launch = {}
    for net in report["detailed_net_timings"]:
        launch = net["event"].split()[-1]
        for item in net["endpoints"]:
            arrivals[(item["cell"], item["port"])].append(tuple(item["delay"]))
            first_launch.setdefault((item["cell"], item["port"]), (launch, item["event"].split()[-1]))

    # ------------------------------------------------------------------------
    # Crossing cells in the netlist
    # ------------------------------------------------------------------------
    stage_pattern = re.compile(r"^(?P<inst>.+)\.(?P<stage>" + "|".join(SYNC_STAGES) + r")(_TRELLIS|\[|$)")
    fifo_of_chain = {}
    handshakes = set()
    reset_chains = {}
    for name in cells:
        match = stage_pattern.match(name)
        if match:
            if match.group("stage") in ("wr_gray_chain", "rd_gray_chain"):
                fifo_of_chain.setdefault(match.group("inst"), set()).add(match.group("stage"))
            elif match.group("stage") in ("request_chain", "ack_chain"):
                handshakes.add(match.group("inst"))
        match = re.match(r"^(.+)\.chain_TRELLIS_FF", name)
        if match and cells[name]["type"] == "TRELLIS_FF":
            reset_chains.setdefault(match.group(1), set()).add(net_of(name, "LSR"))

    def chain_depth(first):
        """Flops from a first stage along direct Q to DI or M connections."""
        depth, cell, clock = 1, first, clock_name(first, "CLK")
        while True:
            following = [s for s, p in sinks.get(net_of(cell, "Q"), [])
                         if p in ("DI", "M") and cells[s]["type"] == "TRELLIS_FF"
                         and clock_name(s, "CLK") == clock]
            if len(following) != 1 or depth > 8:
                return depth
            cell = following[0]
            depth += 1

    # A chain is as deep as its shortest bit. The last stage of a gray pointer
    # feeds the binary decode, whose top bit is a plain flop and would count
    # once more.
    depths = {}
    for name in cells:
        match = stage_pattern.match(name)
        if match and cells[name]["type"] == "TRELLIS_FF" and match.group("stage") != "meta":
            key = (match.group("inst"), match.group("stage"))
            d_bit = net_of(name, "DI") if net_of(name, "DI") is not None else net_of(name, "M")
            if d_bit is not None and stage_pattern.match(netnames.get(d_bit, "")):
                continue
            depth = chain_depth(name)
            depths[key] = min(depths.get(key, depth), depth)

    def fifo_of_storage(cell):
        for inst in fifo_of_chain:
            if cell.startswith(inst + ".memory"):
                return inst
        return None

    # ------------------------------------------------------------------------
    # Launch cones
    # ------------------------------------------------------------------------
    found = defaultdict(set)   # (launch, capture, sink, port) -> sources
    ram_launch = set()
    for source in cells:
        for out_port, launch, is_ram in startpoints(source):
            if launch is None:
                continue
            frontier = [(source, out_port)]
            seen = set(frontier)
            while frontier:
                cell, port = frontier.pop()
                for sink, sink_port in sinks.get(net_of(cell, port), []):
                    capture = endpoint(sink, sink_port)
                    if capture is not None:
                        if capture != launch:
                            found[(launch, capture, sink, sink_port)].add(source)
                            if is_ram:
                                ram_launch.add((launch, capture, sink, sink_port))
                        continue
                    for nxt in through(sink, sink_port):
                        if (sink, nxt) not in seen:
                            seen.add((sink, nxt))
                            frontier.append((sink, nxt))

    # ------------------------------------------------------------------------
    # Classification
    # ------------------------------------------------------------------------
    def classify(launch, capture, sink, port, sources):
        """(crossing, kind, bound, failure) of one endpoint."""
        kind = cells[sink]["type"]
        launch_period, capture_period = periods.get(launch), periods.get(capture)

        for rule in EXCEPTIONS:
            sink_type, sink_port = rule["sink"][:2]
            sink_match = rule["sink"][2] if len(rule["sink"]) > 2 else None
            if (kind == sink_type and port == sink_port
                    and (sink_match is None or re.search(sink_match, sink))
                    and all(re.search(rule["source"], s) for s in sources)):
                origin = re.sub(r"_TRELLIS_FF.*$", "", sorted(sources)[0])
                if launch_period is None:
                    return origin, rule["kind"], None, f"no period for {launch}"
                return origin, rule["kind"], rule["cycles"] * launch_period, None

        match = stage_pattern.match(sink)
        if match and kind == "TRELLIS_FF" and port in ("DI", "M"):
            inst = match.group("inst")
            if launch_period is None or capture_period is None:
                return inst, "synchronizer", None, "no clock period"
            bound = min(launch_period, capture_period)
            if len(sources) > 1:
                level = netnames.get(net_of(sink, "Q"), sink)
                for rule in GLITCH_FREE:
                    if re.search(rule["stage"], level):
                        return inst, "synchronizer, " + rule["kind"], bound, None
                return inst, "synchronizer", bound, (
                    f"{level} is a function of {len(sources)} registers: " + ", ".join(sorted(sources)))
            return inst, "synchronizer", bound, None

        if kind == "TRELLIS_FF" and port == "LSR":
            for inst, nets in reset_chains.items():
                if sink.startswith(inst + ".") and net_of(sink, "LSR") in nets:
                    if capture_period is None:
                        return inst, "reset synchronizer", None, f"no period for {capture}"
                    return inst, "reset synchronizer", capture_period, None
            instance = sink.rsplit(".", 1)[0]
            return instance, "asynchronous reset", None, f"reset from another domain on {sink}.LSR"

        match = re.match(r"^(.+)\.dst_data_TRELLIS_FF", sink)
        if match and match.group(1) in handshakes and port in ("DI", "M"):
            inst = match.group(1)
            if all(s.startswith(inst + ".held_data") for s in sources):
                stages = depths.get((inst, "request_chain"))
                if capture_period is None or stages is None:
                    return inst, "held word", None, "no period or request chain"
                return inst, "held word", stages * capture_period, None

        fifos = {fifo_of_storage(s) for s in sources}
        if len(fifos) == 1 and None not in fifos:
            inst = fifos.pop()
            stages = depths.get((inst, "wr_gray_chain"))
            read_clock = None
            for name in cells:
                if name.startswith(inst + ".wr_gray_chain") and cells[name]["type"] == "TRELLIS_FF":
                    read_clock = clock_name(name, "CLK")
                    break
            if read_clock != capture:
                return inst, "FIFO memory read", None, f"read in {capture}, FIFO reads in {read_clock}"
            if capture_period is None or stages is None:
                return inst, "FIFO memory read", None, "no period or pointer chain"
            return inst, "FIFO memory read", stages * capture_period, None

        instance = sink.rsplit(".", 1)[0]
        return instance, "unsynchronized", None, f"lands on {sink}.{port}"

    crossings = defaultdict(lambda: {"endpoints": 0, "worst": 0.0, "kinds": set(), "why": set(),
                                     "bound": None, "basis": set(), "arrivals": []})
    for (launch, capture, sink, port), sources in sorted(found.items()):
        instance, kind, bound, failure = classify(launch, capture, sink, port, sources)
        entry = crossings[(launch, capture, instance, kind)]
        entry["endpoints"] += 1
        entry["kinds"].add(kind)
        if bound is not None:
            entry["bound"] = bound if entry["bound"] is None else min(entry["bound"], bound)
        if failure:
            entry["why"].add(failure)

        reported = arrivals.get((sink, port))
        if not reported:
            entry["why"].add(f"no reported arrival at {sink}.{port}")
            continue
        if (launch, capture, sink, port) in ram_launch:
            chosen = (min(a[0] for a in reported), max(a[1] for a in reported) + LUT_RAM_CLOCK_TO_OUT)
            entry["basis"].add("routed + LUT RAM WCK to F")
        elif first_launch[(sink, port)][0] == launch:
            chosen = reported[0]
            entry["basis"].add("routed")
        elif len(reported) == 2:
            chosen = reported[1]
            entry["basis"].add("routed")
        else:
            entry["why"].add(f"no arrival from {launch} reported at {sink}.{port}")
            continue
        delay = chosen[1]
        entry["arrivals"].append(chosen)
        entry["worst"] = max(entry["worst"], delay)
        if kind != "reset synchronizer" and bound is not None and delay > bound:
            entry["why"].add(f"{sink}.{port} at {delay:.2f} ns")

    # nextpnr must not know of a crossing that the cones missed
    launched = {(launch, sink, port) for launch, _, sink, port in found}
    for (sink, port), (launch, capture) in sorted(first_launch.items()):
        if (launch not in ("<async>", capture) and cells[sink]["type"] != "TRELLIS_IO"
                and (launch, sink, port) not in launched):
            entry = crossings[(launch, capture, sink, "not classified")]
            entry["endpoints"] += 1
            entry["kinds"].add("not classified")
            entry["why"].add(f"nextpnr times {sink}.{port} from {launch}")

    # Reset chains are bounded by the spread of their release, not the delay
    for entry in crossings.values():
        if entry["kinds"] == {"reset synchronizer"} and entry["arrivals"]:
            spread = max(a[1] for a in entry["arrivals"]) - min(a[0] for a in entry["arrivals"])
            entry["spread"] = spread
            if entry["bound"] is not None and spread > entry["bound"]:
                entry["why"].add(f"release spread {spread:.2f} ns")

    # Dual-clock block RAM
    for name, data in cells.items():
        if data["type"] != "DP16KD":
            continue
        write, read = clock_name(name, "CLKA"), clock_name(name, "CLKB")
        if write is None or read is None or write == read:
            continue
        inst = fifo_of_storage(name)
        entry = crossings[(write, read, inst or name, "FIFO memory read" if inst else "dual-clock block RAM")]
        entry["endpoints"] += 1
        entry["basis"].add("inside the block RAM")
        if inst is None:
            entry["kinds"].add("dual-clock block RAM")
            entry["why"].add(f"{name} is not the storage of a crossing FIFO")
            continue
        entry["kinds"].add("FIFO memory read")
        stages = depths.get((inst, "wr_gray_chain"))
        if stages is None or periods.get(read) is None:
            entry["why"].add("no period or pointer chain")
        else:
            bound = stages * periods[read]
            entry["bound"] = bound if entry["bound"] is None else min(entry["bound"], bound)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    def short(clock):
        return clock.replace("$glbnet$", "")

    lines = ["| Launch clock | Capture clock | Crossing | Kind | Endpoints | Worst delay (ns) "
             "| Bound (ns) | Delay from | Result |", "|---|---|---|---|---|---|---|---|---|"]
    failed = 0
    counts = defaultdict(int)
    for (launch, capture, instance, _), entry in sorted(crossings.items()):
        bound = entry["bound"]
        ok = not entry["why"]
        failed += 0 if ok else 1
        kinds = ", ".join(sorted(entry["kinds"]))
        counts[kinds] += 1
        worst = f"{entry['worst']:.2f}" if entry["arrivals"] else "-"
        if "spread" in entry:
            worst += f" (spread {entry['spread']:.2f})"
        result = "pass" if ok else "FAIL: " + "; ".join(sorted(entry["why"]))
        lines.append(f"| {short(launch)} | {short(capture)} | {instance} | {kinds} "
                     f"| {entry['endpoints']} | {worst} | "
                     f"{'-' if bound is None else f'{bound:.2f}'} | "
                     f"{', '.join(sorted(entry['basis']))} | {result} |")
    lines += ["", "Listed exceptions and glitch-free decodes, with their reasons:", ""]
    for rule in EXCEPTIONS + GLITCH_FREE:
        target = rule.get("sink", (rule.get("stage"),))
        lines.append(f"- {rule['kind']} ({rule.get('source', 'first stage')} to "
                     f"{' '.join(target)}): {rule['reason']}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{n} {k}" for k, n in sorted(counts.items()))
    print(f"{len(crossings)} crossings, {failed} failing ({summary})")
    if not crossings:
        print("no crossing found")
        sys.exit(1)
    sys.exit(3 if failed else 0)


if __name__ == "__main__":
    main()
