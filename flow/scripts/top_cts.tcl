set stage_input $::env(TOP_BUILD)/3_2_place.odb
source [file join [file dirname [info script]] top_setup.tcl]

set_routing_layers -signal M2-M7 -clock M4-M7
# The platform's clock wire estimate is 51 ohm/um. The top's leaf nets run on
# M4 and M5, and the slice branches on M6 and M7.
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports {scan_en test_mode}]

# BLOCK AND MEMORY CLOCK PINS
# The tree builder would put the slices and SRAMs on a macro tree of their
# own. Their clock pins are taken off the nets here. The SRAMs go back onto
# the register tree and the slices get branches of their own.
set slices {}
set memory_clock_pins {}
set slice_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set clock [[$iterm getNet] getName]
    if {[$master getName] eq "pdc_slice"} {
      dict lappend slice_clock_pins $clock $iterm
    } else {
      dict lappend memory_clock_pins $clock $iterm
    }
    $iterm disconnect
  }
  if {[$master getName] eq "pdc_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $slices]

set flop_clock {}
foreach clock {clk ring_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    dict set flop_clock [[$iterm getInst] getName] $clock
  }
}

proc clock_buffer {cell net loads x y name} {
  set net_option {}
  if {[llength $loads] > 1} {
    set net_option [list -net $net]
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]]
  # insert_buffer appends a number to the names it is given. Yosys cannot
  # read a cell and a net of one name.
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  return $inst
}

# RING CLOCK LEAVES
# The tree builder clusters sinks only on a net with more than 150 of them.
# The top has 135 ring_clk sinks, so it hung them straight on its H-tree
# points, up to 84 um from their leaf buffer, and the far pins read 114 ps of
# slew at TT after routing against 60 ps. The ring's leaves are therefore
# built here: sinks are grouped by place, each group gets a leaf buffer at its
# centre, and one root buffer beside the clock port drives them all. A root
# out among the leaves left the port driving a long wire, and the slice
# branches then came out 60 ps later.
set ring_leaf_size 12
set ring_leaf_reach [ord::microns_to_dbu 20.0]
set ring_sinks {}
foreach iterm [[$block findNet ring_clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend ring_sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point name x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Each group starts from the sink furthest from the centre of those left and
# takes its nearest neighbours.
set ring_leaves {}
set leaf_count 0
while {[llength $ring_sinks] > 0} {
  lassign [centre $ring_sinks] centre_x centre_y
  set seed [lindex [lsort -decreasing -command [list apply {{cx cy a b} {
    expr {(abs([lindex $a 1] - $cx) + abs([lindex $a 2] - $cy)) - (abs([lindex $b 1] - $cx) + abs([lindex $b 2] - $cy))}
  }} $centre_x $centre_y] $ring_sinks] 0]
  lassign $seed seed_name seed_x seed_y
  set by_distance {}
  foreach sink $ring_sinks {
    lassign $sink name x y
    lappend by_distance [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $sink]
  }
  set group {}
  set rest {}
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry distance sink
    if {[llength $group] < $ring_leaf_size && $distance <= $ring_leaf_reach} {
      lappend group $sink
    } else {
      lappend rest $sink
    }
  }
  set ring_sinks $rest
  lassign [centre $group] leaf_x leaf_y
  set loads [lmap sink $group {lindex $sink 0}]
  set name clkbuf_ring_leaf_$leaf_count
  clock_buffer BUFx12f_ASAP7_75t_L ring_clk $loads $leaf_x $leaf_y $name
  lappend ring_leaves $name/A
  incr leaf_count
}
set port_y [[[$block findBTerm ring_clk] getBBox] yCenter]
clock_buffer BUFx16f_ASAP7_75t_L ring_clk $ring_leaves [ord::microns_to_dbu 2.0] $port_y clkbuf_ring_root
utl::report "ring_clk: $leaf_count leaf buffers"

# REGISTER TREES
# With BUFx4 and BUFx8 allowed, leaves of the ring_clk tree reached 72 ps of
# slew at TT after routing, against 60 ps, so the tree uses BUFx12f alone.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} -clk_nets clk \
  -sink_clustering_enable -repair_clock_nets
set cts_roots {}
foreach clock {clk ring_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    dict lappend cts_roots $clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}

# Each SRAM gets a leaf buffer of its own, fed from the input of the leaf
# driver nearest to its clock pins, so that it is clocked with that leaf's
# registers. Hung straight on the leaf net, the two 25 fF clock pins of
# u_freemap's register file slowed the leaf's 14 flops to 71.2 ps of slew at
# TT after routing, against 60 ps.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set load_name [[$load getInst] getName]
    if {[dict exists $flop_clock $load_name]} {
      dict lappend leaf_drivers [dict get $flop_clock $load_name] $inst
      break
    }
  }
}
set memory_leaf_count 0
dict for {clock pins} $memory_clock_pins {
  set by_memory {}
  foreach iterm $pins {
    dict lappend by_memory [[$iterm getInst] getName] $iterm
  }
  dict for {memory memory_pins} $by_memory {
    set sum_x 0
    set sum_y 0
    foreach iterm $memory_pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr sum_x $pin_x
      incr sum_y $pin_y
    }
    set pin_x [expr {$sum_x / [llength $memory_pins]}]
    set pin_y [expr {$sum_y / [llength $memory_pins]}]
    set best ""
    foreach driver [dict get $leaf_drivers $clock] {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set name clkbuf_memory_$memory_leaf_count
    set leaf [odb::dbInst_create $block [$best getMaster] $name]
    $leaf setLocation $pin_x $pin_y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $memory_pins {
      $iterm connect $leaf_net
    }
    puts "$memory $clock pins on $name beside [$best getName]"
    incr memory_leaf_count
  }
}
global_connect

# CHANNEL SITES
# Branch repeaters stand in the channels, on free sites next to the height
# of the slice pin, and join the channel region.
set channel_group [$block findGroup channels]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_width [expr {[[[lindex $slices 1] getBBox] xMin] - [[[lindex $slices 0] getBBox] xMax]}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach slice $slices {
    set channel_east [[$slice getBBox] xMin]
    if {[$box xMin] >= $channel_east - $channel_width && [$box xMax] <= $channel_east} {
      dict lappend channel_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_in_channel {inst x y} {
  global channel_rows occupied site_width row_height channel_group
  set width [[$inst getMaster] getWidth]
  set target_y [expr {round($y / double($row_height)) * $row_height}]
  for {set distance 0} {$distance < 40} {incr distance} {
    foreach row_y [list [expr {$target_y - $distance * $row_height}] [expr {$target_y + $distance * $row_height}]] {
      if {![dict exists $channel_rows $row_y]} continue
      foreach segment [dict get $channel_rows $row_y] {
        lassign $segment row_x0 row_x1 orient
        if {$x < $row_x0 || $x > $row_x1} continue
        for {set site $row_x0} {$site + $width <= $row_x1} {incr site $site_width} {
          set free 1
          if {[dict exists $occupied $row_y]} {
            foreach span [dict get $occupied $row_y] {
              if {$site < [lindex $span 1] && $site + $width > [lindex $span 0]} { set free 0 }
            }
          }
          if {!$free} continue
          $inst setOrient $orient
          $inst setLocation $site $row_y
          $inst setPlacementStatus FIRM
          $channel_group addInst $inst
          dict lappend occupied $row_y [list $site [expr {$site + $width}]]
          return
        }
      }
    }
  }
  error "no free channel site for [$inst getName]"
}

# SLICE BRANCHES
# Each slice gets a branch of its own from a root beside the clock port. The
# branch is repeated in every channel that it passes, and the branches to
# the nearer slices take delay buffers in their last channel, so that every
# branch has five stages.
set branch_heads {}
foreach clock {clk ring_clk} {
  foreach iterm [dict get $slice_clock_pins $clock] {
    $iterm connect [$block findNet $clock]
  }
  for {set k 0} {$k < 4} {incr k} {
    set slice [lindex $slices $k]
    set iterm [$slice findITerm $clock]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set channel_x [expr {[[$slice getBBox] xMin] - $channel_width / 2}]
    set load [$slice getName]/$clock
    set inst [clock_buffer BUFx16f_ASAP7_75t_L $clock $load $channel_x $pin_y branch${k}_${clock}_$k]
    place_in_channel $inst $channel_x $pin_y
    for {set pad 0} {$pad < 3 - $k} {incr pad} {
      set inst [clock_buffer BUFx4_ASAP7_75t_L $clock [$inst getName]/A $channel_x $pin_y branch${k}_${clock}_delay$pad]
      place_in_channel $inst $channel_x $pin_y
    }
    for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
      set channel_x [expr {[[[lindex $slices $j] getBBox] xMin] - $channel_width / 2}]
      set inst [clock_buffer BUFx16f_ASAP7_75t_L $clock [$inst getName]/A $channel_x $pin_y branch${k}_${clock}_$j]
      place_in_channel $inst $channel_x $pin_y
    }
    dict lappend branch_heads $clock [$inst getName]/A
  }
  set port_y [[[$block findBTerm $clock] getBBox] yCenter]
  clock_buffer BUFx16f_ASAP7_75t_L $clock [dict get $branch_heads $clock] [ord::microns_to_dbu 2.0] $port_y slice_root_$clock
}

# BRANCH TRIM
# A delay buffer in channel 0 is worth a little less than a hop over a
# slice. The earliest branch takes one more until the four pins agree.
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set trim_step_ps 15.0
foreach clock {clk ring_clk} {
  for {set trim 0} {$trim < 12} {incr trim} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set arrivals {}
    foreach slice $slices {
      lappend arrivals [list [clock_arrival [get_pins [$slice getName]/$clock]] [$slice getName]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "%s: slice pin spread %.1f ps" $clock $spread]
    if {$spread <= $trim_step_ps} break
    set k [string index [lindex $arrivals 0 1] end]
    set head [lindex [dict get $branch_heads $clock] $k]
    set channel_x [expr {[[[lindex $slices 0] getBBox] xMin] - $channel_width / 2}]
    lassign [[$block findITerm $head] getAvgXY] found head_x head_y
    set name branch${k}_${clock}_trim$trim
    set inst [clock_buffer BUFx4_ASAP7_75t_L $clock [list $head] $channel_x $head_y $name]
    place_in_channel $inst $channel_x $head_y
    set heads [dict get $branch_heads $clock]
    lset heads $k $name/A
    dict set branch_heads $clock $heads
  }
}

# BALANCE
# The top's registers are balanced to the slices' registers, which the slice
# pin arrival plus the clock tree latency of the slice's Liberty gives. The
# earlier side takes delay buffers beside the port until the means agree.
# The top never goes past the insertion cap, even where a slice view does.
set insertion_cap_ps 595.0

proc internal_latency {liberty pin_name} {
  set stream [open $liberty]
  set inside 0
  set value ""
  foreach line [split [read $stream] \n] {
    if {[regexp "pin\\(\"?$pin_name\"?\\)" $line]} { set inside 1 }
    if {$inside == 1 && [string match *max_clock_tree_path* $line]} { set inside 2 }
    if {$inside == 2 && [regexp {values\("([0-9.]+)"\)} $line -> value]} break
  }
  close $stream
  return $value
}

set balance_step_ps 10.0
foreach clock {clk ring_clk} {
  set internal [internal_latency $slice_views/pdc_slice.slow.lib $clock]
  set top_pins {}
  foreach driver [dict get $leaf_drivers $clock] {
    set net_name [[[$driver findITerm Y] getNet] getName]
    set top_pins [concat $top_pins [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]]
  }
  set port_y [[[$block findBTerm $clock] getBBox] yCenter]
  set top_head [dict get $cts_roots $clock]
  set slice_head [list slice_root_$clock/A]
  set delay_count 0
  while {1} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set slice_sum 0.0
    set arrivals {}
    foreach slice $slices {
      set arrival [clock_arrival [get_pins [$slice getName]/$clock]]
      lappend arrivals [format %.1f $arrival]
      set slice_sum [expr {$slice_sum + $arrival}]
    }
    set slice_registers [expr {$slice_sum / 4 + $internal}]
    set top_sum 0.0
    foreach pin $top_pins {
      set top_sum [expr {$top_sum + [clock_arrival $pin]}]
    }
    set top_registers [expr {$top_sum / [llength $top_pins]}]
    puts [format "%s: slice pins %s ps, slice registers %.1f ps, top registers %.1f ps" \
      $clock [join $arrivals " "] $slice_registers $top_registers]
    set gap [expr {min($slice_registers, $insertion_cap_ps - $balance_step_ps) - $top_registers}]
    if {abs($gap) <= $balance_step_ps} break
    set name clock_delay_${clock}_$delay_count
    if {$gap > 0} {
      clock_buffer BUFx4_ASAP7_75t_L $clock $top_head [ord::microns_to_dbu 2.0] $port_y $name
      set top_head [list $name/A]
    } else {
      clock_buffer BUFx4_ASAP7_75t_L $clock $slice_head [ord::microns_to_dbu 2.0] $port_y $name
      set slice_head [list $name/A]
    }
    incr delay_count
    if {$delay_count > 40} {
      error "$clock: no balance after $delay_count delay buffers"
    }
  }
}

# LEGALIZATION
detailed_placement -max_displacement {80 80}
check_placement -verbose
write_db $build_dir/4_1_tree.odb

# TIMING REPAIR
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
legalize

# REPORTS
estimate_parasitics -placement
set stage cts
source [file join [file dirname [info script]] top_report.tcl]

write_db $build_dir/4_cts.odb
