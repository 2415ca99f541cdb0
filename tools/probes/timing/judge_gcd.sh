#!/bin/sh
# Runs the judge's timing group on the routed gcd block, from a scratch project around it.
set -eu
build=$(cd "${1:-build/facts-timing}" && pwd)
base=$build/orfs/results/ihp-sg13g2/gcd/base
root=$build/judge
mkdir -p "$root/signoff"
cp "$FLOW_HOME/designs/src/gcd/gcd.v" "$root/gcd.v"

# the flow's constraints with the 5% derates the judge asks for
cp "$FLOW_HOME/designs/ihp-sg13g2/gcd/constraint.sdc" "$root/gcd.sdc"
cat >> "$root/gcd.sdc" <<'SDC'
# on-chip variation, as the specification's sign-off corners require
set_timing_derate -early 0.95
set_timing_derate -late 1.05
SDC

cat > "$root/design.json" <<JSON
{"top": "gcd", "files": ["gcd.v"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 2.8, "target_ns": 2.8}],
 "reset": {"port": "reset", "active": "high", "sync": true},
 "bench": null, "spec": null, "model": null, "macros": [], "platform": "ihp-sg13g2",
 "flow": {"config": null, "sdc": ["gcd.sdc"]},
 "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}
JSON

cat > "$root/signoff/gcd.toml" <<TOML
kind = "block"
kit = "ihp-sg13g2"
design = "design.json"
[files]
synth = "$base/1_2_yosys.v"
odb = "$base/6_final.odb"
gds = "$base/6_final.gds"
[[timing.clock]]
name = "*"
period_ns = 2.8
uncertainty_ns = [0.0, 0.0]
[[timing.port]]
name = "*"
input_ns = [0.56, 0.56]
output_ns = [0.56, 0.56]
driver = "sg13g2_buf_4"
load_ff = 10
TOML

cd "$root"
signoff run signoff/gcd.toml --only timing > "$build/judge.log" 2>&1 || true
test -f "$root/build/signoff/gcd/report.json"
