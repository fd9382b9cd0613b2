#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

slice_db=$(realpath -e "${SLICE_DB:-build/pdc_slice/3_2_place.odb}")
# An empty CACHE_DB leaves the top out, as in CI, which places the slice alone.
cache_db=${CACHE_DB-build/pdc_cache/3_2_place.odb}
test -z "$cache_db" || cache_db=$(realpath -e "$cache_db")
work=$(mktemp -d /tmp/floorplan_check.XXXXXX)
trap 'rm -rf "$work"' EXIT

# BROKEN COPIES
# The slice loses the mirror of ctx0 and the top moves its receive valid pin
# to the north edge.
cat > "$work/slice.tcl" <<TCL
read_db $slice_db
set macro [[ord::get_db_block] findInst u_ctx0.u_macro]
\$macro setPlacementStatus PLACED
\$macro setOrient R0
write_db $work/slice.odb
TCL
cat > "$work/cache.tcl" <<TCL
read_db $cache_db
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name req_rx_valid -layer M5 -pin_size {0.024 0.24} -force_to_die_boundary \
  -location [list 300 [ord::dbu_to_microns [\$die yMax]]]
write_db $work/cache.odb
TCL
openroad -exit -no_init "$work/slice.tcl" > "$work/slice.log" 2>&1
test -s "$work/slice.odb"
broken_cache=
items="slice:orientation:u_ctx0.u_macro"
if [ -n "$cache_db" ]; then
  openroad -exit -no_init "$work/cache.tcl" > "$work/cache.log" 2>&1
  test -s "$work/cache.odb"
  broken_cache=$work/cache.odb
  items="$items top:pin_side"
fi

# CHECK
if SLICE_DB=$work/slice.odb CACHE_DB=$broken_cache \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "the floorplan check passed a broken floorplan"
  exit 1
fi
grep FAIL "$work/check.log"
for item in $items; do
  if ! grep -q "^FAIL $item" "$work/check.log"; then
    echo "the floorplan check did not report $item"
    exit 1
  fi
done
echo "the floorplan check failed on the broken copy as expected"
