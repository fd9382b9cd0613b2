#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts for the ASAP7 cell models}"
top=${1:-build/pdc_cache_eco1/handoff/pdc_cache.v}
slice=${2:-build/pdc_slice/handoff/pdc_slice.v}
cases=${FOUR_STATE_CASES:-idle local}
work=${FOUR_STATE_NETLIST_WORK:-build/four_state_netlist}
bench=build/eco1/source/tests/four_state/pdc_cache_x_tb.sv
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL four-state netlist: $*"
  exit 1
}

test -f "$top" || fail "no top netlist $top"
test -f "$slice" || fail "no slice netlist $slice"
mkdir -p "$work"
echo "top netlist: $top"
echo "slice netlist: $slice"

# PATCHED TESTBENCH
make --no-print-directory eco1-source > "$work/source.log" 2>&1 || { tail -5 "$work/source.log"; fail "ECO source not built"; }
test -f "$bench" || fail "no $bench"

# CELL MODELS
# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so each file is also read with its cell
# names renamed. The flop primitives are guarded, so they compile once.
models=()
for file in "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
  test -f "$file" || fail "no $file"
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$work/$(basename "$file" .v)_$vt.v"
    models+=("$work/$(basename "$file" .v)_$vt.v")
  done
done

# NETLISTS
# Taps, fillers and decaps have no signal pins and are left out.
physical='^ (FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$'
grep -vE "$physical" "$top" > "$work/pdc_cache.v"
grep -vE "$physical" "$slice" > "$work/pdc_slice.v"

# CREDIT FLOPS
# QN carries the credit bit or its inverse, either of which is unknown
# exactly when the bit is.
grep -oE '^ *[A-Za-z0-9_]+ \\u_steer\.credit_q\[[0-9]+\][^ ]* ' "$work/pdc_cache.v" \
  | awk '{ name = $2; bit = name; sub(/^\\u_steer\.credit_q\[/, "", bit); sub(/\].*/, "", bit);
           printf "  assign credits[%d] = dut.%s .QN;\n", bit, name }' \
  | sort -t '[' -k 2 -n > "$work/credit_flops.svh"
flops=$(wc -l < "$work/credit_flops.svh")
bits=$(grep -oE 'credits\[[0-9]+\]' "$work/credit_flops.svh" | sort -u | wc -l)
[ "$flops" = 20 ] && [ "$bits" = 20 ] || fail "$flops credit flops found in the top netlist, 20 expected"

# BUILD
echo "building the netlist simulation"
iverilog -g2012 -DNETLIST -I "$work" -s pdc_cache_x_tb -o "$work/pdc_cache_x_tb.vvp" \
  "${models[@]}" models/*.sv "$work/pdc_slice.v" "$work/pdc_cache.v" "$bench" > "$work/build.log" 2>&1 \
  || { grep -v '^.*: sorry:\|warning' "$work/build.log" | tail -20; fail "the simulation does not build"; }

# RUN
# Scan enable and test mode are held at 0 by the testbench.
status=0
for case in $cases; do
  case $case in
    idle) plusargs="" ;;
    local) plusargs="+local" ;;
    *) fail "unknown case $case" ;;
  esac
  echo "case $case:"
  start=$(date +%s)
  vvp -n "$work/pdc_cache_x_tb.vvp" $plusargs > "$work/$case.log" 2>&1 || true
  grep -m 5 '^FAIL [0-9]* ps' "$work/$case.log" || true
  grep -m 5 '^FAIL cycle' "$work/$case.log" || true
  grep -E '^(PASS|FAIL local|FAIL [0-9]+ unknown|local requests|results)' "$work/$case.log" || true
  echo "case $case took $(( $(date +%s) - start )) s"
  grep -q '^PASS' "$work/$case.log" || status=1
done

if [ $status != 0 ]; then
  echo "FAIL four-state netlist: $top"
  exit 1
fi
echo "PASS four-state netlist: $top"
