#!/usr/bin/env bash
# ============================================================================
# synth_pack.sh
# Whole-design synthesis, packing and device fit
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

bash flow/synth.sh || exit 1
rm -f build/synth/pack.log
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/gte_top.json \
    --lpf constraints/gte_top.lpf --pack-only -l build/synth/pack.log > /dev/null 2>&1 || exit 1

# Exit 3 when the packed design is larger than the device
python3 scripts/utilization.py build/synth/pack.log
