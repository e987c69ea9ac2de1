#!/usr/bin/env bash
# ============================================================================
# pins.sh
# Pin table against the device database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
status=0
python3 scripts/check_pins.py || status=$?
python3 scripts/gen_pins.py --check || status=$?
exit $status
