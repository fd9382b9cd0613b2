source flow/scripts/load.tcl
source flow/scripts/scan.tcl

read_db build/pdc_slice/2_floorplan.odb
read_sdc constraints/pdc_slice.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# GLOBAL PLACEMENT
global_placement -density 0.60 -routability_driven

# SCAN CHAINS
stitch_scan_chains
write_db build/pdc_slice/3_1_global_place.odb

# PORT BUFFERS
source flow/scripts/free_test_controls.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING-DRIVEN PLACEMENT
# Nesterov restarts from the placement above, now with the port buffers and
# repairs in place and net weights from the timer.
global_placement -density 0.60 -routability_driven -timing_driven -skip_initial_place
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect

write_db build/pdc_slice/3_2_place.odb
