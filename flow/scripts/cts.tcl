set corners {slow fast}
source flow/scripts/corners.tcl
source flow/scripts/summary.tcl

read_db build/pdc_slice/3_2_place.odb
read_sdc constraints/pdc_slice.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, which have about 20.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the stage A flops that take their read data. Their clock pins
# leave the net here and join the register tree below.
set block [ord::get_db_block]
set sram_pins {}
set free_flops {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend free_flops $inst
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}

# CLOCK ROOTS
# Each clock port gets a buffer beside its pin. Without it the port's
# driver model charges the wire to the centre of the tree, about 60 ps, to
# every register. The tree builder skips a net that a buffer already
# drives, so this comes after the tree.
foreach port {clk ring_clk} {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_tree
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer beside its clock pin, driven from the net that
# drives the nearest leaf buffer of the ungated registers, so the pin is
# clocked one buffer deep like those registers.
set leaf_drivers {}
foreach flop $free_flops {
  set net [[$flop findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set leaf_drivers [$net getName] [$driver getInst]
    }
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set macro [[$iterm getInst] getName]
  set name clkbuf_sram_[string map {. _} $macro]
  insert_buffer -load_pins [get_pins $macro/clk] \
    -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clk
  utl::report "$macro/clk beside [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement

# SCAN ORDER ALONG THE TREE
# The chains were stitched by location before the tree existed, so most hops
# joined flops on different branches, and with 5% OCV such a hop loses the
# reconvergence credit of everything below the branch point. Each chain keeps
# its flops and ports and is stitched again depth first along the tree, so
# that consecutive flops share a leaf wherever the chain allows.
proc clock_parent {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend ::scan_buffers $inst
        return $found
      }
    }
  }
  return ""
}

proc visit_branch {node} {
  upvar #0 scan_children children scan_position position scan_order order
  set pending [dict get $children $node]
  while {[llength $pending]} {
    lassign $position from_x from_y
    set best 0
    set best_distance inf
    set index 0
    foreach child $pending {
      lassign [$child getLocation] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set child [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {[dict exists $children $child]} {
      visit_branch $child
    } else {
      lappend order $child
      set position [$child getLocation]
    }
  }
}

proc shared_leaves {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set scan_buffers {}
set chains [llength [get_ports w_scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [scan_successor [[$block findBTerm "w_scan_in\[$chain\]"] getNet]]
  set head [$first getNet]
  set flops {}
  set iterm $first
  while {$iterm ne ""} {
    lappend flops [$iterm getInst]
    set iterm [scan_successor [[[$iterm getInst] findITerm QN] getNet]]
  }

  # Tail: the load that leads to the port, on the last net that serves the
  # port alone or on a repair buffer's net that it shares with logic.
  set net [[$block findBTerm "e_scan_out\[$chain\]"] getNet]
  set tail ""
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set shared [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2}]
    if {[string match SDFH* [[$driver getMaster] getName]] || ($tail ne "" && $shared)} {
      break
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }

  set scan_children {}
  foreach flop $flops {
    set node $flop
    while {[set parent [clock_parent $node]] ne ""} {
      set known [dict exists $scan_children $parent]
      dict lappend scan_children $parent $node
      if {$known} {
        break
      }
      set node $parent
    }
    if {$parent eq ""} {
      set root $node
    }
  }
  set scan_position [[$first getInst] getLocation]
  set scan_order {}
  visit_branch $root

  set previous $head
  foreach flop $scan_order {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  utl::report "Scan chain $chain: [llength $scan_order] flops, hops within a leaf [shared_leaves $flops] before, [shared_leaves $scan_order] after"
}

# Buffers that fed only a scan input are left without loads.
foreach buffer [lsort -unique $scan_buffers] {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/pdc_slice.func.sdc
estimate_parasitics -placement

set reports build/pdc_slice/reports
file mkdir $reports
report_clock_latency -clocks {clk ring_clk} > $reports/cts_latency_before_repair.rpt
report_clock_skew > $reports/cts_skew.rpt
write_summary $reports/cts_before_repair.txt

# TIMING REPAIR
source flow/scripts/free_test_controls.tcl
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# HOLD REPAIR
# Flat timing reads hold inside a slice 4 to 6 ps worse than the slice alone.
# On the previous build, 99 in 100 endpoints under 30 ps whose paths routing
# left unchanged lost 4.3 ps or less from these estimates to extraction, so
# the margin is 6 + 4.3, rounded to 10 ps. A few SRAM write data pins lost up
# to 23 ps, which the repairs after global route and extraction must cover.
# The HB delay cells stay barred elsewhere and are freed for this repair only,
# where one cell does the work of several buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
detailed_placement

# Legalizing the delay cells costs the bounded w_pos paths about 2 ps, so
# setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_latency -clocks {clk ring_clk} > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 > $reports/cts_hold.rpt
write_summary $reports/cts_summary.txt

write_db build/pdc_slice/4_cts.odb
