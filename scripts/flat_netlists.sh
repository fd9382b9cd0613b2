#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
work=${FLAT_WORK:-build/scratch/checks/flat}
threads=${THREADS:-2}
mkdir -p "$work"

fail() {
  echo "FAIL flat netlists: $*"
  exit 1
}

latest_database() {
  { ls "$1"/3_2_place.odb "$1"/[4-6]_*.odb "$1"/final.odb 2>/dev/null || true; } | tail -1
}

# NETLISTS AND PARASITICS
# A level's hand-off views give its final netlist and the parasitics
# extracted from its routed database, one file a corner. Until they exist,
# the netlist comes from the level's newest database and the wires from the
# placement estimate.
clock_tree=1
parasitics=""
for level in slice cache; do
  handoff_variable=${level^^}_HANDOFF
  handoff=${!handoff_variable:-build/pdc_$level/handoff}
  if [ -f "$handoff/pdc_$level.v" ] && [ -f "$handoff/pdc_$level.slow.spef" ] \
      && [ -f "$handoff/pdc_$level.fast.spef" ]; then
    cp "$handoff/pdc_$level.v" "$work/pdc_$level.v"
    ln -sf "$(realpath "$handoff/pdc_$level.slow.spef")" "$work/pdc_$level.SS.spef"
    ln -sf "$(realpath "$handoff/pdc_$level.fast.spef")" "$work/pdc_$level.FF.spef"
    echo "$level: extracted parasitics from $handoff"
    parasitics+="$level extracted, "
    continue
  fi

  database_variable=${level^^}_DB
  database=${!database_variable:-$(latest_database build/pdc_$level)}
  test -f "$database" || fail "no placed $level database"
  case $(basename "$database") in
    3_*) clock_tree=0 ;;
  esac
  DATABASE=$database NETLIST=$work/pdc_$level.v ESTIMATED_SPEF=$work/pdc_$level.estimated.spef \
    openroad -no_init -threads "$threads" -exit scripts/write_netlist.tcl > "$work/pdc_$level.netlist.log" 2>&1 \
    || { tail -5 "$work/pdc_$level.netlist.log"; fail "netlist of the $level not written"; }
  for corner in SS FF; do
    ln -sf "pdc_$level.estimated.spef" "$work/pdc_$level.$corner.spef"
  done
  echo "$level: $database, parasitics ESTIMATED from placement"
  parasitics+="$level estimated from placement, "
done
echo "clocks: $([ $clock_tree = 1 ] && echo propagated || echo ideal, a level has no clock tree yet)"

cat > "$work/flat.env" <<ENV
CLOCK_TREE=$clock_tree
PARASITICS="${parasitics%, }"
ENV

