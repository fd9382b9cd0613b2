#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

start=$(date +%s)
make --no-print-directory -f mk/pdc_slice.mk slice-place

for mode in func shift; do
  SLICE_MODE=$mode openroad -no_init -threads 6 -exit flow/scripts/check_flow.tcl \
    > build/pdc_slice/logs/check_flow_$mode.log 2>&1 \
    || { grep -E "FAULT|Error" build/pdc_slice/logs/check_flow_$mode.log; exit 1; }
  grep -E "FAULT|Flow check" build/pdc_slice/logs/check_flow_$mode.log
done

echo "Slice flow check took $(( $(date +%s) - start )) s"
