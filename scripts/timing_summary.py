#!/usr/bin/env python3
# ============================================================================
# timing_summary.py
# Clock and utilization summary from a nextpnr report
# ============================================================================
import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py REPORT.json [TARGET_MHZ]")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    target = float(sys.argv[2]) if len(sys.argv) > 2 else None

    fmax = report.get("fmax")
    if not fmax:
        sys.exit("report has no fmax section")
    failed = False
    print(f"{'clock':40s} {'achieved':>10s} {'constraint':>11s}")
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        constraint = figures["constraint"]
        mark = "" if achieved >= constraint else "  FAIL"
        if target is not None and achieved < target:
            mark = "  FAIL"
        failed |= bool(mark)
        print(f"{clock:40s} {achieved:10.1f} {constraint:11.1f}{mark}")

    utilization = report.get("utilization", {})
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "MULT18X18D"):
        if kind in utilization:
            used = utilization[kind]["used"]
            available = utilization[kind]["available"]
            print(f"{kind:40s} {used:10d} {available:11d}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
