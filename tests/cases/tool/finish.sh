#!/usr/bin/env bash
# usage: finish.sh SETTINGS OUTPUT [FINISH OPTIONS]
# Runs the tool. A run that ends with missed bars (exit 1) still counts as run once its
# report is complete; the bars are judged afterwards against the known issues.
set -uo pipefail
settings=$1
output=$2
shift 2
bin/trefoil finish "$settings" --output "$output" "$@"
status=$?
echo "$status" > "$output/exit_status"
case $status in
  0) ;;
  1) [ -s "$output/report.json" ] || { echo "finish: exit 1 without a report" >&2; exit 1; } ;;
  *) echo "finish: exit $status" >&2; exit 1 ;;
esac
