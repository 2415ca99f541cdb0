#!/bin/bash
# hand-placed antenna block: route it in OpenROAD, then stream the GDS as the stock flow does
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export OUT=${OUT:-$root/build/facts-geometry/antenna}
export MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
mkdir -p "$OUT"
platform=$FLOW_HOME/platforms/ihp-sg13g2

openroad -no_init -no_splash -threads ${NUM_CORES:-3} -exit "$here/antenna/build_block.tcl" >"$OUT/build.log" 2>&1
ODB=$OUT/antenna_probe.odb DEF=$OUT/antenna_probe.def \
    openroad -python -no_init -no_splash -exit "$here/antenna/hand_net.py" >"$OUT/hand_net.log" 2>&1

cp "$platform/lef/sg13g2_tech.lef" "$OUT/klayout_tech.lef"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" --output "$OUT/klayout.lyt" \
    --lef-files "$OUT/klayout_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    --reference-dir "$OUT" --map-files "$platform/sg13g2.map" >"$OUT/stream.log" 2>&1
klayout -zz -rd design_name=antenna_probe -rd in_def="$OUT/antenna_probe.def" \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds" -rd seal_file="" \
    -rd out_file="$OUT/antenna_probe.gds" -rd tech_file="$OUT/klayout.lyt" -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py" >>"$OUT/stream.log" 2>&1
test -s "$OUT/antenna_probe.gds"
