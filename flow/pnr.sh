#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place, route and pack one seed
# ============================================================================
# usage: flow/pnr.sh SEED
# PNR_OUT (folder), PNR_PLACER (static or heap), PNR_ROUTER (router1 or router2) and
# PNR_FLOORPLAN (link, the default, holds the link units in their regions, 1 adds every
# region of the floorplan and 0 none) change the defaults
set -uo pipefail
cd "$(dirname "$0")/.."
seed=$1
out=${PNR_OUT:-build/pnr}/seed$seed
mkdir -p "$out"

# The engine regions are left out by default because they lowered clk_eng in their trial
# (Whole Image, Place and Route, section Floorplan Trial). The hook joins the stamp when used.
hook=""
region_set=all
case "${PNR_FLOORPLAN:-link}" in
    0) ;;
    1) hook=scripts/floorplan.py ;;
    link) hook=scripts/floorplan.py; region_set=link ;;
    *) echo "PNR_FLOORPLAN must be 0, 1 or link"; exit 1 ;;
esac

stamp=$( (cat build/synth/gte_top.json constraints/gte_top.lpf flow/pnr.sh $hook; echo "$region_set ${PNR_PLACER:-static} ${PNR_ROUTER:-}") | sha1sum | cut -c1-16)-$seed
if [ -f "$out/report.json" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "seed $seed up to date ($stamp)"
    exit 0
fi
rm -f "$out"/*

FLOORPLAN_SET=$region_set FLOORPLAN_REPORT="$out/floorplan.txt" DELAYS_OUT="$out/delays.tsv" SINKS_OUT="$out/sinks.tsv" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json build/synth/gte_top.json --lpf constraints/gte_top.lpf ${hook:+--pre-place "$hook"} \
    --placer "${PNR_PLACER:-static}" --seed "$seed" ${PNR_ROUTER:+--router "$PNR_ROUTER"} \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/gte_top.config" \
    --post-route scripts/route_delays.py -l "$out/pnr.log" > /dev/null 2>&1
echo $? > "$out/nextpnr.rc"

# Hold, crossings, endpoints, I/O budgets and a placement picture from the routed netlist
if [ -f "$out/routed.json" ]; then
    python3 scripts/hold_check.py "$out/routed.json" "$out/sinks.tsv" "$out/hold.json" > "$out/hold.txt" 2>&1
    echo $? > "$out/hold.rc"
    python3 scripts/cdc_check.py "$out/routed.json" "$out/report.json" "$out/cdc.md" > "$out/cdc.txt" 2>&1
    echo $? > "$out/cdc.rc"
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" > /dev/null
    python3 scripts/endpoint_slack.py "$out/routed.json" "$out/report.json" "$out/delays.tsv" \
        clk_eng 11.111 "$out/slack_eng.txt" > /dev/null 2>&1
    echo $? > "$out/slack.rc"
    python3 scripts/io_budget.py --seed "$out" --write-extract "$out/io_extract.tsv" > "$out/io_budget.txt" 2>&1
    echo $? > "$out/io_budget.rc"
fi

# nextpnr writes the configuration even when timing is missed, and it is packed
# then too. The summary marks such a seed as failing.
if [ -f "$out/gte_top.config" ]; then
    ecppack --compress "$out/gte_top.config" "$out/gte_top.bit"
    echo $? > "$out/ecppack.rc"
fi
echo "$stamp" > "$out/stamp"
exit 0
