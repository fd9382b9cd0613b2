set stage_input $::env(TOP_BUILD)/2_2_pdn.odb
source [file join [file dirname [info script]] top_setup.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7

# The flow leaves scan_en and test_mode free, so that repair buffers their
# nets and times the shift paths as well. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
# Global placement ignores the soft blockages over the channels, so they are
# closed by hard ones for this step alone. Hard blockages would take the
# channel rows from the legalizer.
set channel_boxes {}
set closures {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend closures [odb::dbBlockage_create $block {*}[lindex $channel_boxes end]]
}
global_placement -skip_io -density 0.60 -timing_driven
foreach closure $closures {
  odb::dbBlockage_destroy $closure
}

# The placer still leaves a few cells in a channel, mostly the lane drivers
# beside the first slice. They are put back west of the channel for the
# legalizer.
set evicted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set cell [$inst getBBox]
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1} {
      $inst setLocation [expr {$x0 - [$cell getDX]}] [$cell yMin]
      incr evicted
      break
    }
  }
}
puts "cells moved out of the channels: $evicted"
write_db $build_dir/3_1_global.odb

# CHANNEL FENCE
# From here on an exclusive region holds the channel cells, which keeps the
# buffers of later repairs out of the channels. The region must end with the
# rows, or the placement check reads past the last one.
set row_bottom [[$block getDieArea] yMax]
set row_top 0
foreach row [$block getRows] {
  set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
  set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set region [odb::dbRegion_create $block channels]
$region setRegionType EXCLUSIVE
set channel_group [odb::dbGroup_create $region channels]
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region $x0 $row_bottom $x1 $row_top
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1} {
      $channel_group addInst $inst
      break
    }
  }
}

# SCAN CHAINS
# The top's flops form the tail of each chain, from the return of the last
# slice to scan_out, so that scan_in still reaches the first slice as the RTL
# connects it. Chains 0 to 6 take the clk flops in seven bands from north to
# south and chain 7 takes the ring_clk flops. Within a band the chain snakes
# through 5 um columns from east to west, from the return repeater in the
# first channel towards the ports.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      if {[$inst findITerm $input] ne "NULL"} { set iterm [$inst findITerm $input] }
    }
    if {$iterm eq ""} { return "" }
  }
}

proc snake_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / [ord::microns_to_dbu $column_width])}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan flop [$inst getName] has no clock from a port" }
  }
}

set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [$inst getLocation] 1] $inst]
}
set core_flops {}
foreach entry [lsort -integer -decreasing -index 0 $by_height] {
  lappend core_flops [lindex $entry 1]
}
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [lreverse [snake_order [lrange $core_flops $first $last] 5.0]]
}
lappend chains [lreverse [snake_order $ring_flops 5.0]]

# The port moves to the net of the last flop's output, and its old net is
# left without terminals and removed.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set return_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set return_driver $iterm }
  }
  if {$return_driver eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan_out\[$chain\] is not driven by the scan return alone"
  }
  $return_driver disconnect
  set previous_net [odb::dbNet_create $block scan_return$chain]
  $return_driver connect $previous_net

  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_chain${chain}_[$inst getId]]
      $output connect $previous_net
    }
  }
  $port disconnect
  $port connect $previous_net
  odb::dbNet_destroy $port_net
  puts "scan chain $chain: [llength [lindex $chains $chain]] top flops"
}

# DESIGN REPAIR
# Without margins repair_design reported the lane inverters into the slice
# pins as repaired and left them 30 ps over the slew limit.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# LEGALIZATION
# Cells that global placement left over the reverse-map copies, and those
# moved out of the channel beside them, can lie 50 um from the nearest free
# row, beyond the legalizer's default reach.
legalize

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design -slew_margin 20 -cap_margin 20
legalize

# REPORTS
# The reports are in the functional mode, with the test controls held again.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt_cells / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary

# FLOW CHECKS
# An unconstrained endpoint or an unconnected supply stops the flow here.
if {[file size $reports/place_check_setup.rpt] > 0} {
  error "check_setup found problems, see $reports/place_check_setup.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_2_place.odb
write_def $build_dir/3_2_place.def
