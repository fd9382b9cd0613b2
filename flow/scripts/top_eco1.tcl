set ::clock_tree_built 1
set stage_input $::env(ECO1_START)
source [file join [file dirname [info script]] top_setup.tcl]
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports
set corners {slow fast}

# EXTRACTION
# Extraction rewrites the wires of the session that runs it, so each
# routed database is extracted in a session of its own.
proc extract_apart {odb spef} {
  set platform_dir $::env(PLATFORM_DIR)
  exec openroad -no_init -threads [ord::thread_count] -exit << "
    read_db $odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  " >@ stdout 2>@ stderr
}

# The port budgets count from the mean register arrival, so the constraints
# are read again once the wires are known.
proc read_extracted {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# TIMING BEFORE
extract_apart $stage_input $build_dir/eco1_before.spef
read_extracted $build_dir/eco1_before.spef $corners
set stage eco1_before
source [file join [file dirname [info script]] top_report.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# INIT REGISTER
# The one-hot kind register is found in the cone of the map's init_done
# flop, which sets on a valid INIT operation with op_index_q[11:1] all ones
# and reads exactly one kind bit.
set init_done {}
foreach inst [$block getInsts] {
  if {[string match u_map.init_done* [$inst getName]] && [is_register $inst]} {
    lappend init_done $inst
  }
}
if {[llength $init_done] != 1} {
  error "expected one init_done register in u_map, found [llength $init_done]"
}

set cone_leaves {}
set pending [list [[$init_done findITerm D] getNet]]
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set source [driver_of $net]
  if {$source eq ""} {
    error "init_done cone reaches the undriven net [$net getName]"
  }
  set inst [$source getInst]
  if {[is_register $inst]} {
    lappend cone_leaves $source
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set kind_leaves [lmap leaf $cone_leaves {
  if {![string match u_map.op_kind_q* [[$leaf getInst] getName]]} continue
  set leaf
}]
if {[llength $kind_leaves] != 1} {
  error "init_done reads [llength $kind_leaves] kind register bits, expected one"
}
set init_output [lindex $kind_leaves 0]
set init_flop [$init_output getInst]

# Polarity of the INIT bit, by simulation of the cone: not done, out of
# reset, op_valid_q set and every index bit 1. Each of those registers
# drives the cone from QN, so its output is held at 0, and init_done at 1.
foreach leaf $cone_leaves {
  set name [[$leaf getInst] getName]
  if {[[$leaf getMTerm] getName] ne "QN"} {
    error "init_done cone reads $name from [[$leaf getMTerm] getName]"
  }
  switch -glob -- $name {
    u_map.op_kind_q* {}
    u_map.init_done* { set_case_analysis 1 [pin_of $leaf] }
    u_map.op_valid_q* - u_map.op_index_q* - u_reset.core_reset_n* { set_case_analysis 0 [pin_of $leaf] }
    default { error "init_done cone reads the unexpected register $name" }
  }
}
set init_value {}
foreach value {0 1} {
  set_case_analysis $value [pin_of $init_output]
  if {[sta::pin_sim_logic_value [get_pins [$init_done getName]/D]] eq "1"} {
    lappend init_value $value
  }
}
foreach leaf $cone_leaves {
  unset_case_analysis [pin_of $leaf]
}
if {[llength $init_value] != 1} {
  error "init_done does not follow [$init_flop getName] alone"
}
# With INIT shown by QN low, QN is the keep term of the AND gates itself.
# Otherwise an inverter makes it.
set keep_master [expr {$init_value == 0 ? "BUFx4_ASAP7_75t_R" : "INVx4_ASAP7_75t_R"}]
utl::report "INIT register [$init_flop getName], QN $init_value during INIT, keep driver $keep_master"

# WRITE DATA NETS
# A map entry is {valid, slice[1:0], set[7:0], way[1:0], generation[3:0]},
# two to a word, low entry first. The sweep clears slice, set and way.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [string match u_revmap*.u_macro [$inst getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "expected two reverse-map macros, found [llength $macros]"
}
set bits {}
foreach entry_base {0 17} {
  for {set bit 4} {$bit <= 15} {incr bit} {
    lappend bits [expr {$entry_base + $bit}]
  }
}

# The repair buffers split some bits between the two macros. Each bit is
# gated on the net above its buffers, which alone reaches both macro pins.
proc buffered_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [is_buffer $inst]} {
      lappend found {*}[buffered_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}
set data_nets {}
foreach bit $bits {
  set expected [lsort [lmap macro $macros {format "%s/wd_in\[%d\]" [$macro getName] $bit}]]
  set net [[[lindex $macros 0] findITerm "wd_in\[$bit\]"] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![is_buffer $inst]} break
    set upstream [[$inst findITerm A] getNet]
    if {[lsort [buffered_sinks $upstream]] ne $expected} break
    set net $upstream
  }
  if {[lsort [buffered_sinks $net]] ne $expected} {
    error "wd_in\[$bit\]: [$net getName] does not reach both macros"
  }
  dict set data_nets $bit $net
}

# SNAPSHOT
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

# FILL
# The release top was routed without fill. All of it is taken out for the
# legalizer, and what the new cells do not cover goes back
# afterwards with its own name, master and place.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# GATES
# The INIT register's QN gets one new buffer, which alone drives the 24
# gates, so its own loads see one more pin. Each gate sits between the data
# driver and the old net, which keeps its name, its buffers and its macro
# pins.
set keep_net [odb::dbNet_create $block eco1_sweep_keep]
set keep [odb::dbInst_create $block [$db findMaster $keep_master] eco1_keep_driver]
[$keep findITerm A] connect [$init_output getNet]
[$keep findITerm Y] connect $keep_net
set new_cells [list $keep]

set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set sum_x 0
set sum_y 0
dict for {bit net} $data_nets {
  set source [driver_of $net]
  set data_net [odb::dbNet_create $block eco1_sweep_data_$bit]
  $source disconnect
  $source connect $data_net
  set gate [odb::dbInst_create $block $and_master eco1_sweep_$bit]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $keep_net
  [$gate findITerm Y] connect $net
  lassign [[$source getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend new_cells $gate
  incr sum_x $x
  incr sum_y $y
}
$keep setLocation [expr {$sum_x / [dict size $data_nets]}] [expr {$sum_y / [dict size $data_nets]}]
$keep setPlacementStatus PLACED
global_connect

# PLACEMENT OF NEW CELLS
# Every other cell is locked, so that only the new cells move. The channel
# repeaters are FIRM and stay so.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTES OF THE CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
set listing [open $reports/eco1_changed_nets.txt w]
puts $listing [join [lsort $changed] \n]
close $listing
utl::report "ECO 1: [llength $changed] nets to route"

# Every other wire of the release top is kept as it is. The changed nets are
# routed in a session of their own, in which all other nets are fixed, and
# their wires are copied back.
set ::env(ECO1_ROUTE_LEFS) [join [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  {*}[lmap vt {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
  $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lef/fakeregfile_64x64.lef \
  $slice_views/pdc_slice.lef]]
set ::env(ECO1_ROUTE_DEF) $build_dir/eco1_placed.def
set ::env(ECO1_ROUTE_NETS) $reports/eco1_changed_nets.txt
set ::env(ECO1_ROUTE_WIRES) $build_dir/eco1_wires.txt
set ::env(ECO1_ROUTE_REPORTS) $reports
set ::env(ECO1_ROUTE_OBSTRUCTIONS) $reports/eco1_obstructions.txt
close [open $reports/eco1_obstructions.txt w]
source [file join [file dirname [info script]] wire_list.tcl]

# RULE CHECK
# The routing session sees the held wires as special wires, against which
# the router checks no corner spacing. The routed changed nets are therefore
# checked again with every net regular: the router's rule check runs over
# the window of the new wires on the ECO'd database and on the release top,
# each in a session of its own, and a marker that only the ECO'd database has
# is the ECO's.
set marker_pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
proc read_markers {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set markers {}
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $::marker_pattern $text] {
    lappend markers [list $type [lsort [split [string trim $sources] " "]] $layer $x1 $y1 $x2 $y2]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "ECO 1: $path has markers that the stage cannot read"
  }
  return $markers
}

proc check_window {odb box report} {
  set ::env(ECO1_CHECK_ODB) $odb
  set ::env(ECO1_CHECK_BOX) $box
  set ::env(ECO1_CHECK_REPORT) $report
  exec openroad -no_init -threads [ord::thread_count] -exit \
    [file join $::env(PROJECT_ROOT) flow/scripts/top_eco1_check.tcl] >@ stdout 2>@ stderr
  return [read_markers $report]
}

# The window is the extent of the new wires' points, 1 um wider on each side.
proc wire_window {path} {
  set list [open $path]
  set xs {}
  set ys {}
  while {[gets $list line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "point"} {
      lappend xs [lindex $fields 2]
      lappend ys [lindex $fields 3]
    }
  }
  close $list
  set margin [ord::microns_to_dbu 1.0]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set attempt 1
set attempts 10
while {1} {
  write_def $build_dir/eco1_placed.def
  file delete $reports/eco1_drc.rpt
  if {![catch {exec openroad -python -no_init -threads [ord::thread_count] \
      [file join [file dirname [info script]] top_eco1_route.py] >@ stdout 2>@ stderr}]} {
    utl::report "ECO 1: [read_wire_list $build_dir/eco1_wires.txt] nets routed"
    write_db $build_dir/eco1_routed.odb
    set window [wire_window $build_dir/eco1_wires.txt]
    set release_markers [check_window $stage_input $window $reports/eco1_check_release.rpt]
    set markers [check_window $build_dir/eco1_routed.odb $window $reports/eco1_check.rpt]
    file delete $build_dir/eco1_routed.odb
    set new_markers [lmap marker $markers {
      if {$marker in $release_markers} continue
      set marker
    }]
    utl::report "ECO 1: rule check over ([join [lmap value $window {ord::dbu_to_microns $value}] ", "]) um: [llength $markers] markers, [llength $release_markers] on the release top, [llength $new_markers] new"
    if {[llength $new_markers] == 0} {
      break
    }
    if {$attempt == $attempts} {
      error "ECO 1: [llength $new_markers] rule-check markers left after $attempts routing sessions"
    }
    file rename -force $reports/eco1_check.rpt $reports/eco1_check_$attempt.rpt

    # Each new marker must touch a changed net, since every other wire is the
    # release top's. Its box becomes an obstruction on its layer in the next
    # routing session, and the changed nets are routed again from nothing.
    set listing [open $reports/eco1_obstructions.txt a]
    foreach marker $new_markers {
      lassign $marker type sources layer x1 y1 x2 y2
      set touched [lmap source $sources {
        if {[string range $source 4 end] ni $changed} continue
        set source
      }]
      if {[llength $touched] == 0} {
        error "ECO 1: the marker '$type' at $x1 $y1 on $layer touches no changed net"
      }
      set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
      lassign $box x1 y1 x2 y2
      if {$x1 == $x2} { incr x1 -1; incr x2 }
      if {$y1 == $y2} { incr y1 -1; incr y2 }
      puts $listing "$layer $x1 $y1 $x2 $y2"
      utl::report "ECO 1: $type on $layer at $x1 $y1 $x2 $y2 dbu between [join $sources " and "], obstructed"
    }
    close $listing
    foreach name $changed {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr attempt
    continue
  }
  if {$attempt == $attempts || ![file exists $reports/eco1_drc.rpt] || [file size $reports/eco1_drc.rpt] == 0} {
    error "ECO 1: the route of the changed nets failed"
  }
  file rename -force $reports/eco1_drc.rpt $reports/eco1_drc_$attempt.rpt
  # A held wire can cover every access point of a new cell's pin, and the
  # router then leaves a short that it cannot clear. The new cell on the
  # marker's changed net that lies nearest the marker is legalized again
  # from the row above, with its old site blocked, and the changed nets are
  # routed again.
  set report [open $reports/eco1_drc_$attempt.rpt]
  set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
  close $report
  set moved {}
  set blockages {}
  foreach {- sources x1 y1 x2 y2} $markers {
    set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
    set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    set nearest ""
    foreach source [split [string trim $sources] " "] {
      set name [string range $source 4 end]
      if {[string range $source 0 3] ne "net:" || $name ni $changed} continue
      foreach iterm [[$block findNet $name] getITerms] {
        set cell [$iterm getInst]
        if {$cell ni $new_cells} continue
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $cell
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      error "ECO 1: a router violation at $x1 $y1 touches no new cell"
    }
    if {$nearest ni $moved} {
      set box [$nearest getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $nearest setLocation [$box xMin] [expr {[$box yMin] + $row_height}]
      lappend moved $nearest
    }
  }
  utl::report "ECO 1: route attempt $attempt left [expr {[llength $markers] / 6}] violations, moving [lmap cell $moved {$cell getName}]"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  incr attempt
}

set placed [open $reports/eco1_new_cells.txt w]
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts $placed [format "%-18s %-20s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $placed

# FILL BACK
set boxes [lmap cell $new_cells {
  set box [$cell getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
foreach record $fill {
  lassign $record name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x_min y_min
  set x_max [expr {$x_min + [$master getWidth]}]
  set y_max [expr {$y_min + [$master getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$box_x_max > $x_min && $box_x_min < $x_max && $box_y_max > $y_min && $box_y_min < $y_max} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x_min $y_min
  $inst setPlacementStatus PLACED
  incr restored
}
utl::report "fill: [llength $fill] cells taken out, $restored put back"

# The legalizer keeps its own copy of the rows from its last run, which
# lacks the fill put back since. A run with every cell locked reads them
# again before the gaps beside the new cells are filled.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def

# TIMING AFTER
extract_apart $build_dir/final.odb $build_dir/final.spef
read_extracted $build_dir/final.spef $corners
set stage eco1_after
source [file join [file dirname [info script]] top_report.tcl]

set new_outputs [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $new_outputs -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco1_after_new_setup.rpt
report_checks -path_delay min -corner fast -through $new_outputs -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco1_after_new_hold.rpt
set summary [open $reports/eco1_after_summary.txt a]
foreach corner $corners {
  foreach {check path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -through $new_outputs] 0]
    puts $summary "new_gates_${check}_${corner}_ps [format %.1f [get_property $path slack]]"
  }
}
puts $summary "cells_added [llength $new_cells]"
puts $summary "nets_changed [llength $changed]"
puts $summary "fill_removed [expr {[llength $fill] - $restored}]"
close $summary

# The stage has no repair round, because only new cells may change. A miss
# on the extracted wires stops it instead.
foreach corner $corners {
  foreach path_delay {max min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner] 0]
    if {[get_property $path slack] < 0} {
      error "ECO 1 misses [expr {$path_delay eq "max" ? "setup" : "hold"}] at the $corner corner"
    }
  }
}
