#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
work=${FLAT_WORK:-build/scratch/checks/flat}
mkdir -p "$work"

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

scripts/flat_netlists.sh || fail "no netlists"
source "$work/flat.env"

# ONE SESSION A CORNER
# Sessions of one mode run side by side, each on one thread.
status=0
logs=()
for mode in ${FLAT_MODES:-func shift capture atspeed}; do
  for corner in SS FF; do
    logs+=("$work/$mode.$corner.log")
    CORNER=$corner MODE=$mode FLAT_WORK=$work PARASITICS=$PARASITICS CLOCK_TREE=$CLOCK_TREE \
      sta -no_init -exit scripts/flat_timing.tcl > "$work/$mode.$corner.log" 2>&1 &
  done
  for corner in SS FF; do
    wait -n || status=1
  done
  for corner in SS FF; do
    grep -E '^(parasitics|wires|registers|reference|flat|budget|PASS|FAIL|Error)' "$work/$mode.$corner.log" || true
    grep -q "^PASS flat timing $mode $corner" "$work/$mode.$corner.log" || status=1
  done
done

# HOP TABLE
# Worst setup slack at SS and hold slack at FF of each hop, in ps, with the
# hops in the order of the first session. The hop lines of each log name
# the pin that binds.
awk '
  FNR == 1 {
    count = split(FILENAME, parts, "/")
    split(parts[count], name, ".")
    session = name[1] " " name[2]
  }
  /^hop / {
    hop = $2 " " $3 " " $4
    kind = $5
    sub(":", "", kind)
    if (!(hop in seen)) {
      seen[hop] = 1
      order[++hops] = hop
    }
    value[hop, session " " kind] = $6
  }
  END {
    print "hop,func setup SS,func hold FF,shift setup SS,shift hold FF,capture setup SS,capture hold FF,atspeed setup SS,atspeed hold FF"
    split("func SS setup,func FF hold,shift SS setup,shift FF hold,capture SS setup,capture FF hold,atspeed SS setup,atspeed FF hold", columns, ",")
    for (i = 1; i <= hops; i++) {
      line = order[i]
      for (j = 1; j <= 8; j++) {
        key = order[i] SUBSEP columns[j]
        line = line "," ((key in value) ? value[key] : "-")
      }
      print line
    }
  }' "${logs[@]}" > "$work/hops.csv"
echo "hop slack (ps):"
column -t -s, "$work/hops.csv" | sed 's/^/  /'

if [ $status != 0 ]; then
  fail "see $work/*.log"
fi
echo "PASS flat timing: func, shift, capture and atspeed at SS and FF"
