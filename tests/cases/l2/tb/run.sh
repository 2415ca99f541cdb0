#!/usr/bin/env bash
# usage: tests/cases/l2/tb/run.sh [pattern]   (runs the lines of runs.txt that match pattern)
set -euo pipefail

pattern=${1:-.}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
cd "$root"
tb=tests/cases/l2/tb
rtl=tests/cases/l2/rtl
build=${L2_TB_BUILD:-build/l2/tb}
jobs=${JOBS:-4}
mkdir -p "$build"

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
command -v verilator >/dev/null || { echo "FAIL: verilator not found" >&2; exit 1; }

# sources in compile order, then the kit models that they use
sources=()
while read -r file _; do
  [ -z "$file" ] || [ "${file#\#}" != "$file" ] && continue
  [ -f "$file" ] || { echo "FAIL: $file listed in files.txt does not exist" >&2; exit 1; }
  sources+=("$file")
done < "$rtl/files.txt"
[ ${#sources[@]} -gt 0 ] || { echo "FAIL: empty file list" >&2; exit 1; }

# Verilator drives the delayed nets of $setuphold but not those of $recrem, which leaves every kit flop with a
# reset pin held in reset. A run-time copy reads $recrem as $setuphold.
sed 's/\$recrem\b/$setuphold/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
models=("$cells/sg13g2_udp.v" "$build/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' "${sources[@]}" | sort -u); do
  [ -f "$sram/$macro.v" ] || { echo "FAIL: no kit model for $macro" >&2; exit 1; }
  models+=("$sram/$macro.v")
done

# the kit's SRAM models need FUNCTIONAL, which bypasses their timing-check wrappers
if ! verilator --binary --timing --assert -j "$jobs" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --top-module l2_slice_tb \
     -Mdir "$build/verilator" -o bench "${sources[@]}" "${models[@]}" "$tb/l2_slice_tb.sv" \
     > "$build/verilator.build.log" 2>&1; then
  grep -m 20 '%Error' "$build/verilator.build.log" >&2 || tail -20 "$build/verilator.build.log" >&2
  echo "FAIL: verilator build" >&2
  exit 1
fi

status=0
count=0
while read -r line; do
  [ -z "$line" ] || [ "${line#\#}" != "$line" ] && continue
  echo "$line" | grep -q -- "$pattern" || continue
  name=$(echo "$line" | tr -c 'a-zA-Z0-9=\n' '_' | tr -s '_')
  log=$build/$name.log
  # shellcheck disable=SC2086
  if timeout 600 "$build/verilator/bench" $line +verilator+seed+$((count + 1)) > "$log" 2>&1 \
     && grep -q '^PASS' "$log" && ! grep -q -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "pass  $line  ($(grep '^PASS' "$log" | cut -c7-))"
  else
    echo "FAIL  $line  (see $log)"
    grep -m 5 -e ERROR -e '%Error' -e FAIL -e 'Assertion' "$log" || tail -5 "$log"
    status=1
  fi
  count=$((count + 1))
done < "$tb/runs.txt"

[ $count -gt 0 ] || { echo "FAIL: no run matches '$pattern'"; exit 1; }
[ $status -eq 0 ] && echo "TB PASS ($count runs)" || echo "TB FAIL"
exit $status
