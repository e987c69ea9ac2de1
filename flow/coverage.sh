#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# Line coverage of rtl/ over the Verilator tests
# ============================================================================
# usage: flow/coverage.sh [MANIFEST_FOLDER ...]
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff/coverage
jobs=${JOBS:-8}
rm -rf "$out"
mkdir -p "$out/obj" "$out/runs"

# The top-level tests by default. Several folders give the union of their
# runs, merged line by line.
folders=("$@")
if [ ${#folders[@]} -eq 0 ]; then
    folders=(tests/top)
fi
manifests=$(for folder in "${folders[@]}"; do
    grep -l "^// *sim:.*verilator" "$folder"/*.f 2>/dev/null
done)
if [ -z "$manifests" ]; then
    echo "no Verilator manifests in ${folders[*]}"
    exit 1
fi
echo "${folders[*]}" > "$out/folder.txt"

field() {
    sed -n "s#^// *$1: *##p" "$2" | head -1
}

label() {
    echo "$(basename "$(dirname "$1")")/$(basename "$1" .f)" | tr / .
}

sources() {
    grep -v '^\s*\(//\|#\|$\)' "$1"
}

# Manifests with equal sources share one binary
build() {
    local manifest=$1
    local top defines flags key
    top=$(field top "$manifest")
    defines=$(field define "$manifest")
    flags=$(field flags "$manifest")
    key=$( (echo "$top $defines $flags"; sources "$manifest") | sha1sum | cut -c1-12)
    echo "$key" > "$out/runs/$(label "$manifest").key"
    mkdir -p "$out/obj/$key"
    (
        flock 9
        if [ ! -x "$out/obj/$key/sim" ]; then
            verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
                --top-module "$top" --Mdir "$out/obj/$key" -o sim -j 2 \
                --x-assign unique --x-initial unique -Isim/ecp5 -Irtl \
                $(for d in $defines; do echo "+define+$d"; done) $flags \
                $(sources "$manifest") > "$out/obj/$key/compile.txt" 2>&1
        fi
    ) 9> "$out/obj/$key.lock"
}

run() {
    local manifest=$1
    local name key plusargs limit
    name=$(label "$manifest")
    key=$(cat "$out/runs/$name.key")
    plusargs=$(field plusargs "$manifest")
    limit=$(field timeout "$manifest")
    if [ ! -x "$out/obj/$key/sim" ]; then
        echo "FAIL $name: compile failed"
        return 1
    fi
    timeout "${limit:-600}" "$out/obj/$key/sim" +verilator+rand+reset+2 $plusargs \
        +verilator+coverage+file+"$out/runs/$name.dat" > "$out/runs/$name.txt" 2>&1
    local code=$?

    # The simulator's closing lines follow the testbench's last line
    local last
    last=$(grep -v -e '^- ' -e '\$finish' -e '^\s*$' "$out/runs/$name.txt" | tail -1)
    if [ $code -eq 0 ] && ! grep -q "TEST FAILED" "$out/runs/$name.txt" \
        && [[ $last == *"TEST PASSED"* ]]; then
        echo "PASS $name"
    else
        echo "FAIL $name"
    fi
}

# Build and run every manifest
for manifest in $manifests; do
    build "$manifest" &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait
for manifest in $manifests; do
    run "$manifest" >> "$out/results.txt" &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait
sort "$out/results.txt"

# Every coverable line of the image, from gte_top run for no time. Its counts
# are ignored, only its list of lines is used.
verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
    --top-module gte_top --Mdir "$out/obj/baseline" -o sim -j "$jobs" -Isim/ecp5 -Irtl \
    -f rtl/design.f sim/ecp5/*.sv > "$out/obj/baseline.txt" 2>&1
"$out/obj/baseline/sim" +verilator+coverage+file+"$out/baseline.dat" >> "$out/obj/baseline.txt" 2>&1
verilator_coverage --write-info "$out/baseline.info" "$out/baseline.dat"

# Merge and report
verilator_coverage --write "$out/merged.dat" "$out"/runs/*.dat
verilator_coverage --write-info "$out/merged.info" "$out/merged.dat"
python3 scripts/coverage_report.py --tests "$out/merged.info" \
    --baseline "$out/baseline.info" --minimum 90 --folder "${folders[*]}" \
    --results "$out/results.txt" --known tests/known_issues.tsv --output "$out/report.md"
