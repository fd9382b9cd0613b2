set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(FLAT_WORK)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0

source scripts/flat_load.tcl
report_parasitic_annotation

# WIRES
# Every driver with a load must have its extracted wire. Clock-tree dummy
# loads and unused SRAM read bits drive nothing and have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unwired {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pins [[get_pins $name] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [$pin is_load]} {
      lappend unwired $name
      break
    }
  }
  $pins finish
}
puts "wires: [llength $unwired] loaded drivers without extracted parasitics"
if {[llength $unwired]} {
  puts "  for example [lrange $unwired 0 4]"
  incr failures
}

# TIMED REGISTERS
# Every scan flop's scan input must have a setup path, since in every mode
# the chain's previous flop or a scan port drives it. A flop whose clock the
# constraints stop at a clock gate has none.
set scan_inputs 0
set untimed {}
foreach pin [get_pins -hierarchical */SI] {
  if {![string match SDFH* [get_property [$pin instance] ref_name]]} {
    continue
  }
  incr scan_inputs
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || abs($slack) > 1e6} {
    lappend untimed [get_full_name $pin]
  }
}
puts "registers: [llength $untimed] of $scan_inputs scan flops without a timed scan input"
if {!$scan_inputs || [llength $untimed]} {
  if {[llength $untimed]} {
    puts "  for example [lrange $untimed 0 2]"
  }
  incr failures
}

# WHOLE ROW
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
puts "flat $mode $corner: setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps, TNS $hold_tns ps"
if {$setup_wns < 0 || $hold_wns < 0} {
  incr failures
}
set reports $work/$mode.$corner
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt

# HOPS BETWEEN LEVELS
# Each hop gives its worst setup and hold slack and the pin that binds, one
# line each, which flat_timing.sh gathers into the hop table. The top's
# ports count as a level of their own, for the returns of u_slice3.
set registers {}
foreach cell [all_registers -cells] {
  dict lappend registers [level_of [get_full_name $cell]] $cell
}
dict set registers ports {}

# Hops along the buses come first, east then west, then any other pair of
# levels.
set pairs [list {ports top}]
foreach slice $slices {
  lappend pairs [list top $slice]
}
foreach from [lrange $slices 0 end-1] to [lrange $slices 1 end] {
  lappend pairs [list $from $to]
}
foreach from [lreverse [lrange $slices 1 end]] to [lreverse [lrange $slices 0 end-1]] {
  lappend pairs [list $from $to]
}
lappend pairs {u_slice0 top} {u_slice3 top} {u_slice3 ports} {top ports}
set levels [concat ports top $slices]
foreach from $levels {
  foreach to $levels {
    if {$from ne $to && [list $from $to] ni $pairs} {
      lappend pairs [list $from $to]
    }
  }
}

foreach pair $pairs {
  lassign $pair from to
  if {![dict exists $registers $from] || ![dict exists $registers $to]} {
    continue
  }
  set from_list [expr {$from eq "ports" ? [all_inputs -no_clocks] : [dict get $registers $from]}]
  set to_list [expr {$to eq "ports" ? [all_outputs] : [dict get $registers $to]}]
  set figures {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -from $from_list -to $to_list -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [$end slack] < $worst} {
        set worst [$end slack]
        set worst_pin [get_full_name [$end pin]]
      }
    }
    lappend figures [expr {$worst eq "" ? "none" : "[ps $worst] ps at $worst_pin"}]
  }
  if {$figures eq {none none}} {
    continue
  }
  lassign $figures setup hold
  puts "hop $from -> $to setup: $setup"
  puts "hop $from -> $to hold: $hold"
  report_checks -from $from_list -to $to_list -path_delay max \
    -format full_clock_expanded -digits 1 > $reports/hop_${from}_${to}.setup.rpt
  report_checks -from $from_list -to $to_list -path_delay min \
    -format full_clock_expanded -digits 1 > $reports/hop_${from}_${to}.hold.rpt
}

# SLICE PORT BUDGETS
# A slice meets its budget when an input is required no earlier than its
# input delay, and an output arrives no later than the period less the
# setup uncertainty and its output delay. Both count from the mean clock
# latency at the slice's own registers. Ports without a timed path (the
# tied east inputs of the last slice) are left out.
set sdc_text [read [open $constraints_dir/pdc_slice.$sdc_mode.sdc]]
set sdc_values {}
foreach {match name value} [regexp -all -inline -line {^set (\w+) (\d+)\s*$} $sdc_text] {
  dict set sdc_values $name $value
}
regexp {set_clock_uncertainty -setup (\d+)} $sdc_text -> setup_uncertainty

if {$sdc_mode eq "func"} {
  set core_period [dict get $sdc_values core_period]
  set ring_period [dict get $sdc_values ring_period]
  set lane [dict get $sdc_values lane_budget]
  set response_in [dict get $sdc_values response_in_budget]
  set ring [dict get $sdc_values ring_budget]
  set budgets [list \
    {w_req_a[*] w_req_b[*] w_rst_n} input clk $core_period $lane \
    {w_scan_in[0] w_scan_in[1] w_scan_in[2] w_scan_in[3] w_scan_in[4] w_scan_in[5] w_scan_in[6]} input clk $core_period $lane \
    {e_req_a[*] e_req_b[*]} output clk $core_period $lane \
    {e_scan_out[0] e_scan_out[1] e_scan_out[2] e_scan_out[3] e_scan_out[4] e_scan_out[5] e_scan_out[6]} output clk $core_period $lane \
    {e_rsp_a[*] e_rsp_b[*]} input clk $core_period $response_in \
    {w_rsp_a[*] w_rsp_b[*]} output clk $core_period [expr {$core_period - $response_in}] \
    {w_ring_valid w_ring_data[*] w_ring_rst_n w_scan_in[7]} input ring_clk $ring_period $ring \
    {e_ring_valid e_ring_data[*] e_scan_out[7]} output ring_clk $ring_period $ring]
} else {
  set shift_period [dict get $sdc_values shift_period]
  set shift [dict get $sdc_values shift_budget]
  set budgets [list \
    {w_req_a[*] w_req_b[*] e_rsp_a[*] e_rsp_b[*] w_rst_n w_scan_in[0] w_scan_in[1] w_scan_in[2] w_scan_in[3] w_scan_in[4] w_scan_in[5] w_scan_in[6]} input clk $shift_period $shift \
    {e_req_a[*] e_req_b[*] w_rsp_a[*] w_rsp_b[*] e_scan_out[0] e_scan_out[1] e_scan_out[2] e_scan_out[3] e_scan_out[4] e_scan_out[5] e_scan_out[6]} output clk $shift_period $shift \
    {w_ring_valid w_ring_data[*] w_ring_rst_n w_scan_in[7]} input ring_clk $shift_period $shift \
    {e_ring_valid e_ring_data[*] e_scan_out[7]} output ring_clk $shift_period $shift]
}

proc mean_latency {slice clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[level_of [get_full_name $pin]] ne $slice} {
      continue
    }
    set arrival [lindex [pin_times $pin $clock] 0]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# The leaf pins just inside the slice boundary stand for its ports.
proc leaf_pins {hierarchical_pin direction} {
  set slice [level_of [get_full_name $hierarchical_pin]]
  set found {}
  set pins [$hierarchical_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [level_of [get_full_name $pin]] eq $slice
        && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

foreach slice $slices {
  foreach clock {clk ring_clk} {
    set latency($clock) [mean_latency $slice $clock]
  }
  foreach {patterns direction clock period delay} $budgets {
    set allowed [expr {$period - $setup_uncertainty - $delay}]
    set worst ""
    set timed 0
    foreach pattern $patterns {
      foreach port_pin [get_pins -quiet $slice/$pattern] {
        foreach pin [leaf_pins $port_pin $direction] {
          lassign [pin_times $pin $clock] arrival required
          if {$direction eq "input"} {
            if {$required eq ""} continue
            set used [expr {$period - $setup_uncertainty - ($required - $latency($clock))}]
          } else {
            if {$arrival eq ""} continue
            set used [expr {$arrival - $latency($clock)}]
          }
          incr timed
          if {$worst eq "" || $used > $worst} {
            set worst $used
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
    if {!$timed} {
      continue
    }
    set verdict [expr {$worst <= $allowed ? "within" : "OVER"}]
    if {$worst > $allowed} {
      incr failures
    }
    puts [format "budget %s %s %s: %.1f ps used of %.1f ps, %d pins, worst at %s, %s" \
      $slice [lindex $patterns 0] $direction $worst $allowed $timed $worst_pin $verdict]
  }
}

# RESULT
if {$failures} {
  puts "FAIL flat timing $mode $corner: $failures misses"
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
