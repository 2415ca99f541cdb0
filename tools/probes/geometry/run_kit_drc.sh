#!/bin/bash
# the kit's main deck (back end only) and its extra rules, run as sign-off runs them
# usage: run_kit_drc.sh GDS TOPCELL OUTDIR
set -euo pipefail

gds=$(readlink -f "$1") top=$2 out=$3
mkdir -p "$out"
out=$(readlink -f "$out")
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

: >"$out/seconds.txt"
for run in back extra; do
    if [ $run = back ]; then
        deck=$drc/ihp-sg13g2.drc switches=(-rd no_feol=true)
    else
        deck=$drc/rule_decks/sg13g2_maximal.drc switches=()
    fi
    start=$(date +%s.%N)
    klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd top_cell="$top" -rd report="$out/$run.lyrdb" \
        -rd run_mode=flat -rd log=/dev/null -rd thr=1 -rd threads=1 -rd no_recommended=false "${switches[@]}" \
        >"$out/$run.log" 2>&1
    echo "$run $(echo "$(date +%s.%N) - $start" | bc)" >>"$out/seconds.txt"
    grep -Eq "(tables '[\w ]+'|maximum ruleSet|tables .*) completed|ruleSet completed" "$out/$run.log" \
        || { echo "$run deck stopped early; see $out/$run.log" >&2; exit 1; }
done

"$PYTHON_EXE" - "$out" <<'PY'
import collections, sys, xml.etree.ElementTree as ElementTree
from pathlib import Path
out = Path(sys.argv[1])
for run in ("back", "extra"):
    root = ElementTree.parse(out / f"{run}.lyrdb").getroot()
    counts = collections.Counter(item.findtext("category", "").strip("'\"") for item in root.iterfind("items/item"))
    print(run, dict(sorted(counts.items())))
PY
