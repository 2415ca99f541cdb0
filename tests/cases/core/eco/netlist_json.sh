#!/usr/bin/env bash
# usage: netlist_json.sh NETLIST.v OUT.json
set -euo pipefail
netlist=$1
out=$2
: "${PDK_ROOT:?PDK_ROOT is not set}"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -p "read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  $(for macro in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2; do
      echo "read_liberty -lib $lib/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"; done) \
  read_verilog $netlist; hierarchy -top cpu_core_full; write_json $out"
