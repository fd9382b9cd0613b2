# FUNCTIONAL MODE
set_case_analysis 0 [get_ports {scan_en test_mode}]
set reports $build_dir/reports
file mkdir $reports

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/${stage}_clock_latency.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/${stage}_clock_skew.rpt

# SUMMARY
set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}

# The slice pins carry the latest arrival over both corners.
foreach clock {clk ring_clk} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set vertex [lindex [[get_pins $slice/$clock] vertices] 0]
    set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    puts $summary "${clock}_arrival_${slice}_ps [format %.1f $arrival]"
  }
}

# Sign-off holds clock pins to 60 ps at TT, which these corners bracket.
foreach clock {clk ring_clk} {
  set worst_slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  puts $summary "${clock}_pin_slew_max_ps [format %.1f $worst_slew]"
}

set cells 0
set slvt_cells 0
set clock_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
      || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt_cells }
  if {[regexp {^(clkbuf_|branch|slice_root_|clock_delay_)} [$inst getName]]} { incr clock_buffers }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary "clock_buffers $clock_buffers"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
