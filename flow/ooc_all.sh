#!/usr/bin/env bash
# ============================================================================
# ooc_all.sh
# Out-of-context timing of every unit, seeds side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

pkg="rtl/gte_pkg.sv"
cdc=$(echo rtl/cdc/*.sv)
engine="$pkg rtl/engine/issue_pkg.sv $cdc $(ls rtl/engine/*.sv | grep -v issue_pkg | tr '\n' ' ')"
link="$pkg rtl/link/link_pkg.sv $cdc"
host="$pkg rtl/host/host_pkg.sv $cdc $(echo rtl/host/host_bridge.sv rtl/host/reg_master.sv rtl/host/global_regs.sv rtl/host/host_top.sv rtl/sdram/*.sv)"

# Unit, top, clocks (a third above their rates), sources
units=(
    "link_tx|link_tx|clk_tx=167 clk_eng=120|$link rtl/link/link_tx.sv"
    "link_rx|link_rx|clk_rx=167 clk_eng=120|$link rtl/link/link_rx.sv rtl/link/link_rx_train.sv rtl/link/link_rx_frame.sv"
    "pattern_thread|pattern_thread|clk=120|$engine"
    "check_path|check_path|clk=120|$engine"
    "issue_path|issue_path|clk_eng=120|$engine"
    "host_top|host_top|clk_eng=120 clk_usb=80 clk_sdr=133|$host"
)

mkdir -p build/ooc
for seed in ${SEEDS:-1 2}; do
    for entry in "${units[@]}"; do
        IFS='|' read -r unit top clocks files <<< "$entry"
        (
            OUT=build/ooc/$unit.seed$seed SEED=$seed bash flow/ooc.sh "$top" "$clocks" $files \
                > build/ooc/$unit.seed$seed.txt 2>&1
            echo "$unit seed $seed exit $?" >> build/ooc/summary.txt
        ) &
    done
done
wait
sort build/ooc/summary.txt
grep -H -E "^clk|TRELLIS_COMB|DP16KD" build/ooc/*.seed*.txt
