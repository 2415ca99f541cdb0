#!/bin/sh
# Repeats every timing and extraction probe on the routed gcd block, from the project's root.
set -eu
build=${BUILD:-build/facts-timing}
probes=tools/probes/timing
base=$build/orfs/results/ihp-sg13g2/gcd/base

test -f "$base/6_final.odb" || $probes/build_gcd.sh "$build/orfs"
$probes/judge_gcd.sh "$build"

set -- --sdc "$build/judge/gcd.sdc" --root "$build/judge"
python3 $probes/judge_repro.py --odb "$base/6_final.odb" "$@" --out "$build/repro" \
    --judge "$build/judge/build/signoff/gcd/timing/func" | tee "$build/repro.txt"

# the same comparison without the corner scaling must fail
if python3 $probes/judge_repro.py --odb "$base/6_final.odb" "$@" --out "$build/repro-bad" \
    --judge "$build/judge/build/signoff/gcd/timing/func" --nominal-rc > "$build/repro-bad.txt"; then
    echo "the comparison did not see a missing corner scale" >&2
    exit 1
fi

python3 $probes/via_resistance.py --def "$build/repro/flat.def" --out "$build/vias" | tee "$build/vias.txt"
python3 $probes/fill_coupling.py --odb "$build/repro/flat.odb" --out "$build/fill" | tee "$build/fill.txt"
python3 $probes/incremental.py --repro "$build/repro" "$@" --out "$build/incremental" | tee "$build/incremental.txt"
python3 $probes/worker_latency.py --repro "$build/repro" "$@" --out "$build/worker" | tee "$build/worker.txt"
