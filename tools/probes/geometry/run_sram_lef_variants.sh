#!/bin/bash
# does check_antennas read the macro's own antenna data? the same block with altered copies of the SRAM LEF
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/facts-geometry}/sram_lef
def=${DEF:-$root/build/facts-geometry/sram/results/ihp-sg13g2/sram_probe/base/6_final.def}
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
mkdir -p "$out"
test -s "$def" && test -s "$lef"

cp "$lef" "$out/kit.lef"
grep -v "ANTENNAPARTIALMETALAREA\|ANTENNAMAXAREACAR\|ANTENNAPARTIALCUTAREA\|ANTENNAMAXCUTCAR" "$lef" >"$out/stripped.lef"
sed -E 's/ANTENNAMAXAREACAR [0-9.]+/ANTENNAMAXAREACAR 1000/' "$lef" >"$out/car1000.lef"
sed -E 's/ANTENNAPARTIALMETALAREA [0-9.]+/ANTENNAPARTIALMETALAREA 500/' "$lef" >"$out/metal500.lef"
awk '{ if ($1 == "ANTENNAGATEAREA") $2 = $2 * 2; print }' "$lef" >"$out/gate2x.lef"
cmp -s "$out/kit.lef" "$out/gate2x.lef" && { echo "gate area edit did not apply" >&2; exit 1; }

for variant in kit stripped car1000 metal500 gate2x; do
    SRAM_LEF=$out/$variant.lef DEF=$def REPORT=$out/$variant.rpt \
        openroad -no_init -no_splash -exit "$here/antenna/lef_variant.tcl" >"$out/$variant.log" 2>&1
    grep -q "ANT-0002" "$out/$variant.log" || { echo "$variant: no verdict" >&2; exit 1; }
done

# worst metal CAR (not side area) of every net that reaches a macro pin, per variant
"$PYTHON_EXE" - "$out" <<'PY'
import re, sys
from pathlib import Path
out = Path(sys.argv[1])
table = {}
for variant in ["kit", "stripped", "car1000", "metal500", "gate2x"]:
    net = None
    for line in (out / f"{variant}.rpt").read_text().splitlines():
        if m := re.match(r"Net:\s+(\S+)", line):
            net = m[1]
        elif m := re.match(r"\s+Pin:\s+ram/(\S+)", line):
            pin = m[1]
        elif m := re.match(r"\s+Pin:", line):
            pin = None
        elif pin and (m := re.match(r"\s+Cumulative area ratio:\s+(\S+)", line)):
            ratio = float(m[1])
        elif pin and re.match(r"\s+Required ratio:.*\(Cumulative area\)", line):
            key = (net, pin)
            table.setdefault(key, {}).setdefault(variant, 0.0)
            table[key][variant] = max(table[key][variant], ratio)
    found = re.search(r"Found (\d+) net violations", (out / f"{variant}.log").read_text())
    print(f"{variant}: {found[1]} net violations")
print("net pin " + " ".join(["kit", "stripped", "car1000", "metal500", "gate2x"]))
for (net, pin), values in sorted(table.items(), key=lambda item: -item[1].get("kit", 0))[:12]:
    print(net, pin, " ".join(f"{values.get(v, 0):.2f}" for v in ["kit", "stripped", "car1000", "metal500", "gate2x"]))
same = sum(1 for v in table.values() if v.get("kit") == v.get("stripped") == v.get("car1000") == v.get("metal500"))
print(f"macro pins seen: {len(table)}; identical across kit, stripped, car1000, metal500: {same}")
PY
