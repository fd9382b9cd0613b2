set ::clock_tree_built 1
set stage_input $::env(TOP_BUILD)/5_4_eco.odb
source [file join [file dirname [info script]] top_setup.tcl]
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# FILL
# Only fillers without metal above the rails go in after routing.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which rewrites the
# wires of the session.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# The constraints are read again in between, because the port budgets count
# from the mean register arrival on these wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
set stage final
source [file join [file dirname [info script]] top_report.tcl]

# The router's count comes from the last round that routed. A round that
# passes the database on removes its own report.
set drc_count 0
foreach drc_report [list $reports/eco_2_drc.rpt $reports/eco_1_drc.rpt $reports/route_drc.rpt] {
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    break
  }
}
set summary [open $reports/final_summary.txt a]
puts $summary "router_violations $drc_count"
close $summary
