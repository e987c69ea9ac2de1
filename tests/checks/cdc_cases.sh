#!/usr/bin/env bash
# ============================================================================
# cdc_cases.sh
# Crossing check on a good and a bad two-clock design
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/cdc_cases
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool $tool"
        exit 1
    fi
done

printf 'ctx.addClock("clk_a", 90)\nctx.addClock("clk_b", 125)\n' > "$out/clocks.py"
cells="rtl/cdc/reset_sync.sv rtl/cdc/cdc_sync2.sv rtl/cdc/cdc_async_fifo.sv rtl/cdc/cdc_handshake.sv"
status=0

for case in good bad; do
    top=cdc_${case}_top
    rm -f "$out/$case".*

    if ! yosys -q -l "$out/$case.synth.log" -p "read_slang -I rtl $cells tests/cases/$top.sv --top $top;
            synth_ecp5 -top $top -nowidelut -json $out/$case.json" > /dev/null 2>&1; then
        echo "$case: synthesis failed, see $out/$case.synth.log"
        exit 1
    fi

    if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
            --json "$out/$case.json" --pre-pack "$out/clocks.py" --placer static --seed 1 \
            --report "$out/$case.report.json" --detailed-timing-report \
            --write "$out/$case.routed.json" -l "$out/$case.pnr.log" > /dev/null 2>&1; then
        echo "$case: place and route failed, see $out/$case.pnr.log"
        exit 1
    fi

    python3 scripts/cdc_check.py "$out/$case.routed.json" "$out/$case.report.json" \
        "$out/$case.md" > "$out/$case.txt" 2>&1
    code=$?
    expected=0
    [ "$case" = bad ] && expected=3
    echo "$case: $(tail -n 1 "$out/$case.txt"), exit $code, expected $expected"
    if [ $code -ne $expected ]; then
        grep '| FAIL' "$out/$case.md"
        status=1
    fi
done

# The bad case must fail on both of its faults, not on something else
for fault in "unsynchronized" "asynchronous reset"; do
    if ! grep -q "| $fault | .*| FAIL" "$out/bad.md" 2>/dev/null; then
        echo "bad: no failing '$fault' crossing"
        status=1
    fi
done
exit $status
