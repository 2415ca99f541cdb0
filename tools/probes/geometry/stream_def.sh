#!/bin/bash
# DEF to GDS as the stock flow streams it; usage: stream_def.sh DEF GDS TOPCELL [extra LEF and GDS files]
set -euo pipefail

def=$(readlink -f "$1") gds=$2 top=$3
shift 3
platform=$FLOW_HOME/platforms/ihp-sg13g2
work=$(mktemp -d "$(dirname "$gds")/stream.XXXX")
lefs=("$platform/lef/sg13g2_stdcell.lef") cells=("$platform/gds/sg13g2_stdcell.gds")
for file in "$@"; do
    case $file in *.lef) lefs+=("$file") ;; *.gds) cells+=("$file") ;; esac
done

cp "$platform/lef/sg13g2_tech.lef" "$work/klayout_tech.lef"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" --output "$work/klayout.lyt" \
    --lef-files "$work/klayout_tech.lef" "${lefs[@]}" --reference-dir "$(dirname "$def")" \
    --map-files "$platform/sg13g2.map" >"$work/stream.log" 2>&1
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz -rd design_name="$top" -rd in_def="$def" -rd in_files="${cells[*]}" -rd seal_file="" \
    -rd out_file="$(readlink -f "$(dirname "$gds")")/$(basename "$gds")" -rd tech_file="$work/klayout.lyt" -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py" >>"$work/stream.log" 2>&1
test -s "$gds" || { echo "no GDS written; see $work/stream.log" >&2; exit 1; }
rm -rf "$work"
