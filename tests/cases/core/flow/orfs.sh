# sourced by the stage scripts: the size's ORFS settings and folders
size=$1
flow=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$flow/../../../.." && pwd)
case $size in
  full) work=$root/build/core ;;
  small) work=$root/build/core-small ;;
  drop) work=$root/build/core-drop ;;
  *) echo "orfs.sh: size is full, small or drop, not '$size'" >&2; exit 2 ;;
esac
results=$work/results/ihp-sg13g2/core

orfs() {
  local variant=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow/$size.mk" WORK_HOME="$work" \
    FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-10}" "$@"
}

fresh() {
  local variant=$1
  rm -rf "$work"/{results,logs,reports,objects}/ihp-sg13g2/core/"$variant"
  mkdir -p "$results/$variant"
}
