source flow/scripts/load.tcl

read_db build/pdc_slice/3_2_place.odb
read_sdc constraints/pdc_slice.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

set reports build/pdc_slice/reports
file mkdir $reports

# TIMING AT SS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
check_setup -verbose > $reports/place_check_setup.rpt

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# CONGESTION
# The estimate is not saved, the database stays as placed.
set_global_routing_layer_adjustment M2-M5 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
set total_pattern {Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)}
if {[regexp $total_pattern $route_log -> usage overflow]} {
  puts $summary "route_usage_pct $usage"
  puts $summary "route_overflow $overflow"
}
close $summary

write_def build/pdc_slice/3_2_place.def
