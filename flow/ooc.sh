#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and timing of one unit
# ============================================================================
# usage: flow/ooc.sh TOP FREQ_MHZ FILE... (run from the repository root)
set -euo pipefail

top=$1
freq=$2
shift 2
out=build/ooc/$top
mkdir -p "$out"

blackbox=""
for name in ${BLACKBOX:-}; do
    blackbox="$blackbox --blackboxed-module $name"
done

yosys -q -l "$out/synth.log" -p "read_slang -I rtl $* --top $top $blackbox; hierarchy -top $top; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$freq" --placer static --seed 1 \
    --report "$out/report.json" -l "$out/pnr.log"

python3 scripts/timing_summary.py "$out/report.json" "$freq"
