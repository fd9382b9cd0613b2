set corner SS
set mode func
set work $::env(FLAT_WORK)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0

proc verdict {name passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} {
    incr ::failures
  }
}

source scripts/flat_load.tcl
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# Every flop, latch and clock gate, and the clock pins of the macros.
set clock_pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend clock_pins $pin
    }
  }
}
set arrivals {}
foreach pin $clock_pins {
  set arrival ""
  foreach clock {clk ring_clk} {
    set time [lindex [pin_times $pin $clock] 0]
    if {$time ne "" && ($arrival eq "" || $time > $arrival)} {
      set arrival $time
    }
  }
  if {$arrival ne ""} {
    dict set arrivals [get_full_name [$pin instance]] $arrival
  }
}

# CLOCK INSERTION
set insertion_limit 595.0
if {!$::env(CLOCK_TREE)} {
  verdict clock_insertion 0 "no clock tree at every level yet, so there is no insertion delay to measure"
} else {
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] > $worst} {
      set worst [dict get $arrivals $name]
      set worst_pin [get_full_name $pin]
    }
  }
  verdict clock_insertion [expr {$worst <= $insertion_limit && [dict size $arrivals] > 0}] \
    [format "latest %.1f ps at %s over %d clock pins, limit %.1f ps" $worst $worst_pin [dict size $arrivals] $insertion_limit]
}

# SKEW AT INTERFACE REGISTERS
# Registers that capture from an input interface, or launch into an output
# one, found as the ends of the timed paths through its pins.
proc interface_registers {pins direction} {
  set names {}
  foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 4] {
    set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $::arrivals $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc spread {names} {
  set times [lmap name $names {dict get $::arrivals $name}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set interfaces {
  top {req_rx_valid req_rx_data[*] req_rx_ready} input
  top {req_tx_valid req_tx_data[*] req_tx_ready} input
  top {rsp_a_valid rsp_a_data[*]} output
  top {rsp_b_valid rsp_b_data[*]} output
  top {ring_in_valid ring_in_data[*]} input
  top {ring_in_ready ring_out_valid ring_out_data[*]} output
}
foreach slice $slices {
  lappend interfaces $slice {w_req_a[*] w_req_b[*]} input $slice {e_req_a[*] e_req_b[*]} output \
    $slice {e_rsp_a[*] e_rsp_b[*]} input $slice {w_rsp_a[*] w_rsp_b[*]} output \
    $slice {w_ring_valid w_ring_data[*]} input $slice {e_ring_valid e_ring_data[*]} output
}
if {$::env(CLOCK_TREE)} {
  foreach {level patterns direction} $interfaces {
    if {$level eq "top"} {
      set pins [get_ports $patterns]
    } else {
      set pins [get_pins [lmap pattern $patterns {string cat $level/ $pattern}]]
    }
    set names [interface_registers $pins $direction]
    if {![llength $names]} {
      continue
    }
    lassign [spread $names] earliest latest mean
    puts [format "interface %s %s: %d registers, clock %.1f to %.1f ps, skew %.1f ps" \
      $level [lindex $patterns 0] [llength $names] $earliest $latest [expr {$latest - $earliest}]]
  }

  # Neighbouring slices share one hop, whose 35 ps channel allowance holds
  # the wire (under 1 ps) and the skew between their mean clock arrivals.
  set neighbour_limit 34.0
  foreach slice $slices {
    set names [lmap pin [all_registers -clock clk -clock_pins] {
      set name [get_full_name [$pin instance]]
      if {[level_of $name] ne $slice || ![dict exists $arrivals $name]} continue
      set name
    }]
    set slice_mean($slice) [lindex [spread $names] 2]
  }
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set skew [expr {abs($slice_mean($east) - $slice_mean($west))}]
    verdict neighbour_skew:$west:$east [expr {$skew <= $neighbour_limit}] \
      [format "mean clk arrivals %.1f and %.1f ps, skew %.1f ps, limit %.1f ps" $slice_mean($west) $slice_mean($east) $skew $neighbour_limit]
  }
}

# CELL COUNTS AND SLVT SHARE
set estimates {top 16000 slice 26000}
set slvt_limit_pct 28.0
set counts {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  set reference [get_property $cell ref_name]
  if {[string match fake* $reference]} continue
  # The hand-off netlists hold the fill, decap and tap cells, which are no
  # logic.
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $reference]} continue
  set level [level_of [get_full_name $cell]]
  dict incr counts $level,cells
  dict incr counts flat,cells
  if {[string match *_SL $reference]} {
    dict incr counts $level,slvt
    dict incr counts flat,slvt
  }
}
foreach level {top u_slice0 flat} {
  set cells [dict get $counts $level,cells]
  set slvt [expr {[dict exists $counts $level,slvt] ? [dict get $counts $level,slvt] : 0}]
  set share [expr {100.0 * $slvt / $cells}]
  verdict slvt_share:$level [expr {$share <= $slvt_limit_pct}] \
    [format "%d of %d cells, %.1f%%, limit %.1f%%" $slvt $cells $share $slvt_limit_pct]
}
# The estimates are reported, not judged. Sign-off holds the count to the
# locked ceiling.
foreach {level key} {top top u_slice0 slice} {
  set cells [dict get $counts $level,cells]
  set estimate [dict get $estimates $key]
  set deviation [expr {100.0 * ($cells - $estimate) / $estimate}]
  puts [format "INFO cell_count:%s: %d cells, estimate %d, %+.1f%%" $key $cells $estimate $deviation]
}

# RESULT
if {$failures} {
  puts "FAIL targets: $failures misses"
  exit 1
}
puts "PASS targets"
exit 0
