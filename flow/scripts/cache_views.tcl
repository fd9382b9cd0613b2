set platform_dir $::env(PLATFORM_DIR)
set slice_views $::env(SLICE_ABSTRACT)
set build_dir $::env(TOP_BUILD)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set handoff $build_dir/handoff
file mkdir $handoff
source $::env(PROJECT_ROOT)/flow/scripts/view_constraints.tcl

# LIBRARIES
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold above this level.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $slice_views/pdc_slice.$corner.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $build_dir/final.odb
set ::clock_tree_built 1

# PARASITICS
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/pdc_cache.$corner.spef

# CONSTRAINTS
read_view_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc $handoff/pdc_cache.$corner.sdc
read_spef $handoff/pdc_cache.$corner.spef

# VIEWS
write_timing_model -library_name pdc_cache_$corner $handoff/pdc_cache.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/pdc_cache.lef
  write_verilog $handoff/pdc_cache.v
  write_sdc -no_timestamp $handoff/pdc_cache.sdc
}
