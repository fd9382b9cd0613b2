set corner $::env(ABSTRACT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set abstract_dir $::env(SLICE_ABSTRACT)

# LIBRARIES
# Each corner is written in a session of its own. With both corners loaded
# the fast view takes the slow clock-to-output and hides hold at the top.
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SLICE_DB)

# CONSTRAINTS
# The slice's own constraints are read without set_driving_cell, because the
# timing model would count the clock port's driver into every arc.
set source [open $::env(PROJECT_ROOT)/constraints/pdc_slice.func.sdc]
set constraints [open $abstract_dir/pdc_slice.$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $abstract_dir/pdc_slice.$corner.sdc

# CLOCK TREE
# Without a tree the clk pin of the view loads the top with 1 pF, and the
# top's tree then misses hold at the slice pins by up to 224 ps. The view is
# written over a tree built here with the slice's own buffers, which is not
# saved.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
if {[llength [[$block findNet clk] getITerms]] > 1} {
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}
  foreach port {clk ring_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net [get_nets $port] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name ${port}_root -net_name ${port}_tree
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name pdc_slice_$corner $abstract_dir/pdc_slice.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/pdc_slice.lef
}
