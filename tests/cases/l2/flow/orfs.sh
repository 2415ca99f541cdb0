# sourced by the stage scripts: the block's ORFS settings and folders
flow=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$flow/../../../.." && pwd)
core_flow=$root/tests/cases/core/flow
work=${L2_WORK:-$root/build/l2}
results=$work/results/ihp-sg13g2/l2

orfs() {
  local variant=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow/l2.mk" WORK_HOME="$work" \
    FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-5}" "$@"
}

fresh() {
  local variant=$1
  rm -rf "$work"/{results,logs,reports,objects}/ihp-sg13g2/l2/"$variant"
  mkdir -p "$results/$variant"
}
