#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh"

fresh reference
cp "$results/base/4_cts.odb" "$results/base/4_cts.sdc" "$results/reference/"

orfs reference USE_FILL=1 PRE_GLOBAL_ROUTE_TCL="$flow/reference_grt.tcl" POST_DETAIL_ROUTE_TCL="$core_flow/dont_touch.tcl" \
  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
