#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

test -s build/pdc_slice/3_2_place.odb

for mode in func shift; do
  SLICE_MODE=$mode openroad -no_init -threads "${SLICE_THREADS:-6}" -exit flow/scripts/check_flow.tcl \
    > build/pdc_slice/logs/check_flow_$mode.log 2>&1 \
    || { grep -E "FAULT|Error" build/pdc_slice/logs/check_flow_$mode.log; exit 1; }
  grep -E "FAULT|Flow check" build/pdc_slice/logs/check_flow_$mode.log
done

