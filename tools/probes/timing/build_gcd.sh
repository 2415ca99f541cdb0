#!/bin/sh
# Routes the stock gcd design of the flow for ihp-sg13g2, as a small block to measure on.
set -eu
out=${1:-build/facts-timing/orfs}
mkdir -p "$out"
out=$(cd "$out" && pwd)
make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
    WORK_HOME="$out" NUM_CORES="${NUM_CORES:-2}" > "$out/flow.log" 2>&1
test -f "$out/results/ihp-sg13g2/gcd/base/6_final.odb"
