#!/usr/bin/env bash
# usage: tests/cases/core/lint.sh   (logs in build/rtl/lint, or in LINT_OUT)
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LINT_OUT:-$root/build/rtl/lint}
mkdir -p "$out"
cd "$root"

for tool in verilator iverilog yosys; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT is not set"; exit 1; }

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2"

mapfile -t rtl < tests/cases/core/rtl/files.txt
[ ${#rtl[@]} -gt 0 ] || { echo "FAIL: empty file list"; exit 1; }
for file in "${rtl[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# the kit's SRAM models need FUNCTIONAL: their timing branch drives the array
# only through specify delays, which neither simulator used here evaluates
models=("$stdcell/verilog/sg13g2_stdcell.v" "$stdcell/verilog/sg13g2_udp.v"
        "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v")
liberty=("$stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
  liberty+=("$sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "${models[@]}" "${liberty[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing kit file $file"; exit 1; }
done

read_libs=""
for file in "${liberty[@]}"; do read_libs+="read_liberty -lib $file; "; done

status=0
fail() { echo "FAIL: $*"; status=1; }

for top in cpu_core_full cpu_core_small; do
  case $top in
    cpu_core_full)  expect_macros=10 ;;
    cpu_core_small) expect_macros=4 ;;
  esac

  # lint; the waivers are in rtl/lint.vlt, SPECIFYIGN covers the kit models' specify blocks
  if verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --top-module $top \
       tests/cases/core/rtl/lint.vlt "${rtl[@]}" "${models[@]}" > "$out/$top.verilator.log" 2>&1; then
    echo "verilator $top: clean"
  else
    grep '^%' "$out/$top.verilator.log" | head -20
    fail "verilator $top"
  fi

  # icarus elaboration; its notes on specify paths, assertions and always_comb sensitivity are filtered
  if iverilog -g2012 -DFUNCTIONAL -s $top -o "$out/$top.vvp" "${rtl[@]}" "${models[@]}" > "$out/$top.iverilog.log" 2>&1; then
    if grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'cannot be synthesized in an always_ff' \
         -e 'sorry: constant selects in always_\* processes' "$out/$top.iverilog.log" | grep -q .; then
      cat "$out/$top.iverilog.log" | head -20
      fail "iverilog $top printed messages"
    else
      echo "iverilog $top: clean"
    fi
  else
    head -20 "$out/$top.iverilog.log"
    fail "iverilog $top"
  fi

  # generic synthesis with both front ends
  for frontend in slang verilog; do
    if [ $frontend = slang ]; then
      read_rtl="read_slang ${rtl[*]} --top $top"
    else
      read_rtl="read_verilog -sv ${rtl[*]}"
    fi
    log=$out/$top.$frontend.yosys.log
    if ! yosys -q -l "$log" -p "$read_libs $read_rtl; hierarchy -check -top $top; chformal -remove;
           synth -top $top -flatten; check -assert; tee -q -o $out/$top.$frontend.stat stat;
           tee -q -o $out/$top.$frontend.macros select -list t:RM_* t:sg13g2_*;
           tee -q -o $out/$top.$frontend.divider select -list w:u_core.u_bus_divider" > /dev/null 2>&1; then
      grep -i -m5 'error' "$log"
      fail "yosys $frontend $top"
      continue
    fi
    if grep -E '(^|[[:space:]])Warning:' "$log" | grep -v 'ABC: Warning: The network is combinational' | grep -q .; then
      grep -E '(^|[[:space:]])Warning:' "$log" | head -10
      fail "yosys $frontend $top printed warnings"
    fi
    cells=$(awk '/ cells$/ {print $1}' "$out/$top.$frontend.stat" | tail -1)
    macro_count=$(grep -c '/.*RM_IHPSG13\|u_sram\|u_bank_' "$out/$top.$frontend.macros")
    [ -n "$cells" ] || { fail "no cell count for $top"; continue; }
    [ "$macro_count" -eq "$expect_macros" ] || fail "$top has $macro_count macros, expected $expect_macros"
    for name in u_core.u_clock_mux u_core.u_bus_clock_buffer; do
      grep -q "/$name\$" "$out/$top.$frontend.macros" || fail "$top lacks $name"
    done
    grep -q "/u_core.u_bus_divider\$" "$out/$top.$frontend.divider" || fail "$top lacks register u_bus_divider"
    echo "yosys $frontend $top: $cells generic cells, $macro_count macros"
  done
done

[ $status -eq 0 ] && echo "LINT PASS" || echo "LINT FAIL"
exit $status
