#!/usr/bin/env bash
# ============================================================================
# pnr_summary_cases.sh
# Seed summary on passing and broken sign-off results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/pnr_summary_cases
rm -rf "$out"
mkdir -p "$out"
status=0

# A seed folder that passes every check
make_seed() {
    local folder=$out/$1/seed$2
    mkdir -p "$folder"
    cp tests/cases/pnr_seed/* "$folder"/
    for name in nextpnr ecppack hold cdc slack io_budget; do
        echo 0 > "$folder/$name.rc"
    done
    touch "$folder/gte_top.bit"
}

# Runs the summary on seeds 4 and 1 of one case and compares the exit status
expect() {
    local case_name=$1 code=$2 text=$3
    python3 scripts/pnr_summary.py --committed 4 "$out/$case_name/seed4" "$out/$case_name/seed1" \
        > "$out/$case_name.txt" 2>&1
    local rc=$?
    if [ "$rc" != "$code" ] || ! grep -q -- "$text" "$out/$case_name.txt"; then
        echo "pnr_summary: case $case_name gave exit $rc, expected $code with '$text'"
        cat "$out/$case_name.txt"
        status=1
    else
        echo "pnr_summary: case $case_name, exit $rc as expected"
    fi
}

# Both seeds pass
make_seed good 4
make_seed good 1
expect good 0 "committed seed 4: met"

# Negative I/O margin on the committed seed
make_seed negative_margin 4
make_seed negative_margin 1
echo 3 > "$out/negative_margin/seed4/io_budget.rc"
printf 'finding: negative margin, SDRAM at 100 MHz: read setup -0.120 ns\n1 findings\n' \
    > "$out/negative_margin/seed4/io_budget.txt"
expect negative_margin 3 "I/O budget violations"

# I/O budget report missing
make_seed missing_budget 4
make_seed missing_budget 1
rm "$out/missing_budget/seed4/io_budget.txt"
expect missing_budget 3 "I/O budget: no report io_budget.txt"

# I/O budget never run
make_seed budget_not_run 4
make_seed budget_not_run 1
rm "$out/budget_not_run/seed4/io_budget.rc" "$out/budget_not_run/seed4/io_budget.txt"
expect budget_not_run 3 "I/O budget: not run"

# Crossing check crashed, its report half written
make_seed cdc_crash 4
make_seed cdc_crash 1
echo 1 > "$out/cdc_crash/seed4/cdc.rc"
expect cdc_crash 3 "crossings: crashed (exit 1)"

# Endpoint script crashed on the other seed, which leaves no second passing seed
make_seed slack_crash 4
make_seed slack_crash 1
echo 2 > "$out/slack_crash/seed1/slack.rc"
expect slack_crash 3 "endpoints: crashed (exit 2)"

# Hold report without its figure
make_seed hold_unparsed 4
make_seed hold_unparsed 1
echo '{}' > "$out/hold_unparsed/seed4/hold.json"
expect hold_unparsed 3 "hold: report hold.json unparsed"

# I/O budget report cut short
make_seed budget_cut 4
make_seed budget_cut 1
echo "Channel A transmit link" > "$out/budget_cut/seed4/io_budget.txt"
expect budget_cut 3 "I/O budget: report io_budget.txt unparsed"

# Committed seed stopped by nextpnr before any report
make_seed not_placed 4
make_seed not_placed 1
rm "$out"/not_placed/seed4/*
echo 125 > "$out/not_placed/seed4/nextpnr.rc"
echo "ERROR: Unable to find legal placement for all cells." > "$out/not_placed/seed4/pnr.log"
expect not_placed 3 "nextpnr exit 125: Unable to find legal placement"

# Seed folder without a run at all
make_seed not_run 4
make_seed not_run 1
rm "$out"/not_run/seed1/*
expect not_run 1 "no report.json"

# A third seed stopped by nextpnr beside two that pass
make_seed third_not_placed 4
make_seed third_not_placed 1
mkdir -p "$out/third_not_placed/seed2"
echo 125 > "$out/third_not_placed/seed2/nextpnr.rc"
echo "ERROR: Unable to find legal placement for all cells." > "$out/third_not_placed/seed2/pnr.log"
python3 scripts/pnr_summary.py --committed 4 "$out/third_not_placed/seed4" "$out/third_not_placed/seed1" \
    "$out/third_not_placed/seed2" > "$out/third_not_placed.txt" 2>&1
rc=$?
if [ "$rc" != 0 ] || ! grep -q "committed seed 4: met; other seeds met: \[1\]" "$out/third_not_placed.txt"; then
    echo "pnr_summary: case third_not_placed gave exit $rc, expected 0 with seed 1 met"
    cat "$out/third_not_placed.txt"
    status=1
else
    echo "pnr_summary: case third_not_placed, exit 0 as expected"
fi

exit $status
