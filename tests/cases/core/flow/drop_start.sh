#!/usr/bin/env bash
set -euo pipefail
source "$(dirname "$0")/orfs.sh" drop
core=$root/build/core/results/ihp-sg13g2/core
eco=$root/tests/cases/core/eco
patch=$work/eco

fresh start
cp "$core/start/6_final.odb" "$results/start/6_final_core.odb"
cp "$core/start/5_1_grt.sdc" "$results/start/"

# The patch, from both netlists and the routed core. The counters are read by a SYSTEM instruction (opcode
# 1110011), so with id_instruction[6] held at zero beside the new registers the change is inactive, and the
# patch can find where it enters the old decode and stall logic. The proofs still decide every point.
rm -rf "$patch"
mkdir -p "$patch"
"$eco/netlist_json.sh" "$core/base/1_2_yosys.v" "$patch/old.json"
"$eco/netlist_json.sh" "$results/base/1_2_yosys.v" "$patch/new.json"
openroad -python -no_splash -exit "$eco/dump_db.py" "$core/start/6_final.odb" "$patch/db.json" > "$patch/dump_db.log" 2>&1
python3 "$eco/patch.py" "$patch/old.json" "$patch/new.json" "$patch/db.json" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$patch" \
  --point 'u_core.regfile_write_data*' --frontier 6 --hold 'u_core.u_pipeline.id_instruction[6]' > "$patch/patch.log" 2>&1
tail -n 1 "$patch/patch.log"

# place, repair and route what changed on the placement estimate, repair again on the routed block's own
# parasitics and route what that changed, then the stock filler and final steps
orfs start ECO_PATCH="$patch/patch.tcl" ECO_STEP=place run RUN_SCRIPT="$flow/drop_eco.tcl" \
  RUN_LOG_NAME_STEM=5_2_route_estimate
orfs start ECO_STEP=repair run RUN_SCRIPT="$flow/drop_eco.tcl" RUN_LOG_NAME_STEM=5_2_route
orfs start SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 USE_FILL=0 \
  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
