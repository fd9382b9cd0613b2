#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
work=${SCAN_SHIFT_WORK:-build/scratch/checks/scan_shift}
threads=${THREADS:-2}
mkdir -p "$work"

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

# The newest database of a level, by stage. Chains exist from placement on.
latest_database() {
  { ls "$1"/3_2_place.odb "$1"/[4-6]_*.odb "$1"/final.odb 2>/dev/null || true; } | tail -1
}

slice_db=${SLICE_DB:-$(latest_database build/pdc_slice)}
cache_db=${CACHE_DB:-$(latest_database build/pdc_cache)}
test -f "$slice_db" || fail "no placed slice database"
test -f "$cache_db" || fail "no placed top database"
echo "slice database: $slice_db"
echo "top database: $cache_db"

# NETLISTS
for level in slice cache; do
  database=${level}_db
  SIMULATION=1 DATABASE=${!database} NETLIST=$work/pdc_$level.v \
    openroad -no_init -threads "$threads" -exit scripts/write_netlist.tcl > "$work/pdc_$level.netlist.log" 2>&1 \
    || { tail -5 "$work/pdc_$level.netlist.log"; fail "netlist of the $level not written"; }
done

# CELL MODELS
# Functional models come from the kit's Liberty, read where it is installed.
# Yosys leaves out the clock gate, whose model is our own.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    test -f "$liberty_dir/asap7sc7p5t_$file" || fail "no $liberty_dir/asap7sc7p5t_$file"
    read_commands+="read_liberty -ignore_miss_func $liberty_dir/asap7sc7p5t_$file; "
  done
done
TMPDIR=/tmp yosys -q -p "$read_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -5 "$work/cells.log"; fail "cell models not written"; }
models=("$work/cells.v" scripts/scan_shift_icg.sv models/*.sv)

# CHAIN TRACE
python3 scripts/scan_chains.py --cells "${models[@]}" --netlist "$work/pdc_slice.v" \
  --top pdc_slice --plusargs "$work/pdc_slice.plusargs"
python3 scripts/scan_chains.py --cells "${models[@]}" --netlist "$work/pdc_slice.v" "$work/pdc_cache.v" \
  --top pdc_cache --plusargs "$work/pdc_cache.plusargs" --order "$work/scan_order.txt" > "$work/trace_cache.log" \
  || { grep FAIL "$work/trace_cache.log"; exit 1; }
grep '^pdc_cache' "$work/trace_cache.log"

# SHIFT SIMULATION
# Uninitialized flops start random, so nothing of the chain's old contents
# can pass for the pattern.
for level in slice cache; do
  netlists=("$work/pdc_slice.v")
  if [ "$level" = cache ]; then
    netlists+=("$work/pdc_cache.v")
  fi
  echo "building the $level simulation"
  verilator --binary --timing -j "$threads" --top-module scan_shift_${level}_tb \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -Mdir "$work/obj_$level" -o scan_shift_$level \
    "${models[@]}" "${netlists[@]}" scripts/scan_shift_driver.sv scripts/scan_shift_${level}_tb.sv \
    > "$work/build_$level.log" 2>&1 \
    || { tail -20 "$work/build_$level.log"; fail "the $level simulation does not build"; }

  echo "pdc_$level:"
  "$work/obj_$level/scan_shift_$level" +verilator+rand+reset+2 +verilator+seed+7 \
    $(cat "$work/pdc_$level.plusargs") | tee "$work/shift_$level.log" \
    || fail "pdc_$level chains"
  grep -q '^PASS' "$work/shift_$level.log" || fail "pdc_$level gave no result"
done

echo "PASS scan shift: every chain of the slice and of the top"
