#!/usr/bin/env bash
# usage: stream.sh SIZE VARIANT FINISHED.odb [EXTRA.gds ...]
# SIZE is the core's flow size (full, small) or l2.
# Puts a finished database where the flow's last stages expect a routed one, and
# lets the flow write its final database, DEF, netlist and GDS as it does for the start.
set -euo pipefail
cases=$(cd "$(dirname "$0")/.." && pwd)
case $1 in
  l2) source "$cases/l2/flow/orfs.sh" ;;
  *) source "$cases/core/flow/orfs.sh" "$1" ;;
esac
variant=$2
finished=$3
shift 3
extra="$*"

[ -f "$finished" ] || { echo "stream: no $finished" >&2; exit 1; }
fresh "$variant"
cp "$finished" "$results/$variant/5_route.odb"
cp "$results/start/5_route.sdc" "$results/$variant/5_route.sdc"
# extra layouts join the macros' own, which a command-line ADDITIONAL_GDS would replace
macros=$(orfs "$variant" print-ADDITIONAL_GDS | sed -n 's/^ADDITIONAL_GDS: *//p')
[ -n "$macros" ] || { echo "stream: the flow names no macro layouts" >&2; exit 1; }
orfs "$variant" USE_FILL=0 ADDITIONAL_GDS="$macros $extra" do-finish do-gds
