#!/usr/bin/env bash
# ============================================================================
# clock_constraints.sh
# LPF clock frequencies against the clock plan
# ============================================================================
# usage: tests/checks/clock_constraints.sh [LPF]
set -uo pipefail
cd "$(dirname "$0")/../.."
lpf=${1:-constraints/gte_top.lpf}

# Clock inputs of the clock plan, MHz
expected="ref_clk_eng 25
ref_clk_tx 25
ref_clk_sdr 25
rx_a_clk 250
rx_b_clk 250
usb_clk 60"

if [ ! -f "$lpf" ]; then
    echo "no constraint file $lpf"
    exit 1
fi

found=$(sed -n 's/^ *FREQUENCY \(PORT\|NET\) "\([^"]*\)" \([0-9.]*\) *MHZ *;.*$/\2 \3/p' "$lpf")
if [ -z "$found" ]; then
    echo "no FREQUENCY constraint in $lpf"
    exit 1
fi

violations=0
while read -r port mhz; do
    actual=$(echo "$found" | awk -v p="$port" '$1 == p {print $2}')
    if [ -z "$actual" ]; then
        echo "$port: no FREQUENCY constraint, plan $mhz MHz"
        violations=$((violations + 1))
    elif ! awk -v a="$actual" -v e="$mhz" 'BEGIN {exit !(a == e)}'; then
        echo "$port: $actual MHz, plan $mhz MHz"
        violations=$((violations + 1))
    fi
done <<< "$expected"

while read -r port mhz; do
    if ! echo "$expected" | awk -v p="$port" '$1 == p {hit = 1} END {exit !hit}'; then
        echo "$port: $mhz MHz, not a clock input of the plan"
        violations=$((violations + 1))
    fi
done <<< "$found"

echo "$(echo "$found" | wc -l) clock constraints, $violations differ from the plan"
[ $violations -eq 0 ] || exit 3
exit 0
