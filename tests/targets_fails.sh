#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d /tmp/targets_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0

# IR DROP OVER THE SLICE SHARE
cat > "$work/slice.json" <<'JSON'
{"name": "pdc_slice", "verdict": "FAIL", "figures": {"ir_drop_pct": 1.4}}
JSON
cat > "$work/cache.json" <<'JSON'
{"name": "pdc_cache", "verdict": "PASS", "figures": {"ir_drop_pct": 1.2}}
JSON
if PDC_SLICE_REPORT=$work/slice.json PDC_CACHE_REPORT=$work/cache.json \
    scripts/ir_drop.py > "$work/ir.log" 2>&1; then
  echo "the IR-drop target passed a slice drop of 1.4%"
  status=1
fi
cat "$work/ir.log"
grep -q "^FAIL ir_drop:pdc_slice: 1.40%" "$work/ir.log" || status=1

# SLICE SWAPPED TO SLVT
FLAT_WORK=$work/flat scripts/flat_netlists.sh > "$work/netlists.log" 2>&1 \
  || { cat "$work/netlists.log"; exit 1; }
sed -i 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' "$work/flat/pdc_slice.v"
source "$work/flat/flat.env"
if FLAT_WORK=$work/flat CLOCK_TREE=$CLOCK_TREE PARASITICS=$PARASITICS \
    sta -no_init -exit scripts/targets.tcl > "$work/targets.log" 2>&1; then
  echo "the flat targets passed a slice of SLVT cells"
  status=1
fi
grep "^FAIL slvt_share" "$work/targets.log" || true
grep -q "^FAIL slvt_share:u_slice0" "$work/targets.log" || status=1

if [ $status != 0 ]; then
  echo "the targets did not fail as they should"
  exit 1
fi
echo "the targets failed on the bad inputs, as they should"
