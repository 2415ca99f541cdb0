#!/usr/bin/env bash
# usage: tools/judge/run.sh [--paths PATHS.toml] signoff/CONFIG.toml OUT ODB GDS [RUN_FOLDER]
# Judges one routed block. RUN_FOLDER is the flow's results folder of that block, whose stage stamps and logs
# give the run times; it is left out for a block that the flow did not make. PATHS.toml names paths to time
# at every mode and corner beside the endpoints (see endpoint_slacks.py); the judge fails where one is not timed.
set -euo pipefail

paths=
if [ "${1:-}" = --paths ]; then
  paths=$(realpath "$2")
  shift 2
fi
config=$1
out=$2
odb=$3
gds=$4
run=${5:-}
judge=$(cd "$(dirname "$0")" && pwd)
cores=${NUM_CORES:-8}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' \
  "$(sed -n 's/^design = "\(.*\)"/\1/p' "$config")")

for file in "$odb" "$gds"; do
  if [ ! -f "$file" ]; then
    echo "judge: $file does not exist" >&2
    exit 1
  fi
done
mkdir -p "$out"
rm -rf "$out/summary.md" "$out/summary.json" "$out/endpoints.tsv" "$out/paths.tsv" "$out/antenna" "$out/database.json"

# the kit's antenna deck reads the GDS alone, so it runs beside signoff
mkdir -p "$out/antenna"
klayout -b -r "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" \
  -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$(realpath "$out/antenna")/antenna.lyrdb" \
  -rd log="$(realpath "$out/antenna")/antenna.log" -rd threads="$cores" -rd run_mode=deep \
  > "$out/antenna/klayout.log" 2>&1 &
antenna=$!
trap 'kill $antenna 2>/dev/null || true' EXIT

# signoff, in a folder of its own because it empties it
set +e
signoff run "$config" --only timing,antenna,routing,placement,equiv,drc -D "odb=$odb" -D "gds=$gds" \
  -j "$cores" -v --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
set -e
tail -n 2 "$out/signoff.log"
if [ $status -gt 1 ] || [ ! -f "$out/signoff/report.json" ]; then
  echo "judge: signoff did not finish (exit status $status), see $out/signoff.log" >&2
  exit 1
fi

# the endpoint table from signoff's own netlist and parasitics, and the database's figures
python3 "$judge/endpoint_slacks.py" "$out/signoff" "$out/endpoints.tsv" -j "$cores" \
  ${paths:+--paths "$paths" --path-table "$out/paths.tsv"}
openroad -python -no_splash -exit "$judge/db_figures.py" "$odb" "$out/database.json" > "$out/database.log" 2>&1 \
  || { echo "judge: db_figures failed, see $out/database.log" >&2; exit 1; }

if ! wait $antenna; then
  echo "judge: the antenna deck failed, see $out/antenna/klayout.log" >&2
  exit 1
fi

python3 "$judge/summary.py" --report "$out/signoff/report.json" --antenna "$out/antenna/antenna.lyrdb" \
  --endpoints "$out/endpoints.tsv" --database "$out/database.json" ${run:+--run "$run"} \
  ${paths:+--paths "$out/paths.tsv"} --out "$out/summary"
