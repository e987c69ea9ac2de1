#!/usr/bin/env bash
# ============================================================================
# netlist_smoke.sh
# Smoke test on the synthesized netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# Synthesis is shared with synth_pack.sh under the lock of flow/synth.sh
bash flow/netlist.sh
