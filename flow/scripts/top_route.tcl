set ::clock_tree_built 1
set stage_input $::env(TOP_BUILD)/4_cts.odb
source [file join [file dirname [info script]] top_setup.tcl]
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# The slices block M1 to M5, so the only nets that cross them are those that
# reach past a slice on M6 and M7: clock branches, resets, test controls and
# the ring and scan returns.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# TIMING AFTER GLOBAL ROUTE
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
# The first routed top read slews up to 378 ps at extraction on scan enable
# nets that met 320 ps less 20% on these estimates, so repair keeps 40%.
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
legalize
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt

estimate_parasitics -global_routing
set stage global_route
source [file join [file dirname [info script]] top_report.tcl]
write_db $build_dir/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $build_dir/5_2_route.odb

# ANTENNAS
# The technology LEF of the kit states no antenna rules, so no diode is
# inserted. The check runs to show that nothing is reported.
check_antennas -report_file $reports/route_antenna.rpt

# FILL
# Only fillers without metal above the rails go in after routing.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set stage final
source [file join [file dirname [info script]] top_report.tcl]
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set summary [open $reports/final_summary.txt a]
puts $summary "router_violations $drc_count"
close $summary
