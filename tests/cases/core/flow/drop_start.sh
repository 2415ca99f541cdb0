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

# The nets that a repair changes are timed on their placement estimate until they are routed, and routing them
# can lose more than the repair's margin: one start read +0.206 ns at the slow corner after the repair and
# -0.514 ns once routed. While the routed block fails setup there, the repair runs again on its own extracted
# parasitics and routes what it changed, up to three more rounds. A round that fails or does not improve the
# worst slack is taken back; OpenROAD can stop in such a round with SIGSEGV in the global router's callback on
# a resized cell (grt::GlobalRouter::addDirtyNet).
reports=$work/reports/ihp-sg13g2/core/start
routed_wns() {
  local value
  value=$(awk '/^== extracted, after the route of the repair$/ {found = 1; next}
               found && $1 == "slow" && $2 == "setup" {print $4; exit}' "$reports/eco_timing_$1.rpt")
  if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "drop_start: no routed slow setup WNS in $reports/eco_timing_$1.rpt" >&2
    exit 1
  fi
  echo "$value"
}
wns=$(routed_wns repair)
for round in 2 3 4; do
  if awk -v wns="$wns" 'BEGIN {exit !(wns >= 0)}'; then
    break
  fi
  cp "$results/start/5_2_route.odb" "$results/start/5_2_route_before_$round.odb"
  if ! orfs start ECO_STEP=repair_$round run RUN_SCRIPT="$flow/drop_eco.tcl" RUN_LOG_NAME_STEM=5_2_route_$round; then
    cp "$results/start/5_2_route_before_$round.odb" "$results/start/5_2_route.odb"
    echo "drop_start: repair round $round failed, taken back (see 5_2_route_$round.log)"
    break
  fi
  after=$(routed_wns repair_$round)
  echo "drop_start: repair round $round, routed slow setup WNS $wns -> $after ns"
  if awk -v wns="$wns" -v after="$after" 'BEGIN {exit !(after <= wns)}'; then
    cp "$results/start/5_2_route_before_$round.odb" "$results/start/5_2_route.odb"
    echo "drop_start: round $round taken back"
    break
  fi
  wns=$after
done
orfs start SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 USE_FILL=0 \
  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
