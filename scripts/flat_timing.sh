#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
work=${FLAT_WORK:-build/scratch/checks/flat}
mkdir -p "$work"

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

scripts/flat_netlists.sh || fail "no netlists"
source "$work/flat.env"

# ONE SESSION A CORNER
# Sessions of one mode run side by side, each on one thread.
status=0
for mode in ${FLAT_MODES:-func shift}; do
  for corner in SS FF; do
    CORNER=$corner MODE=$mode FLAT_WORK=$work PARASITICS=$PARASITICS CLOCK_TREE=$CLOCK_TREE \
      sta -no_init -exit scripts/flat_timing.tcl > "$work/$mode.$corner.log" 2>&1 &
  done
  for corner in SS FF; do
    wait -n || status=1
  done
  for corner in SS FF; do
    grep -E '^(parasitics|flat|hop|budget|PASS|FAIL|Error)' "$work/$mode.$corner.log" || true
    grep -q "^PASS flat timing $mode $corner" "$work/$mode.$corner.log" || status=1
  done
done

if [ $status != 0 ]; then
  fail "see $work/*.log"
fi
echo "PASS flat timing: both modes at SS and FF"
