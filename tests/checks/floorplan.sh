#!/usr/bin/env bash
# ============================================================================
# floorplan.sh
# Floorplan regions against the synthesized netlist
# ============================================================================
# usage: floorplan.sh [HOOK]
set -uo pipefail
cd "$(dirname "$0")/../.."
hook=$(realpath "${1:-scripts/floorplan.py}")
out=build/checks/floorplan/$(basename "$hook" .py)
mkdir -p "$out"
rm -f "$out/floorplan.txt"

bash flow/synth.sh || exit 1

# The hook runs on the packed netlist without placing it
cat > "$out/run.py" <<PYTHON
ctx.pack()
exec(open("$hook").read())
PYTHON
FLOORPLAN_REPORT="$out/floorplan.txt" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json build/synth/gte_top.json --lpf constraints/gte_top.lpf \
    --run "$out/run.py" -l "$out/nextpnr.log" > /dev/null 2>&1
rc=$?
cat "$out/floorplan.txt" 2>/dev/null

# Exit 3 when the hook rejected a region, 1 when it did not run to its report
if [ ! -s "$out/floorplan.txt" ]; then
    echo "floorplan: no region report"
    exit 1
fi
if grep -q '^error:' "$out/floorplan.txt"; then
    exit 3
fi
[ "$rc" = 0 ] || exit 1
