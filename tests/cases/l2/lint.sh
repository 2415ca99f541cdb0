#!/usr/bin/env bash
# usage: tests/cases/l2/lint.sh   (logs in build/l2/lint, or in LINT_OUT)
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LINT_OUT:-$root/build/l2/lint}
mkdir -p "$out"
cd "$root"

for tool in verilator yosys; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT is not set"; exit 1; }

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"
top=l2_slice

mapfile -t rtl < <(grep -v '^\s*\(#\|$\)' tests/cases/l2/rtl/files.txt)
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL: empty file list"; exit 1; }
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

models=("$stdcell/verilog/sg13g2_stdcell.v" "$stdcell/verilog/sg13g2_udp.v"
        "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
liberty=("$stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
  liberty+=("$sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "${models[@]}" "${liberty[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing kit file $file"; exit 1; }
done

status=0
fail() { echo "FAIL: $*"; status=1; }

# lint; the waivers are in rtl/lint.vlt, SPECIFYIGN covers the kit models' specify blocks
if verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --top-module $top \
     tests/cases/l2/rtl/lint.vlt "${rtl[@]}" "${models[@]}" > "$out/verilator.log" 2>&1; then
  echo "verilator: clean"
else
  grep '^%' "$out/verilator.log" | head -20
  fail "verilator"
fi

# generic synthesis with both front ends
read_libs=""
for file in "${liberty[@]}"; do read_libs+="read_liberty -lib $file; "; done
for frontend in slang verilog; do
  if [ $frontend = slang ]; then
    read_rtl="read_slang ${rtl[*]} --top $top"
  else
    read_rtl="read_verilog -sv ${rtl[*]}"
  fi
  log=$out/$frontend.yosys.log
  if ! yosys -q -l "$log" -p "$read_libs $read_rtl; hierarchy -check -top $top; chformal -remove;
         synth -top $top -flatten; check -assert; tee -q -o $out/$frontend.stat stat;
         tee -q -o $out/$frontend.cells select -list t:RM_* t:sg13g2_*" > /dev/null 2>&1; then
    grep -i -m5 'error' "$log"
    fail "yosys $frontend"
    continue
  fi
  cells=$(awk '/ cells$/ {print $1}' "$out/$frontend.stat" | tail -1)
  macro_count=$(grep -c 'u_sram$' "$out/$frontend.cells")
  [ -n "$cells" ] || { fail "no cell count"; continue; }
  [ "$macro_count" -eq 11 ] || fail "$macro_count macros, expected 11"
  for name in u_clock_mux u_memory_clock_buffer; do
    grep -q "/$name\$" "$out/$frontend.cells" || fail "no instance $name"
  done
  echo "yosys $frontend: $cells generic cells, $macro_count macros"
done

[ $status -eq 0 ] && echo "LINT PASS" || echo "LINT FAIL"
exit $status
