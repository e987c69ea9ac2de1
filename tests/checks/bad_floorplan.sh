#!/usr/bin/env bash
# ============================================================================
# bad_floorplan.sh
# Floorplan check on a hook with channel B's engine misnamed
# ============================================================================
cd "$(dirname "$0")/../.."
mkdir -p build/checks/bad_floorplan
sed 's/"g_channel\[1\]\.u_engine\."/"g_channel[1].engine."/' scripts/floorplan.py \
    > build/checks/bad_floorplan/floorplan_misnamed.py
grep -q '"g_channel\[1\]\.engine\."' build/checks/bad_floorplan/floorplan_misnamed.py || exit 1
bash tests/checks/floorplan.sh build/checks/bad_floorplan/floorplan_misnamed.py
