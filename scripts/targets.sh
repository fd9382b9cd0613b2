#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
export FLAT_WORK=${TARGETS_WORK:-build/scratch/checks/targets}
threads=${THREADS:-2}
status=0

# FLAT TARGETS
if scripts/flat_netlists.sh; then
  source "$FLAT_WORK/flat.env"
  CLOCK_TREE=$CLOCK_TREE PARASITICS=$PARASITICS sta -no_init -exit scripts/targets.tcl > "$FLAT_WORK/targets.log" 2>&1
  grep -E '^(parasitics|interface|INFO|PASS|FAIL|Error)' "$FLAT_WORK/targets.log"
  grep -q '^PASS targets' "$FLAT_WORK/targets.log" || status=1
else
  status=1
fi

# SLICE UTILIZATION
# The specification sets the utilization that the slice starts from, so it
# is read on the placed database, before the tree and hold repair.
database=${SLICE_DB:-build/pdc_slice/3_2_place.odb}
if [ -f "$database" ]; then
  output=$(DATABASE=$database openroad -no_init -threads "$threads" -exit scripts/slice_utilization.tcl 2>&1) || status=1
  grep -E '^(PASS|FAIL|Error)' <<< "$output" || status=1
else
  echo "FAIL slice_utilization: no placed slice database"
  status=1
fi

# IR DROP
python3 scripts/ir_drop.py || status=1

if [ $status != 0 ]; then
  echo "FAIL targets: see the lines above"
  exit 1
fi
echo "PASS targets: every own target is met"
