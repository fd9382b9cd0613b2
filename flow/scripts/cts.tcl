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

# TIMING AND HOLD REPAIR
# Hold keeps 20 ps in hand for the routed parasitics and for flat timing.
source flow/scripts/free_test_controls.tcl
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_latency -clocks {clk ring_clk} > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 1 > $reports/cts_hold.rpt
write_summary $reports/cts_summary.txt

write_db build/pdc_slice/4_cts.odb
