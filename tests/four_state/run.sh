#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/four_state
mkdir -p "$out"

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts for the ASAP7 clock gate model}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
test -f "$rtl/pdc_cache.sv"

# Packages compile ahead of the modules that import them.
packages="$rtl/pdc_pkg.sv $(ls "$rtl"/*_pkg.sv | grep -v '/pdc_pkg.sv$' || true)"
modules=$(ls "$rtl"/*.sv | grep -v '_pkg.sv$')

iverilog -g2012 -s pdc_cache_x_tb -o "$out/pdc_cache_x_tb.vvp" \
  $packages $modules "$root"/models/*.sv "$cells" "$root/tests/four_state/pdc_cache_x_tb.sv"

vvp -n "$out/pdc_cache_x_tb.vvp" | tee "$out/pdc_cache_x_tb.log"
grep -q '^PASS' "$out/pdc_cache_x_tb.log"
