source flow/floorplan_targets.tcl
read_db $::env(DATABASE)

# Cells, taps and macros over the core, as the floorplan counts them.
# Filler and decap cells fill the rows after routing and are left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set passed [expr {abs($utilization - $slice_utilization_pct) <= $slice_utilization_tolerance_pct}]
puts [format "%s slice_utilization: %.1f%% in %s, target %.1f%% +/- %.1f" \
  [expr {$passed ? "PASS" : "FAIL"}] $utilization [file tail $::env(DATABASE)] \
  $slice_utilization_pct $slice_utilization_tolerance_pct]
exit [expr {!$passed}]
