#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

slice_db=$(realpath -e "${SLICE_DB:-build/pdc_slice/3_2_place.odb}")
work=$(mktemp -d /tmp/scan_shift_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT

# BROKEN COPY
# One scan flop has its scan enable tied low, so it captures its functional
# input instead of shifting.
cat > "$work/break.tcl" <<TCL
read_db $slice_db
set block [ord::get_db_block]
set flops {}
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  if {[string match TIELO* \$master]} {
    set tie_net [[\$inst findITerm L] getNet]
  } elseif {[string match SDFH* \$master]} {
    lappend flops \$inst
  }
}
set flop [lindex \$flops [expr {[llength \$flops] / 2}]]
set enable [\$flop findITerm SE]
\$enable disconnect
\$enable connect \$tie_net
puts "broken flop: [\$flop getName]"
write_db $work/slice.odb
TCL
openroad -exit -no_init "$work/break.tcl" > "$work/break.log" 2>&1 || { tail -5 "$work/break.log"; exit 1; }
grep "broken flop" "$work/break.log"

# CHECK
if SLICE_DB=$work/slice.odb SCAN_SHIFT_WORK=$work/run scripts/scan_shift.sh > "$work/check.log" 2>&1; then
  tail -20 "$work/check.log"
  echo "the scan shift check passed a broken chain"
  exit 1
fi
grep -E "[1-9][0-9]* mismatches|^FAIL" "$work/check.log"
if ! grep -q "^FAIL scan shift: pdc_slice chains" "$work/check.log" \
    || [ "$(grep -cE "^chain [0-7]: .* [1-9][0-9]* mismatches" "$work/check.log")" != 1 ]; then
  echo "the scan shift check failed, but not on exactly one chain"
  exit 1
fi
echo "the scan shift check failed on the broken chain, as it should"
