#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

make --no-print-directory eco1-source
work=build/eco1/four_state_released
rm -rf "$work" "$work.log"

# PATCHED TESTBENCH ON THE RELEASED RTL
# The released sweep keeps each map entry's location, which is unknown after
# power-up, so a local request to an index never created gets no response.
if FOUR_STATE_OUT=$work build/eco1/source/tests/four_state/run.sh "$PWD/rtl" > "$work.log" 2>&1; then
  tail -5 "$work.log"
  echo "the four-state testbench passed the released RTL"
  exit 1
fi
local_log=$work/pdc_cache_x_tb.local.log
test -f "$local_log" || { tail -20 "$work.log"; echo "the four-state testbench did not run"; exit 1; }
grep -m 3 'slice credits are' "$local_log" || true
grep -m 3 'index never created.* has no response' "$local_log" || true
grep '^FAIL local requests' "$local_log" || true

if ! grep -q '^PASS' "$work/pdc_cache_x_tb.log" \
    || ! grep -q '^FAIL local requests' "$local_log" \
    || ! grep -q 'index never created.* has no response' "$local_log" \
    || ! grep -q 'slice credits are .*x' "$local_log"; then
  echo "the four-state testbench failed on the released RTL, but not with an unanswered request and unknown credits"
  exit 1
fi
echo "the four-state testbench failed on the released RTL, as it should"
