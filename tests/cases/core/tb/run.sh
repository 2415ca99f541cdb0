#!/usr/bin/env bash
# usage: tests/cases/core/tb/run.sh full|small|drop [verilator|icarus|both] [pattern]
# drop is the full block with the base counters (CORE_COUNTERS), and runs runs_drop.txt.
# PERIOD_NS sets the clock period (default 10), JOBS the parallel runs (default 3).
set -euo pipefail

top=${1:-}
simulators=${2:-both}
pattern=${3:-.}
case "$top" in
  full|small|drop) ;;
  *) echo "usage: $0 full|small|drop [verilator|icarus|both] [pattern]" >&2; exit 2 ;;
esac
case "$simulators" in
  verilator|icarus|both) ;;
  *) echo "unknown simulator choice: $simulators" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../../.." && pwd)
cd "$root"
tb=tests/cases/core/tb
rtl=tests/cases/core/rtl
build=build/tb/$top
period=${PERIOD_NS:-10}
jobs=${JOBS:-3}
bench=cpu_core_${top/drop/full}_tb
mkdir -p "$build"

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for tool in python3 verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# committed program images must match their generator
python3 "$tb/programs/gen.py" --out "$build/programs" --listing "$build/listings" > "$build/programs.log"
for image in "$build"/programs/*.hex; do
  if ! cmp -s "$image" "$tb/programs/$(basename "$image")"; then
    echo "FAIL: $tb/programs/$(basename "$image") differs from what gen.py writes" >&2
    exit 1
  fi
done

# sources in compile order, then the kit models that they use
[ -f "$rtl/files.txt" ] || { echo "FAIL: $rtl/files.txt missing" >&2; exit 1; }
sources=()
while read -r file _; do
  [ -z "$file" ] || [ "${file#\#}" != "$file" ] && continue
  [ -f "$file" ] || file=$rtl/$file
  [ -f "$file" ] || { echo "FAIL: $file listed in files.txt does not exist" >&2; exit 1; }
  sources+=("$file")
done < "$rtl/files.txt"
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_ideal.v")
for macro in $(grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' "${sources[@]}" | sort -u); do
  [ -f "$sram/$macro.v" ] || { echo "FAIL: no kit model for $macro" >&2; exit 1; }
  models+=("$sram/$macro.v")
done

# kit models need FUNCTIONAL, which bypasses their timing-check wrappers
defines=(-DFUNCTIONAL)
[ "$top" = drop ] && defines+=(-DCORE_COUNTERS)
files=("${sources[@]}" "${models[@]}" "$tb/$bench.sv")

# Verilator drives the delayed nets of $setuphold but not those of $recrem, which leaves every
# kit flop with a reset pin held in reset. A run-time copy reads $recrem as $setuphold, whose
# delayed reference and data arguments stand in the same places.
build_verilator() {
  sed 's/\$recrem\b/$setuphold/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
  local verilator_files=("${files[@]/#$cells\/sg13g2_stdcell.v/$build/sg13g2_stdcell.v}")
  verilator --binary --timing --assert -j "$jobs" "${defines[@]}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -I"$tb" --top-module "$bench" \
    -Mdir "$build/verilator" -o bench "${verilator_files[@]}" > "$build/verilator.build.log" 2>&1
}

build_icarus() {
  mkdir -p "$build/icarus"
  iverilog -g2012 "${defines[@]}" -I"$tb" -s "$bench" -o "$build/icarus/bench.vvp" "${files[@]}" \
    > "$build/icarus.build.log" 2>&1
}

# one run: the bench's own verdict must be its last line
run_one() {
  local simulator=$1 arguments=$2 name log start status verdict
  name=$(echo "$arguments" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/$simulator.$name.log
  start=$EPOCHREALTIME
  status=0
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "$build/verilator/bench" +verilator+seed+1 $arguments "+period_ns=$period" > "$log" 2>&1 || status=$?
  else
    # shellcheck disable=SC2086
    timeout 1800 vvp -n "$build/icarus/bench.vvp" $arguments "+period_ns=$period" > "$log" 2>&1 || status=$?
  fi
  verdict=$(grep -v -E '^- |\$finish called at|^VCD info' "$log" | grep -v '^FIGURE ' | sed '/^[[:space:]]*$/d' | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR' "$log"; then
    printf 'PASS %-9s %-60s %6.1f s %s\n' "$simulator" "$name" "$(awk "BEGIN { print $EPOCHREALTIME - $start }")" \
      "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL %-9s %-60s exit %s, last line: %s (see %s)\n' "$simulator" "$name" "$status" "$verdict" "$log"
  fi
}
export -f run_one
export build period

selected=()
case "$simulators" in
  both) selected=(verilator icarus) ;;
  *) selected=("$simulators") ;;
esac

results=$build/results.txt
: > "$results"
for simulator in "${selected[@]}"; do
  if ! "build_$simulator"; then
    echo "FAIL $simulator build, see $build/$simulator.build.log" | tee -a "$results"
    continue
  fi
  { grep -v -E '^\s*(#|$)' "$tb/runs_$top.txt" | grep -E -- "$pattern" || true; } |
    xargs -d '\n' -r -P "$jobs" -I{} bash -c 'run_one "$0" "$1"' "$simulator" {} | tee -a "$results"
done

passed=$(grep -c '^PASS' "$results" || true)
failed=$(grep -c '^FAIL' "$results" || true)
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
