#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh"

fresh baseline
cp "$results/start/5_2_route.odb" "$results/baseline/5_2_route_start.odb"
cp "$results/start/5_1_grt.sdc" "$results/baseline/"

orfs baseline USE_FILL=1 run RUN_SCRIPT="$core_flow/baseline_route.tcl" RUN_LOG_NAME_STEM=5_2_route
orfs baseline USE_FILL=1 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
