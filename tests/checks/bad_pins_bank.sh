#!/usr/bin/env bash
# ============================================================================
# bad_pins_bank.sh
# A pin in the wrong bank must be rejected
# ============================================================================
cd "$(dirname "$0")/../.."
python3 scripts/check_pins.py tests/cases/pins_bad_bank.tsv
