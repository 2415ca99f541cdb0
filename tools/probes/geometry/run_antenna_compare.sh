#!/bin/bash
# OpenROAD's check_antennas against the kit's antenna deck and its stricter copy, on one routed block
# usage: run_antenna_compare.sh ODB DEF GDS TOPCELL OUTDIR
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
odb=$(readlink -f "$1") def=$(readlink -f "$2") gds=$(readlink -f "$3") top=$4 out=$5
mkdir -p "$out"
out=$(readlink -f "$out")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$odb" "$def" "$gds" "$decks/antenna.drc"; do
    test -s "$file" || { echo "missing: $file" >&2; exit 1; }
done

# run-time deck copies; each also writes every gate's ratios as category probe.gates
sed -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    -e "s|^ar_all_layers.forget|ar_all_layers.output('probe.gates', 'every gate'); ar_all_layers.forget|" \
    "$decks/antenna.drc" >"$out/kit.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    -e "s|^ar_all_layers.forget|ar_all_layers.output('probe.gates', 'every gate'); ar_all_layers.forget|" \
    "$decks/antenna.drc" >"$out/strict.drc"
for deck in kit strict; do
    grep -q "probe.gates" "$out/$deck.drc" || { echo "$deck.drc: the gate output was not inserted" >&2; exit 1; }
done
grep -q '"d" => diode' "$out/strict.drc" || { echo "strict.drc: the diode edit did not apply" >&2; exit 1; }

ODB=$odb REPORT=$out/openroad.rpt openroad -no_init -no_splash -exit "$here/antenna/or_check.tcl" >"$out/openroad.log" 2>&1
grep -q "ANT-0002" "$out/openroad.log" || { echo "check_antennas gave no verdict" >&2; exit 1; }

: >"$out/deck_seconds.txt"
for deck in kit strict; do
    start=$(date +%s.%N)
    klayout -b -r "$out/$deck.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$deck.lyrdb" \
        -rd log="$out/$deck.deck.log" -rd threads=${NUM_CORES:-3} >"$out/$deck.log" 2>&1
    echo "$deck $(echo "$(date +%s.%N) - $start" | bc)" >>"$out/deck_seconds.txt"
    grep -q "Executing rule Ant.i" "$out/$deck.log" || { echo "$deck deck stopped early" >&2; exit 1; }
done

"$PYTHON_EXE" "$here/antenna/compare.py" --def "$def" --gds "$gds" --top "$top" --out "$out"
