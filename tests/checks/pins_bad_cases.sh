#!/usr/bin/env bash
# ============================================================================
# pins_bad_cases.sh
# Every bad pin table is rejected by its rule
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
python3 scripts/check_pins.py --bad-cases
