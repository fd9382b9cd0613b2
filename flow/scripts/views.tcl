set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/scripts/corners.tcl
source flow/scripts/view_constraints.tcl

read_db build/pdc_slice/final.odb
set ::clock_tree_built 1
set abstract build/pdc_slice/abstract
set handoff build/pdc_slice/handoff
file mkdir $abstract $handoff

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/pdc_slice.$corner.spef

# CONSTRAINTS
read_view_sdc constraints/pdc_slice.func.sdc $abstract/pdc_slice.$corner.sdc
read_spef $handoff/pdc_slice.$corner.spef

# VIEWS
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
write_timing_model -library_name pdc_slice_$corner $abstract/pdc_slice.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/pdc_slice.lef
  write_verilog $handoff/pdc_slice.v
  write_sdc -no_timestamp $handoff/pdc_slice.sdc
}
