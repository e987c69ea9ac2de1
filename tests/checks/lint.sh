#!/usr/bin/env bash
# ============================================================================
# lint.sh
# Verilator and slang lint of the synthesizable sources
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
files=${LINT_FILES:-rtl/design.f}
out=build/lint
mkdir -p "$out"

# Verilator, every warning on; a finding in rtl/ fails the check
verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module gte_top \
    -Isim/ecp5 -Irtl -f "$files" sim/ecp5/*.sv > "$out/verilator.txt" 2>&1
status=$?
findings=$(grep -E "^%(Warning|Error)[^:]*: rtl/" "$out/verilator.txt" | wc -l)
if [ $status -ne 0 ] && [ "$findings" -eq 0 ]; then
    cat "$out/verilator.txt" | tail -20
    echo "verilator failed without a finding in rtl/"
    exit 1
fi

# slang through Yosys
blackbox=""
for model in sim/ecp5/*.sv; do
    blackbox="$blackbox --blackboxed-module $(basename "$model" .sv)"
done
yosys -q -l "$out/slang.txt" -p "read_slang -I rtl -f $files sim/ecp5/*.sv --top gte_top $blackbox; hierarchy -check -top gte_top" > /dev/null 2>&1
slang_status=$?

grep -E "^%(Warning|Error)[^:]*: rtl/" "$out/verilator.txt" | head -40
grep -E "error" "$out/slang.txt" | head -20
echo "verilator findings in rtl/: $findings, slang exit: $slang_status"
if [ "$findings" -ne 0 ] || [ $slang_status -ne 0 ]; then
    exit 3
fi
exit 0
