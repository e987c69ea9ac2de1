#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Whole-design synthesis with synth_ecp5
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
out=${SYNTH_OUT:-build/synth}
mkdir -p "$out"

# One synthesis at a time per output folder
exec 9> "$out/.lock"
flock 9

# Primitive models are read for their ports and parameters only
blackbox=""
for model in sim/ecp5/*.sv; do
    blackbox="$blackbox --blackboxed-module $(basename "$model" .sv)"
done

# Content stamp, so a fresh checkout with new dates reuses an equal result
stamp=$( (cat rtl/design.f flow/synth.sh; grep -v '^\s*\(//\|#\|$\)' rtl/design.f | xargs cat; cat sim/ecp5/*.sv) | sha1sum | cut -c1-16)
if [ -f "$out/gte_top.json" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "synthesis up to date ($stamp)"
    exit 0
fi
rm -f "$out/stamp"

# Hierarchy is kept, so ABC maps one module at a time. The flattened design
# sat in a single ABC9 call for over 50 minutes; kept, the run takes about 11.
yosys -l "$out/synth.log" -p "read_slang -I rtl -f rtl/design.f $(echo sim/ecp5/*.sv) --top gte_top --keep-hierarchy $blackbox; synth_ecp5 -top gte_top -nowidelut -noflatten -json $out/gte_top.json; tee -q -o $out/stat.txt stat" > /dev/null
echo "$stamp" > "$out/stamp"
