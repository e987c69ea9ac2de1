#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py
# Figures of every place-and-route seed
# ============================================================================
"""Prints the clock, hold and utilization figures of the seed folders.

Exit 0 when the committed seed and at least one other meet every clock and
hold and pass every sign-off check, 3 when they do not, 1 when a seed has no
nextpnr report. A sign-off check that did not run, crashed or left no report
fails its seed.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# Clocks of the image and the frequency each must reach (MHz)
CLOCK_TARGETS = {
    "clk_eng": 90.0,
    "clk_tx": 125.0,
    "clk_rx_a": 125.0,
    "clk_rx_b": 125.0,
    "clk_sdr": 100.0,
    "clk_usb": 60.0,
}


# The receive clocks are named inside each channel's link_rx
RECEIVE_CLOCKS = {"g_channel[0].u_link_rx.clk_rx": "clk_rx_a",
                  "g_channel[1].u_link_rx.clk_rx": "clk_rx_b"}


def clock_name(net):
    for path, name in RECEIVE_CLOCKS.items():
        if net.endswith(path):
            return name
    for name in CLOCK_TARGETS:
        if name in net:
            return name
    return None


# Sign-off checks that flow/pnr.sh runs on each routed seed: exit status file,
# report, and a line the report must hold. Exit 3 is a violation, and any
# other non-zero exit a crash.
SIGNOFF_CHECKS = {
    "hold":       ("hold.rc", "hold.json", r'"worst_slack_ns"'),
    "crossings":  ("cdc.rc", "cdc.md", None),
    "endpoints":  ("slack.rc", "slack_eng.txt", r"failing: \d+"),
    "I/O budget": ("io_budget.rc", "io_budget.txt", r"^\d+ findings$"),
}


def check_outcome(folder, rc_name, report_name, pattern):
    rc_path, report_path = folder / rc_name, folder / report_name
    if not rc_path.exists():
        return "not run"
    code = rc_path.read_text().strip()
    if not report_path.exists():
        return f"no report {report_name} (exit {code})"
    if code == "3":
        return "violations"
    if code != "0":
        return f"crashed (exit {code})"
    if pattern and not re.search(pattern, report_path.read_text(errors="replace"), re.M):
        return f"report {report_name} unparsed"
    return "pass"


def seed_figures(folder):
    figures = {"folder": str(folder), "errors": []}
    report_path = folder / "report.json"
    if not report_path.exists():
        # nextpnr ran and stopped with an error of its own, such as a placement
        # it could not legalise, so the seed is reported as failing. Without an
        # exit status the run never happened, which fails the whole summary.
        rc_path = folder / "nextpnr.rc"
        code = rc_path.read_text().strip() if rc_path.exists() else ""
        log_path = folder / "pnr.log"
        log = log_path.read_text(errors="replace") if log_path.exists() else ""
        found = re.search(r"^ERROR: (.*)$", log, re.M)
        if code not in ("", "0") and found:
            figures["failed"] = f"nextpnr exit {code}: {found.group(1)}"
            figures["errors"].append(figures["failed"])
        else:
            figures["errors"].append("no report.json")
        return figures
    report = json.loads(report_path.read_text())
    if "fmax" not in report or "utilization" not in report:
        figures["errors"].append("report lacks fmax or utilization")
        return figures
    figures["rc"] = int((folder / "nextpnr.rc").read_text().strip()) \
        if (folder / "nextpnr.rc").exists() else None
    figures["packed"] = (folder / "gte_top.bit").exists() and \
        (folder / "ecppack.rc").exists() and (folder / "ecppack.rc").read_text().strip() == "0"
    clocks = {}
    for net, values in report["fmax"].items():
        clocks[net] = (values["achieved"], values["constraint"])
    figures["clocks"] = clocks
    figures["utilization"] = {k: (v["used"], v["available"]) for k, v in report["utilization"].items()}
    # Endpoint report: exit status and the count of failing clk_eng endpoints
    slack_rc = folder / "slack.rc"
    slack_text = folder / "slack_eng.txt"
    if not slack_rc.exists() or not slack_text.exists():
        figures["endpoints"] = "missing"
    elif slack_rc.read_text().strip() != "0":
        figures["endpoints"] = "failed (exit " + slack_rc.read_text().strip() + ")"
    else:
        found = re.search(r"failing: (\d+)", slack_text.read_text())
        figures["endpoints"] = found.group(1) if found else "unparsed"
    hold_path = folder / "hold.json"
    if hold_path.exists():
        try:
            figures["hold"] = json.loads(hold_path.read_text())
        except json.JSONDecodeError:
            figures["errors"].append("hold.json unparsed")
    else:
        figures["errors"].append("no hold.json (hold not checked)")
    figures["checks"] = {name: check_outcome(folder, *files) for name, files in SIGNOFF_CHECKS.items()}
    for name, outcome in figures["checks"].items():
        if outcome != "pass":
            figures["errors"].append(f"{name}: {outcome}")
    return figures


def seed_passes(figures):
    if figures["errors"]:
        return False
    setup_ok = all(a >= c for a, c in figures["clocks"].values())
    named = {clock_name(n) for n in figures["clocks"]}
    every_clock = all(name in named for name in CLOCK_TARGETS)
    hold_ok = figures.get("hold", {}).get("worst_slack_ns", -1) >= 0
    endpoints_ok = figures.get("endpoints") == "0"
    return setup_ok and every_clock and hold_ok and endpoints_ok and figures.get("rc") == 0 \
        and figures["packed"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    results = []
    for folder in map(Path, args.folders):
        match = re.search(r"seed(\d+)", folder.name)
        seed = int(match.group(1)) if match else -1
        results.append((seed, seed_figures(folder)))

    print("| Seed | Clock | Achieved (MHz) | Target (MHz) | Met |")
    print("|---|---|---|---|---|")
    missing = False
    for seed, figures in results:
        if figures["errors"] and "clocks" not in figures:
            print(f"| {seed} | - | - | - | {'; '.join(figures['errors'])} |")
            if "failed" not in figures:
                missing = True
            continue
        for net, (achieved, constraint) in sorted(figures["clocks"].items()):
            met = "yes" if achieved >= constraint else "no"
            print(f"| {seed} | {net} | {achieved:.1f} | {constraint:.1f} | {met} |")
    print()
    print("| Seed | nextpnr exit | Packed | Worst hold slack (ns) | LUT4 | FF | EBR | clk_eng endpoints failing "
          "| Sign-off checks | Passes |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    passing = []
    for seed, figures in results:
        if "failed" in figures:
            print(f"| {seed} | {figures['failed']} | no | not checked | - | - | - | - | not run | no |")
            continue
        if "clocks" not in figures:
            continue
        hold = figures.get("hold", {}).get("worst_slack_ns")
        hold_text = f"{hold:.3f}" if hold is not None else "not checked"
        util = figures["utilization"]
        lut = util.get("TRELLIS_COMB", (0, 0))[0]
        ff = util.get("TRELLIS_FF", (0, 0))[0]
        ebr = util.get("DP16KD", (0, 0))[0]
        ok = seed_passes(figures)
        if ok:
            passing.append(seed)
        checks = ", ".join(f"{name} {outcome}" for name, outcome in figures["checks"].items())
        print(f"| {seed} | {figures['rc']} | {'yes' if figures['packed'] else 'no'} | {hold_text} "
              f"| {lut} | {ff} | {ebr} | {figures['endpoints']} | {checks} | {'yes' if ok else 'no'} |")
        for error in figures["errors"]:
            print(f"  seed {seed}: {error}")
    if missing:
        return 1
    committed_ok = args.committed in passing
    others = [s for s in passing if s != args.committed]
    print()
    print(f"committed seed {args.committed}: {'met' if committed_ok else 'not met'}; "
          f"other seeds met: {others if others else 'none'}")
    return 0 if committed_ok and others else 3


if __name__ == "__main__":
    sys.exit(main())
