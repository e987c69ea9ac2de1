#!/usr/bin/env bash
# ============================================================================
# io_budget_cases.sh
# I/O budget script on the run extract and a bad case
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/io_budget_cases
mkdir -p "$out"
status=0

# Every budget from the committed extract, and every table of it in the chapter
python3 scripts/io_budget.py --extract runs/pnr/run26_seed4_io.tsv --check-doc doc/io_timing.rst \
    > "$out/committed.txt"
rc=$?
cat "$out/committed.txt"
for title in "Channel A transmit link" "Channel B transmit link" "Channel A receive link" \
             "Channel B receive link" "SDRAM at 100 MHz" "USB FIFO bridge at 60 MHz" \
             "Trigger and status pins"; do
    if ! grep -q "^$title" "$out/committed.txt"; then
        echo "io_budget: no budget for $title"
        status=1
    fi
done

# No margin of the committed extract is negative
findings=$(grep -c '^finding: ' "$out/committed.txt")
if [ "$rc" != 0 ] || [ "$findings" != 0 ]; then
    echo "io_budget: exit $rc with $findings findings on the committed extract"
    status=1
fi

# The bridge PLL output 1 ns late, which leaves the bridge input hold negative
awk 'BEGIN { FS = OFS = "\t" } $1 == "clock" && $2 == "u_clocks.usb_pll" { $9 += 1.0 } { print }' \
    runs/pnr/run26_seed4_io.tsv > "$out/late_usb_clock.tsv"
python3 scripts/io_budget.py --extract "$out/late_usb_clock.tsv" > "$out/late_usb_clock.txt"
rc=$?
tail -2 "$out/late_usb_clock.txt"
if [ "$rc" != 3 ] || ! grep -q '^finding: negative margin, USB FIFO bridge at 60 MHz: D, RXF#, TXE# hold' \
        "$out/late_usb_clock.txt"; then
    echo "io_budget: the late bridge clock was not reported as a negative hold margin (exit $rc)"
    status=1
fi

# A pin missing from the extract
python3 scripts/io_budget.py --extract tests/cases/io_budget_missing_pin.tsv > "$out/missing_pin.txt"
rc=$?
cat "$out/missing_pin.txt"
if [ "$rc" != 1 ] || ! grep -q '^FAIL pins missing .*usb_txe_n' "$out/missing_pin.txt"; then
    echo "io_budget: the extract without usb_txe_n was not rejected by name (exit $rc)"
    status=1
fi

# A missing input
python3 scripts/io_budget.py --seed "$out/no_such_seed" > "$out/missing_input.txt"
rc=$?
cat "$out/missing_input.txt"
if [ "$rc" != 1 ] || ! grep -q '^FAIL .*routed.json is missing' "$out/missing_input.txt"; then
    echo "io_budget: a missing seed folder was not rejected (exit $rc)"
    status=1
fi
exit $status
