#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d /tmp/flat_timing_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT

# BROKEN PARASITICS
# The slice's wire capacitances are scaled up a hundredfold or more by their
# unit, as if extraction had gone wrong, so its lane outputs must break
# their budget.
FLAT_WORK=$work/good scripts/flat_netlists.sh > "$work/netlists.log" 2>&1 \
  || { cat "$work/netlists.log"; exit 1; }
mkdir -p "$work/slice_handoff"
cp "$work/good/pdc_slice.v" "$work/slice_handoff/pdc_slice.v"
for corner in SS:slow FF:fast; do
  sed 's/^\*C_UNIT 1 [FP]F/*C_UNIT 100 PF/' "$work/good/pdc_slice.${corner%:*}.spef" \
    > "$work/slice_handoff/pdc_slice.${corner#*:}.spef"
done
grep -q '^\*C_UNIT 100 PF' "$work/slice_handoff/pdc_slice.slow.spef"

# CHECK
if SLICE_HANDOFF=$work/slice_handoff FLAT_WORK=$work/run FLAT_MODES=func \
    scripts/flat_timing.sh > "$work/check.log" 2>&1; then
  tail -20 "$work/check.log"
  echo "the flat timing check passed broken parasitics"
  exit 1
fi
grep -E "^(flat|FAIL)|e_req_a.*OVER" "$work/check.log"
if ! grep -qE "^budget u_slice1 e_req_a\[\*\] output: .* OVER" "$work/check.log"; then
  echo "the flat timing check failed, but not on the lane budget"
  exit 1
fi
echo "the flat timing check failed on the broken parasitics, as it should"

# CLOCK GATES HELD IN SHIFT MODE
# A copy of the constraints holds every SE pin at 1, the clock gates' too,
# as the shift mode's case value on scan_en would. OpenSTA then passes no
# clock through the gates, so the registers behind them must show as
# untimed.
mkdir -p "$work/constraints"
cp constraints/*.sdc "$work/constraints/"
cat >> "$work/constraints/pdc_cache.shift.sdc" <<'SDC'
set_case_analysis 1 [get_pins -hierarchical */SE]
SDC
if FLAT_CONSTRAINTS=$work/constraints FLAT_WORK=$work/gates \
    FLAT_MODES=shift scripts/flat_timing.sh > "$work/gates.log" 2>&1; then
  tail -20 "$work/gates.log"
  echo "the flat timing check passed with the clock gates held"
  exit 1
fi
grep -E "^(registers|FAIL)" "$work/gates.log"
if ! grep -qE "^registers: [1-9][0-9]* of [0-9]+ scan flops without a timed scan input" "$work/gates.log"; then
  echo "the flat timing check failed, but not on the untimed registers"
  exit 1
fi
echo "the flat timing check failed on the held clock gates, as it should"

# RESET BYPASS AT SPEED
# In test mode rst_n reaches the top's core reset register through the
# synchronizer's bypass. A copy of the functional constraints bounds that
# path to 300 ps, far below its wire. The func mode has no such path and
# must pass, and the atspeed mode must fail on it.
cp constraints/*.sdc "$work/constraints/"
cat >> "$work/constraints/pdc_cache.func.sdc" <<'SDC'
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n] -to [get_pins {u_reset.core_reset_n$_DFF_P_/D}]
SDC
if FLAT_CONSTRAINTS=$work/constraints FLAT_WORK=$work/atspeed \
    FLAT_MODES="func atspeed" scripts/flat_timing.sh > "$work/atspeed.log" 2>&1; then
  tail -20 "$work/atspeed.log"
  echo "the flat timing check passed a reset bypass that misses its bound"
  exit 1
fi
grep -E "^(flat|PASS|FAIL)" "$work/atspeed.log"
if ! grep -q "^PASS flat timing func SS" "$work/atspeed.log" \
    || ! grep -q "^FAIL flat timing atspeed SS" "$work/atspeed.log"; then
  echo "the flat timing check failed, but not on the at-speed reset bypass alone"
  exit 1
fi
echo "the flat timing check failed on the at-speed reset bypass, as it should"
