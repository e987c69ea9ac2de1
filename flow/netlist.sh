#!/usr/bin/env bash
# ============================================================================
# netlist.sh
# Netlist of the synthesized design and its smoke test
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
json=${SYNTH_OUT:-build/synth}/gte_top.json
out=build/signoff/netlist
yosys_share=/usr/local/share/yosys
mkdir -p "$out" build/synth

# Synthesis, shared with the other implementation runs
if [ -z "${SYNTH_OUT:-}" ]; then
    flock build/synth/.lock bash flow/synth.sh || exit 1
fi
if [ ! -f "$json" ]; then
    echo "no synthesized design at $json"
    exit 1
fi

# Netlist and cell count
yosys -q -l "$out/netlist.log" \
    -p "read_json $json; tee -q -o $out/stat.txt stat; write_verilog -noattr $out/gte_top.v" || exit 1

# Models: Yosys's ECP5 cells and gates, sim/ecp5 for the clocking primitives.
# NO_INCLUDES keeps cells_sim.v from reading cells_ff.vh twice.
models=""
missing=""
for type in $(awk '/ cells$/ {on = 1; next} on && NF == 2 {print $2}' "$out/stat.txt"); do
    case $type in
        LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_IO|PFUMX|L6MUX21) ;;
        \$scopeinfo|\$_*_) ;;
        *)
            if [ -f "sim/ecp5/$type.sv" ]; then
                models="$models sim/ecp5/$type.sv"
            else
                missing="$missing $type"
            fi
            ;;
    esac
done
if [ -n "$missing" ]; then
    echo "no simulation model for:$missing"
    exit 1
fi

# Smoke test
start=$(date +%s)
iverilog -g2012 -DNO_INCLUDES -o "$out/smoke.vvp" -s tb_netlist_smoke -I"$yosys_share/ecp5" \
    "$yosys_share/ecp5/cells_sim.v" "$yosys_share/simcells.v" $models \
    rtl/gte_pkg.sv "$out/gte_top.v" tb/tb_netlist_smoke.sv > "$out/compile.txt" 2>&1 || {
    tail -20 "$out/compile.txt"
    exit 1
}
timeout 7200 vvp -n "$out/smoke.vvp" > "$out/smoke.txt" 2>&1
status=$?
echo "netlist smoke test: exit $status after $(( $(date +%s) - start )) s" | tee -a "$out/smoke.txt"
tail -8 "$out/smoke.txt"
if [ $status -ne 0 ] || ! tail -4 "$out/smoke.txt" | grep -q "TEST PASSED"; then
    exit 1
fi
