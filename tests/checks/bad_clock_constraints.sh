#!/usr/bin/env bash
# ============================================================================
# bad_clock_constraints.sh
# Clock check on an LPF with usb_clk halved
# ============================================================================
cd "$(dirname "$0")/../.."
bash tests/checks/clock_constraints.sh tests/cases/clock_lpf_half_usb.lpf
