#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh" drop

fresh base
cp "$flow/core.sdc" "$results/base/"
orfs base "$results/base/1_2_yosys.v"
