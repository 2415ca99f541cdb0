#!/bin/bash
# small block with one kit SRAM through the stock flow, antenna repair and fill off
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/facts-geometry}
mkdir -p "$out/sram"

make -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/tests/cases/probes/sram/config.mk" \
    WORK_HOME="$out/sram" \
    NUM_CORES=${NUM_CORES:-3} \
    SKIP_ANTENNA_REPAIR=1 \
    SKIP_ANTENNA_REPAIR_POST_DRT=1 \
    USE_FILL=0 \
    SKIP_REPORT_METRICS=1 \
    finish >"$out/sram/make.log" 2>&1
