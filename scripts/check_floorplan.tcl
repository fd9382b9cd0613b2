set root [file dirname [file dirname [file normalize [info script]]]]
set targets $root/flow/floorplan_targets.tcl
if {[info exists ::env(FLOORPLAN_TARGETS)]} {
  set targets $::env(FLOORPLAN_TARGETS)
}
source $targets
foreach {variable name} {slice_database SLICE_DB cache_database CACHE_DB} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-32s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Reads a database into a session of its own, so that both levels can be
# held at once. A missing or unreadable file is a failure.
proc open_block {label path} {
  global root
  if {[file pathtype $path] ne "absolute"} {
    set path $root/$path
  }
  if {![file readable $path]} {
    verdict $label:database 0 "cannot read $path"
    return ""
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    verdict $label:database 0 "$path: $message"
    return ""
  }
  set block [[$database getChip] getBlock]
  verdict $label:database 1 $path
  return $block
}

proc find_inst {label block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict $label:instance 0 "no instance $name"
  }
  return $inst
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {COVER RING PAD}}]
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_height {bterm} {
  set box [pin_box $bterm]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc layer_level {block name} {
  return [[[[$block getDataBase] getTech] findLayer $name] getRoutingLevel]
}

# CHECKS
# No standard cell and no row may come closer to a macro than its halo.
proc check_keepout {label block halo_um} {
  set halo [expr {round($halo_um * 1000)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {![is_standard_cell $inst] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        lappend intruders "row [$row getName] at [$macro getName]"
      }
    }
  }
  verdict $label:keepout [expr {[llength $intruders] == 0}] \
    "[llength $macros] macros, halo $halo_um um, [llength $intruders] intrusions [lrange $intruders 0 2]"
}

proc check_orientations {label block orientations} {
  foreach {name orientation} $orientations {
    set inst [find_inst $label $block $name]
    if {$inst eq "NULL"} continue
    verdict $label:orientation:$name [expr {[$inst getOrient] eq $orientation}] \
      "[$inst getOrient], target $orientation"
  }
}

proc check_top_layer {label block layer_name} {
  set limit [layer_level $block $layer_name]
  set setting [$block getMaxRoutingLayer]
  verdict $label:routing_setting [expr {$setting > 0 && $setting <= $limit}] \
    "signal routing to level $setting, target $layer_name"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq "" || [[$box getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$bterm getName]
    }
  }
  verdict $label:pin_layers [expr {[llength $high] == 0}] \
    "[llength $high] signal pins missing or above $layer_name [lrange $high 0 2]"
}

# Follows a scan net through buffers and inverters to the one scan input it
# feeds: a scan flop's SI, a slice's west scan input, or the end port.
proc next_scan_sink {net end_port} {
  set nets [list $net]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {$master eq "pdc_slice" && [regexp {^w_scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list slice $inst $index]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Returns {length clocks} for one chain, or an error text. Slice segments
# count with the lengths and clocks found in the slice database.
proc trace_chain {block start_port end_port slice_chains} {
  set net [[$block findBTerm $start_port] getNet]
  set length 0
  set clocks {}
  for {set step 0} {$step < 200000} {incr step} {
    set sinks [next_scan_sink $net $end_port]
    if {[llength $sinks] != 1} {
      return "[llength $sinks] scan sinks on net [$net getName]"
    }
    lassign [lindex $sinks 0] kind object index
    switch $kind {
      port {
        return [list $length [lsort -unique $clocks]]
      }
      flop {
        incr length
        lappend clocks [clock_root $object]
        set net [[$object findITerm QN] getNet]
      }
      slice {
        if {![dict exists $slice_chains $index]} {
          return "slice chain $index is unknown"
        }
        lassign [dict get $slice_chains $index] slice_length slice_clocks
        incr length $slice_length
        set clocks [concat $clocks $slice_clocks]
        set net [[$object findITerm "e_scan_out\[$index\]"] getNet]
      }
    }
  }
  return "no end after $step steps"
}

proc check_chains {label block start_format end_format slice_chains} {
  global scan_chain_clocks scan_balance_pct
  set chains {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set start [format $start_format $index]
    set end [format $end_format $index]
    if {[$block findBTerm $start] eq "NULL" || [$block findBTerm $end] eq "NULL"} {
      verdict $label:scan_chain$index 0 "no port $start or $end"
      continue
    }
    set result [trace_chain $block $start $end $slice_chains]
    if {[llength $result] != 2 || ![string is integer [lindex $result 0]]} {
      verdict $label:scan_chain$index 0 $result
      continue
    }
    lassign $result length clocks
    set target [lindex $scan_chain_clocks $index]
    verdict $label:scan_chain$index [expr {$length > 0 && $clocks eq [list $target]}] \
      "$length flops on [join $clocks ,], target one clock $target"
    dict set chains $index [list $length $clocks]
    dict lappend by_clock $target $length
  }
  verdict $label:scan_chain_count [expr {[dict size $chains] == [llength $scan_chain_clocks]}] \
    "[dict size $chains] chains traced, target [llength $scan_chain_clocks]"
  if {[info exists by_clock]} {
    dict for {clock lengths} $by_clock {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
      verdict $label:scan_balance:$clock [expr {$spread <= $scan_balance_pct}] \
        [format "%d to %d flops, spread %.1f%%, target %.1f%%" $shortest $longest $spread $scan_balance_pct]
    }
  }
  return $chains
}

# A crash or an unreadable item is a failure like any other.
if {[catch {
# SLICE
set slice_chains {}
set slice [open_block slice $slice_database]
if {$slice ne ""} {
  set core [$slice getCoreArea]
  set used 0.0
  foreach inst [$slice getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  verdict slice:utilization \
    [expr {abs($utilization - $slice_utilization_pct) <= $slice_utilization_tolerance_pct}] \
    [format "%.1f%%, target %.1f%% +/- %.1f" $utilization $slice_utilization_pct $slice_utilization_tolerance_pct]

  check_keepout slice $slice $slice_macro_halo_um
  check_orientations slice $slice $slice_macro_orientations
  foreach {north south} $slice_flipped_pairs {
    set upper [find_inst slice $slice $north]
    set lower [find_inst slice $slice $south]
    if {$upper eq "NULL" || $lower eq "NULL"} continue
    set same_column [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin]}]
    set below [expr {[[$lower getBBox] yMax] <= [[$upper getBBox] yMin]}]
    verdict slice:south_row:$south [expr {$same_column && $below}] "below $north in the same column"
  }

  set die [$slice getDieArea]
  set misplaced {}
  foreach bterm [$slice getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "$name unplaced"
    } elseif {[matches_any $name $slice_west_pins]} {
      if {[$box xMin] != [$die xMin]} { lappend misplaced "$name not west" }
    } elseif {[matches_any $name $slice_east_pins]} {
      if {[$box xMax] != [$die xMax]} { lappend misplaced "$name not east" }
    } else {
      lappend misplaced "$name has no side"
    }
  }
  verdict slice:pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

  set pairs 0
  set uneven {}
  foreach {west east} $slice_level_pairs {
    foreach bterm [$slice getBTerms] {
      set name [$bterm getName]
      if {![regexp "^$west\(\\\[\\d+\\\]\)?\$" $name -> index]} continue
      set partner [$slice findBTerm $east$index]
      incr pairs
      if {$partner eq "NULL" || [pin_box $partner] eq "" || [pin_box $bterm] eq ""} {
        lappend uneven "$name has no placed partner"
      } elseif {[pin_height $bterm] != [pin_height $partner]} {
        lappend uneven "$name and $east$index"
      }
    }
  }
  verdict slice:pins_level [expr {$pairs > 0 && [llength $uneven] == 0}] \
    "$pairs west-east pairs, [llength $uneven] off level [lrange $uneven 0 2]"

  check_top_layer slice $slice $slice_top_layer
  set high {}
  foreach net [$slice getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [layer_level $slice $slice_top_layer]} {
          lappend high [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict slice:supply_layers [expr {[llength $high] == 0}] \
    "[llength $high] supply shapes above $slice_top_layer"

  set slice_chains [check_chains slice $slice "w_scan_in\[%d\]" "e_scan_out\[%d\]" {}]
}

# TOP
# CI places the slice alone and sets the top's database to an empty name.
set cache ""
if {$cache_database eq ""} {
  puts "the top is not placed in this build and is not judged"
} else {
  set cache [open_block top $cache_database]
}
if {$cache ne ""} {
  check_keepout top $cache $cache_macro_halo_um
  check_orientations top $cache $cache_macro_orientations

  set slice_boxes {}
  set previous_east ""
  foreach name $cache_slices {
    set inst [find_inst top $cache $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend slice_boxes $box
    set detail "at [microns [$box xMin]] um, [$inst getOrient]"
    set passed [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}]
    if {$previous_east ne ""} {
      set channel [microns [expr {[$box xMin] - $previous_east}]]
      set passed [expr {$passed && $channel > 0 && $channel <= $cache_channel_max_um}]
      append detail ", channel $channel um to the west"
    }
    verdict top:slice:$name $passed $detail
    set previous_east [$box xMax]
  }
  set die [$cache getDieArea]
  if {$previous_east ne ""} {
    set last_channel [microns [expr {[$die xMax] - $previous_east}]]
    verdict top:last_channel [expr {$last_channel > 0 && $last_channel <= $cache_channel_max_um}] \
      "$last_channel um east of the last slice"
  }

  set map_west [find_inst top $cache u_revmap0.u_macro]
  set map_east [find_inst top $cache u_revmap1.u_macro]
  if {$map_west ne "NULL" && $map_east ne "NULL" && [llength $slice_boxes]} {
    set first_slice [[lindex $slice_boxes 0] xMin]
    set side_by_side [expr {[[$map_west getBBox] xMax] < [[$map_east getBBox] xMin] \
      && [[$map_west getBBox] yMin] == [[$map_east getBBox] yMin]}]
    set east_part [expr {[[$map_west getBBox] xMin] > $first_slice / 3 && [[$map_east getBBox] xMax] < $first_slice}]
    verdict top:reverse_maps [expr {$side_by_side && $east_part}] \
      "side by side in the east of the top region, west edges at [microns [[$map_west getBBox] xMin]] and [microns [[$map_east getBBox] xMin]] um"
  }

  set channels {}
  if {[llength $slice_boxes] > 1} {
    set first [lindex $slice_boxes 0]
    set gap [expr {[[lindex $slice_boxes 1] xMin] - [$first xMax]}]
    lappend channels [list [expr {[$first xMin] - $gap}] [$first xMin]]
    foreach west [lrange $slice_boxes 0 end-1] east [lrange $slice_boxes 1 end] {
      lappend channels [list [$west xMax] [$east xMin]]
    }
    lappend channels [list [[lindex $slice_boxes end] xMax] [$die xMax]]
  }
  set strangers {}
  set channel_count 0
  foreach inst [$cache getInsts] {
    if {![is_standard_cell $inst]} continue
    set box [$inst getBBox]
    set in_channel 0
    foreach channel $channels {
      if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} {
        set in_channel 1
      }
    }
    if {!$in_channel} continue
    incr channel_count
    if {![matches_any [[$inst getMaster] getName] $cache_channel_cells] && ![matches_any [$inst getName] $cache_channel_names]} {
      lappend strangers [$inst getName]
    }
  }
  verdict top:channel_cells [expr {[llength $channels] && [llength $strangers] == 0}] \
    "$channel_count cells in [llength $channels] channels, [llength $strangers] not taps, ties or repeaters [lrange $strangers 0 2]"

  set off_west {}
  set spans {}
  foreach bterm [$cache getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq "" || [$box xMin] != [$die xMin]} {
      lappend off_west $name
      continue
    }
    set group ""
    foreach {label patterns} $cache_pin_groups {
      if {[matches_any $name $patterns]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      lappend off_west "$name in no group"
      continue
    }
    dict lappend spans $group [pin_height $bterm]
  }
  verdict top:pin_side [expr {[llength $off_west] == 0}] \
    "[llength $off_west] pins off the west edge or ungrouped [lrange $off_west 0 2]"
  set overlaps {}
  dict for {group heights} $spans {
    set low [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    dict for {other other_heights} $spans {
      if {$other eq $group} continue
      foreach height $other_heights {
        if {$height > $low && $height < $high} {
          lappend overlaps "$other inside $group"
          break
        }
      }
    }
  }
  verdict top:pin_groups [expr {[dict size $spans] == [llength $cache_pin_groups] / 2 && [llength $overlaps] == 0}] \
    "[dict size $spans] interface groups on the west edge, [llength $overlaps] interleaved [lrange $overlaps 0 2]"

  check_top_layer top $cache $cache_top_layer
  set top_level [layer_level $cache $cache_top_layer]
  set spanning {}
  set landings_too_long {}
  foreach net [$cache getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $cache_supply_layers} {
          if {[$box getDX] >= [$die dx] - 2000 || [$box getDY] >= [$die dy] - 2000} {
            dict incr spanning $layer
          }
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] <= [layer_level $cache M5]} continue
        foreach slice_box $slice_boxes {
          if {[$box xMin] < [$slice_box xMax] && [$box xMax] > [$slice_box xMin]
              && max([$box getDX], [$box getDY]) > round($cache_landing_max_um * 1000)} {
            lappend landings_too_long "$layer at [microns [$box xMin]] [microns [$box yMin]]"
          }
        }
      }
    }
  }
  foreach layer $cache_supply_layers {
    verdict top:supply:$layer [expr {[dict exists $spanning $layer]}] \
      "[expr {[dict exists $spanning $layer] ? [dict get $spanning $layer] : 0}] straps across the whole die"
  }
  verdict top:slices_clear [expr {[llength $landings_too_long] == 0}] \
    "[llength $landings_too_long] supply shapes on M6 or M7 over the slices beyond via landings [lrange $landings_too_long 0 1]"

  if {[dict size $slice_chains]} {
    check_chains top $cache "scan_in\[%d\]" "scan_out\[%d\]" $slice_chains
  } else {
    verdict top:scan_chains 0 "no slice chains to join"
  }
}
} message]} {
  verdict check:script 0 $message
}

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
