set corners {slow fast}
source flow/scripts/corners.tcl
source flow/scripts/summary.tcl

# ROUNDS
# A net that a round touches is timed without its wire until it is routed,
# so a slew miss behind a resized driver can be left for the next round.
set round $::env(ECO_ROUND)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

# EXTRACTED PARASITICS
# Extraction rewrites every wire of the block that it measures, and the
# detailed router reads the rewritten wires back as violations all over the
# slice. The routed database is therefore extracted in a session of its own.
set spef build/pdc_slice/eco_${round}_before.spef
exec openroad -no_init -threads [ord::thread_count] -exit << "
  read_db $eco_input
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
" >@ stdout 2>@ stderr

read_db $eco_input
set ::clock_tree_built 1
read_sdc constraints/pdc_slice.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set reports build/pdc_slice/reports
file mkdir $reports

# The functional mode with its case analysis, as sign-off times it.
foreach corner $corners {
  read_spef -corner $corner $spef
}
write_summary $reports/eco_${round}_before.txt
report_checks -path_delay max -group_path_count 20 -scenes slow -digits 1 > $reports/eco_${round}_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -scenes fast -digits 1 > $reports/eco_${round}_hold_before.rpt

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report "ECO round $round start: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $slew_misses slew and capacitance misses"

# HOLD MARGIN
# Flat timing reads hold inside a slice up to 6 ps worse than the slice
# alone, so the slice keeps 10 ps.
set hold_margin 10

# The stage passes the routed database on unchanged when nothing misses.
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $slew_misses == 0} {
  utl::report "ECO round $round: nothing to repair"
  write_db $eco_output
  exit
}

# SNAPSHOT
# Each net's pins and their cells' places, to find the nets that the repair
# touches.
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
if {$slew_misses > 0} {
  source flow/scripts/free_test_controls.tcl
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Nets that repair_design left missing on their extracted wire.
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed $name
    }
  }
  source flow/scripts/slew_drivers.tcl
  upsize_slew_drivers 320.0 10 $reports/eco_${round}_slew_upsize.rpt $changed
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 5
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# FILL
# Fill and decap cells go back before the router runs, as in the route stage.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

# ROUTES OF THE TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::report "ECO: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt
detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1

# The database is written ahead of extraction, which rewrites its wires.
write_db $eco_output

# RESULT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/pdc_slice/eco_${round}_after.spef
foreach corner $corners {
  read_spef -corner $corner build/pdc_slice/eco_${round}_after.spef
}
write_summary $reports/eco_${round}_after.txt
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${round}_electrical_after.rpt
utl::report "ECO round $round end: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, $slew_misses slew and capacitance misses"
