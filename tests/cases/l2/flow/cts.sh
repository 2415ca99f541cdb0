#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh"

fresh base

# func.sdc reads l2.sdc from its own folder, and ORFS reads its copy of func.sdc from the results
cp "$flow/l2.sdc" "$results/base/"

orfs base synth floorplan place cts
orfs base elapsed
