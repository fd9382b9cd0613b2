set corners {slow fast}
source flow/scripts/corners.tcl
source flow/scripts/summary.tcl

read_db build/pdc_slice/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/pdc_slice.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set reports build/pdc_slice/reports
file mkdir $reports

# GLOBAL ROUTE
# The slice owns M1 to M5, and pins are reached from M1. A quarter of every
# layer is held back for the detailed router.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
write_summary $reports/global_route_before_repair.txt

# REPAIR ON GLOBAL ROUTES
# The first routed slice lost 6.6 ps of setup and 3.5 ps of hold from these
# estimates to extraction, and about 100 pins crossed the slew limit, so
# repair keeps margins on all three. Hold keeps 10 ps, the 3.5 ps of
# extraction and the 6 ps by which flat timing reads a slice's inner hold
# worse than the slice alone. The HB delay cells are freed for hold only.
global_route -start_incremental
source flow/scripts/free_test_controls.tcl
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 15 -repair_tns 100
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
estimate_parasitics -global_routing

# SLEW ON THE FINAL GLOBAL ROUTES
# Hold cells are routed only by the incremental round above, and on the
# previous build one lane bit behind such a cell took a 212 um detour there
# that nothing timed again (518.6 ps of slew at sign-off). A second round
# repairs slew and capacitance on the routes that detailed routing follows.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_summary $reports/global_route.txt
write_db build/pdc_slice/5_1_global_route.odb

# FILL
# Fill and decap cells go in before detailed routing, because decaps added
# afterwards can break spacing to the wires.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# The ASAP7 technology file states no antenna rules, so this is expected to
# find nothing.
check_antennas -report_file $reports/route_antenna.rpt

write_db build/pdc_slice/5_2_route.odb
