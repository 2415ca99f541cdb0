#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh" "$1"

fresh base

# func.sdc reads core.sdc from its own folder, and ORFS reads its copy of func.sdc from the results
cp "$flow/core.sdc" "$results/base/"

orfs base synth floorplan place cts
orfs base elapsed
