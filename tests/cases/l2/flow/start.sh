#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh"

fresh start
cp "$results/base/4_cts.odb" "$results/base/4_cts.sdc" "$results/start/"

orfs start SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 USE_FILL=0 \
  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
