#!/usr/bin/env bash
# ============================================================================
# coverage_report_cases.sh
# Coverage verdict on listed and unlisted failures
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/coverage_report_cases
mkdir -p "$out"
status=0

# A listed miss fails on its own figure, so its lines still count
python3 scripts/coverage_report.py --tests tests/cases/coverage_case.info --minimum 60 \
    --results tests/cases/coverage_results_listed.txt --known tests/known_issues.tsv > "$out/listed.txt"
rc=$?
tail -2 "$out/listed.txt"
if [ "$rc" != 0 ] || ! grep -q '^Total 66.7 % against 60 %: met' "$out/listed.txt"; then
    echo "coverage_report: a listed failing run failed the verdict (exit $rc)"
    status=1
fi

# An unlisted failing run fails it
python3 scripts/coverage_report.py --tests tests/cases/coverage_case.info --minimum 60 \
    --results tests/cases/coverage_results_unlisted.txt --known tests/known_issues.tsv > "$out/unlisted.txt"
rc=$?
tail -2 "$out/unlisted.txt"
if [ "$rc" != 3 ] || ! grep -q '^Failed runs: top.latency$' "$out/unlisted.txt"; then
    echo "coverage_report: the unlisted failing run passed (exit $rc)"
    status=1
fi

# Coverage below the minimum fails it
python3 scripts/coverage_report.py --tests tests/cases/coverage_case.info --minimum 70 \
    --results tests/cases/coverage_results_listed.txt --known tests/known_issues.tsv > "$out/low.txt"
rc=$?
tail -1 "$out/low.txt"
if [ "$rc" != 3 ]; then
    echo "coverage_report: 66.7 % passed a 70 % minimum (exit $rc)"
    status=1
fi

# A missing input
python3 scripts/coverage_report.py --tests "$out/no_such.info" > "$out/missing.txt"
rc=$?
cat "$out/missing.txt"
if [ "$rc" != 1 ]; then
    echo "coverage_report: a missing trace file was not rejected (exit $rc)"
    status=1
fi
exit $status
