#!/usr/bin/env bash
# ============================================================================
# bram_model.sh
# Block RAM model against synthesized memories
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/bram_model
rm -rf "$out"
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5 || exit 1

# Synthesis of the memory shapes, renamed to sit beside the RTL
yosys -q -l "$out/synth.log" -p "read_slang --unroll-limit=20000 tests/cases/bram_shapes.sv --top bram_shapes; synth_ecp5 -top bram_shapes; rename bram_shapes bram_shapes_netlist; tee -q -o $out/stat.txt stat; write_verilog -noattr $out/bram_shapes_netlist.v" > /dev/null || exit 1
for type in DP16KD TRELLIS_DPR16X4; do
    if ! grep -q " $type$" "$out/stat.txt"; then
        echo "synthesis made no $type"
        exit 1
    fi
done

# The project model comes first so that it replaces the black box
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_bram_model \
    --Mdir "$out/obj" -o sim -j 3 --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -DNO_INCLUDES -I"$cells" sim/netlist/DP16KD.sv "$cells/cells_sim.v" \
    tests/cases/bram_shapes.sv "$out/bram_shapes_netlist.v" tb/unit/tb_bram_model.sv \
    > "$out/compile.txt" 2>&1 || { tail -20 "$out/compile.txt"; exit 1; }
original=$(awk -v name="'DP16KD'" '
    index($0, "Duplicate declaration of module: " name) {on = 1}
    on && /Location of original declaration/ {print $1; exit}' "$out/compile.txt")
if [ -n "$original" ] && [ "${original%%:*}" != sim/netlist/DP16KD.sv ]; then
    echo "Verilator took $original instead of sim/netlist/DP16KD.sv"
    exit 1
fi

timeout 300 "$out/obj/sim" +verilator+rand+reset+2 > "$out/sim.txt" 2>&1
status=$?
grep -v "^- " "$out/sim.txt" | tail -12
if [ $status -ne 0 ] || ! grep -q "^TEST" "$out/sim.txt"; then
    echo "simulation did not finish: exit $status"
    exit 1
fi
if ! grep -v "^- " "$out/sim.txt" | tail -1 | grep -q "TEST PASSED"; then
    exit 3
fi
