#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Packed cell counts against the device
# ============================================================================
"""Exit 0 when every packed resource fits, 3 when one is over, 1 when the log
has no utilisation section."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py PACK.log")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(error)
        sys.exit(1)
    if "Device utilisation" not in text:
        print("no utilisation section")
        sys.exit(1)
    section = text.split("Device utilisation", 1)[1]
    over = []
    for name, used, available in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", section):
        used, available = int(used), int(available)
        if used > available:
            over.append(f"{name} {used}/{available}")
        if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
            print(f"{name:14s} {used:7d} / {available:7d}  {100.0 * used / available:5.1f} %")
    if over:
        print("over the device: " + ", ".join(over))
        sys.exit(3)
    sys.exit(0)


if __name__ == "__main__":
    main()
