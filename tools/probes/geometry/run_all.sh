#!/bin/bash
# every geometry probe in order; results under build/facts-geometry (about 25 minutes on 3 cores)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/facts-geometry
export NUM_CORES=${NUM_CORES:-3}
gcd=$out/gcd/results/ihp-sg13g2/gcd/base
sram=$out/sram/results/ihp-sg13g2/sram_probe/base
mkdir -p "$out/fill" "$out/vias" "$out/density" "$out/diode"

# blocks
"$here/run_gcd.sh"
"$here/run_sram.sh"
"$here/run_antenna_block.sh"

# antenna
"$here/run_antenna_compare.sh" "$out/antenna/antenna_probe.odb" "$out/antenna/antenna_probe.def" \
    "$out/antenna/antenna_probe.gds" antenna_probe "$out/antenna/compare" >"$out/antenna/compare.out"
"$here/run_antenna_compare.sh" "$gcd/6_final.odb" "$gcd/6_final.def" "$gcd/6_final.gds" gcd \
    "$out/gcd_antenna" >"$out/gcd_antenna.out"
"$here/run_antenna_compare.sh" "$sram/6_final.odb" "$sram/6_final.def" "$sram/6_final.gds" sram_probe \
    "$out/sram_antenna" >"$out/sram_antenna.out"
"$here/run_sram_lef_variants.sh" >"$out/sram_lef_variants.txt"

# router and fill
for mode in plant reroute; do
    MODE=$mode OUT=$out/fill ODB=$gcd/6_final.odb FILL_CONFIG=$FLOW_HOME/platforms/ihp-sg13g2/fill.json \
        openroad -python -no_init -no_splash -threads "$NUM_CORES" -exit "$here/fill/router_fill.py" >"$out/fill/$mode.log" 2>&1
done
for name in planted rerouted; do
    "$here/stream_def.sh" "$out/fill/$name.def" "$out/fill/$name.gds" gcd
    "$here/run_kit_drc.sh" "$out/fill/$name.gds" gcd "$out/fill/deck_$name" >"$out/fill/deck_$name.out"
done

# vias
"$PYTHON_EXE" "$here/vias/via_screen.py" table --out "$out/vias" >"$out/vias/screen.out"
"$here/run_kit_drc.sh" "$out/vias/vias.gds" vias "$out/vias/deck" >"$out/vias/deck.out"
"$PYTHON_EXE" "$here/vias/via_screen.py" attribute "$out/vias/deck" --out "$out/vias" >"$out/vias/attribute.out"
"$PYTHON_EXE" "$here/vias/via_screen.py" check --out "$out/vias"
for block in gcd sram; do
    base=$gcd top=gcd
    [ $block = sram ] && base=$sram top=sram_probe
    ODB=$base/6_final.odb DEF=$base/6_final.def OUT=$out/vias/census_$block.json \
        openroad -python -no_init -no_splash -exit "$here/vias/via_census.py" >"$out/vias/census_$block.log" 2>&1
    "$PYTHON_EXE" "$here/vias/apply_swaps.py" "$base/6_final.gds" $top "$out/vias/census_$block.swaps.json" \
        "$out/vias/${block}_doubled.gds"
done
"$here/run_kit_drc.sh" "$gcd/6_final.gds" gcd "$out/vias/deck_gcd_start" >"$out/vias/deck_gcd_start.out"
"$here/run_kit_drc.sh" "$out/vias/gcd_doubled.gds" gcd "$out/vias/deck_gcd_doubled" >"$out/vias/deck_gcd_doubled.out"

# density
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
for name in unfilled filled; do
    gds=$gcd/6_final.gds
    [ $name = filled ] && gds=$out/fill/planted.gds
    rm -rf "$out/density/$name"
    # run_drc.py exits 1 when it finds violations, which is expected here
    python3 "$drc/run_drc.py" --path="$gds" --topcell=gcd --run_dir="$out/density/$name" --density_only \
        --density_thr="$NUM_CORES" >"$out/density/$name.out" 2>&1 || true
    grep -q "density table completed" "$out/density/$name.out" || { echo "density deck did not finish on $name" >&2; exit 1; }
done

# diode and the rule file
"$PYTHON_EXE" "$here/diode_facts.py" >"$out/diode/diode.json"
"$PYTHON_EXE" "$here/check_rules.py"
