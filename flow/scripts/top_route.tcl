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
# The repeater nets across the slices have no free site between their
# repeaters, so repair may resize the repeaters but not buffer those nets.
set repeater_nets [get_nets -quiet {channel*_net return*_net}]
set_dont_touch $repeater_nets
repair_design -slew_margin 40 -cap_margin 20
unset_dont_touch $repeater_nets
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
