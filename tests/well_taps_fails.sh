#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d /tmp/well_taps_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}
status=0

"$python" tests/cases/well_taps/make_cases.py "$work"

# EVERY WELL TAPPED
if ! "$python" scripts/well_taps.py "$work/tapped.gds" top --inside pdc_slice > "$work/tapped.log" 2>&1; then
  echo "the well tap check failed a layout whose wells all hold a tap"
  status=1
fi
cat "$work/tapped.log"
grep -q "^PASS well_taps$" "$work/tapped.log" || status=1

# EXTRA WELL WITHOUT A TAP
if "$python" scripts/well_taps.py "$work/untapped.gds" top > "$work/untapped.log" 2>&1; then
  echo "the well tap check passed a well without a tap"
  status=1
fi
cat "$work/untapped.log"
grep -q "^FAIL well_taps: n-well at 42.000,0.270 um" "$work/untapped.log" || status=1

if [ $status != 0 ]; then
  echo "the well tap check did not fail as it should"
  exit 1
fi
echo "the well tap check failed on the bad input, as it should"
