#!/usr/bin/env bash
# usage: signoff_check.sh CONFIG CHECKS
# Runs signoff's named checks in a folder of their own; fails when any of them fails or
# none of them ran.
set -uo pipefail
config=$1
checks=$2
out=$(mktemp -d /tmp/signoff-check-XXXXXX)
signoff run "$config" --only "$checks" -j 4 --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|ERROR|OPEN) " "$out/signoff.log"
if [ $status -gt 1 ] || grep -qE "^(FAIL|ERROR) " "$out/signoff.log"; then
  echo "signoff_check: a check failed (exit $status), see $out/signoff.log"
  exit 1
fi
if ! grep -qE "^PASS " "$out/signoff.log"; then
  echo "signoff_check: no check ran, see $out/signoff.log"
  exit 1
fi
