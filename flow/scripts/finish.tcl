set corners {slow fast}
source flow/scripts/corners.tcl
source flow/scripts/summary.tcl

read_db build/pdc_slice/5_4_eco.odb
set ::clock_tree_built 1
set reports build/pdc_slice/reports
file mkdir $reports

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db build/pdc_slice/final.odb
write_def build/pdc_slice/final.def

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same
# SPEF. It is read again after the constraints, because their set_load is
# not timed until then.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/pdc_slice/final.spef
foreach corner $corners {
  read_spef -corner $corner build/pdc_slice/final.spef
}
read_sdc constraints/pdc_slice.func.sdc
foreach corner $corners {
  read_spef -corner $corner build/pdc_slice/final.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -scenes slow -fields {slew capacitance fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast -digits 1 > $reports/final_hold.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_antennas -report_file $reports/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_summary $reports/final_summary.txt
