set platform_dir $::env(PLATFORM_DIR)
set project_root $::env(PROJECT_ROOT)
set views_dir $::env(SLICE_PLACED_VIEWS)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
source $project_root/flow/scripts/view_constraints.tcl

# LIBRARIES
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SLICE_DB)
set view_sdc $views_dir/pdc_slice.$corner.sdc
read_view_sdc $project_root/constraints/pdc_slice.func.sdc $view_sdc

# CLOCK TREE
# Without a tree the clk pin of the view loads the top with 1 pF. The tree
# built here follows the tree stage of the slice, so that the view's
# insertion matches the routed slice, and it is not saved. The SRAM clock
# pins leave the net for the build and then hang one buffer below the
# nearest leaf driver of the ungated registers. Left on the net, they get a
# tree of their own and the builder delays the registers to balance them.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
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

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}

# CLOCK ROOTS
foreach port {clk ring_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_tree
}

# SRAM CLOCK BUFFERS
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
  $iterm connect [[$best findITerm A] getNet]
  set macro [[$iterm getInst] getName]
  set name clkbuf_sram_[string map {. _} $macro]
  insert_buffer -load_pins [get_pins $macro/clk] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clk
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $view_sdc
report_clock_latency -clocks clk

# VIEWS
write_timing_model -library_name pdc_slice_$corner $views_dir/pdc_slice.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/pdc_slice.lef
}
