# SLEW MISSES ON THE EXTRACTED WIRE
# repair_design judges a net on its Steiner estimate, so a net that the
# router detoured can still miss on its extracted wire after repair: the
# slice's u_station_b.word[28] D read 333.6 ps at SS on 212 um of wire (37 fF)
# whose two pins are 118 um apart, and two ECO rounds left it. With the
# extracted wire attached, each such net's buffer driver is upsized, one size
# at a time, until every load of the net is under the limit less the margin,
# so that the route that the net takes again has room to differ.
# On that net, BUFx8 gave 291 ps and BUFx12f 277 ps. A net whose largest
# buffer still misses, or whose driver is not a buffer, is reported and left
# to the next round.
#
# The caller has read the extracted parasitics of every net that it judges.
# Nets that a repair has just made or changed have no extracted wire yet and
# are skipped, since their slew would read as if they had none.

set slew_buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# Load pins over the limit, from the violator report. The report is read
# at the limit itself: a limit set lower on the design would also list the
# tie cells' constant nets, which sign-off does not time.
proc slew_pins_over {report_file} {
  report_check_types -max_slew -violators > $report_file
  set pins {}
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      close $stream
      error "slew report line not read: $line"
    }
  }
  close $stream
  return $pins
}

proc net_worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Returns the names of the cells that it resized.
proc upsize_slew_drivers {limit_ps margin_percent report_file skip_nets} {
  global slew_buffer_sizes
  set target [expr {$limit_ps * (1.0 - $margin_percent / 100.0)}]
  set resized {}
  set done {}
  foreach pin_name [slew_pins_over $report_file] {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {$net_name in $done} continue
    lappend done $net_name
    if {$net_name in $skip_nets} {
      utl::report "slew: $net_name at $pin_name was changed by repair and has no extracted wire yet"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::report "slew: $net_name at $pin_name has no cell driver to upsize"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      utl::report "slew: $net_name at $pin_name is driven by $master, which is not a buffer"
      continue
    }
    set start [lsearch $slew_buffer_sizes $size]
    if {$start < 0} {
      utl::report "slew: $net_name: $master is not in the size list"
      continue
    }
    set before [net_worst_load_slew $net]
    set chosen $master
    foreach bigger [lrange $slew_buffer_sizes [expr {$start + 1}] end] {
      set chosen ${bigger}_ASAP7_75t_$vt
      replace_cell $cell $chosen
      if {[net_worst_load_slew $net] <= $target} break
    }
    set after [net_worst_load_slew $net]
    utl::report [format "slew: %s driven by %s, %s -> %s, worst load %.1f -> %.1f ps (target %.1f)" \
      $net_name $cell_name $master $chosen $before $after $target]
    lappend resized $cell_name
  }
  return $resized
}
