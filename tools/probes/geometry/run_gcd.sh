#!/bin/bash
# gcd through the stock flow to 6_final with both antenna repair steps and density fill off
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/facts-geometry}
mkdir -p "$out/gcd"

make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
    WORK_HOME="$out/gcd" \
    NUM_CORES=${NUM_CORES:-3} \
    SKIP_ANTENNA_REPAIR=1 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1 \
    USE_FILL=0 \
    SKIP_REPORT_METRICS=1 \
    finish >"$out/gcd/make.log" 2>&1
