set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set stage_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set build_dir $::env(TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)

# EXTRACTED PARASITICS
# Extraction rewrites the wires of the session that runs it, and the
# detailed router then reads them back as violations. The routed database is
# therefore extracted in a session of its own.
set spef $build_dir/eco_${round}_before.spef
exec openroad -no_init -threads [ord::thread_count] -exit << "
  read_db $stage_input
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
" >@ stdout 2>@ stderr

source [file join [file dirname [info script]] top_setup.tcl]
set_propagated_clock [all_clocks]
set corners {slow fast}

# The port budgets count from the mean register arrival, so the constraints
# are read again once the wires are known.
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

set stage eco_${round}_before
source [file join [file dirname [info script]] top_report.tcl]

# Repair runs in the functional mode, as sign-off times it. With the scan
# controls free, the scan enable paths read 115 ps short of setup and
# repair_timing crashed on them. Hold on the scan inputs is timed in either
# mode.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Slew and capacitance misses are counted, scan-enable pins included; the
# fanout limit is the flow's own and is not counted.
set slew_misses 0
set section ""
foreach line [split [read [set report [open $reports/eco_${round}_before_electrical.rpt]]] \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
  if {[string match *VIOLATED* $line] && $section in {slew capacitance}} {
    incr slew_misses
  }
}
close $report

# SLICE CLOCK PINS
# The tree stage evens the slice clock pins out on placement estimates, with
# delay buffers (BUFx4) on the branches to the nearer slices. Routed, the
# first top on the 53% slices brought clk to u_slice3 at 271.7 ps and to
# u_slice2 at 301.1 ps, and the latest pin plus the slice's own tree set the
# flat insertion to 607.6 ps against the specification's 595 ps. On the
# extracted wires, each branch that is later than the earliest by more than
# trim_ps first takes SLVT for its delay buffers, one at a time, which keeps
# their footprint and wires. A branch that is still late gives up those
# delay buffers whose removal brings it nearer the earliest, and the removed
# buffer's input net takes over its loads. One removal is worth about 47 ps.
set trim_ps 10.0
proc clock_arrival {pin_name} {
  sta::find_timing_cmd 1
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdc_slice"} {
    lappend slice_names [$inst getName]
  }
}
set pin_arrivals {}
foreach slice $slice_names {
  dict set pin_arrivals $slice [clock_arrival $slice/clk]
}
set earliest [tcl::mathfunc::min {*}[dict values $pin_arrivals]]
set trim_buffers {}
foreach slice $slice_names {
  set arrival [dict get $pin_arrivals $slice]
  set branch_buffers {}
  set iterm [$block findITerm $slice/clk]
  while {1} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp {^branch[0-9]+_clk_(delay|trim)[0-9]+$} [$inst getName]]} {
      lappend branch_buffers [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
  }

  foreach name $branch_buffers {
    if {$arrival - $earliest <= $trim_ps} break
    set master [get_property [get_cells $name] ref_name]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} continue
    replace_cell $name $faster
    set swapped [clock_arrival $slice/clk]
    if {$swapped < $earliest - $trim_ps} {
      replace_cell $name $master
      continue
    }
    utl::report [format "clock trim: %s %s -> %s, %.1f -> %.1f ps" $slice $name $faster $arrival $swapped]
    set arrival $swapped
  }

  set candidates {}
  foreach name $branch_buffers {
    lappend candidates [list [expr {[clock_arrival $name/Y] - [clock_arrival $name/A]}] $name]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate delay name
    if {$arrival - $earliest <= $trim_ps} break
    if {abs($arrival - $delay - $earliest) < abs($arrival - $earliest)} {
      lappend trim_buffers $name
      utl::report [format "clock trim: %s gives up %s (%.1f ps), %.1f -> about %.1f ps" $slice $name \
        $delay $arrival [expr {$arrival - $delay}]]
      set arrival [expr {$arrival - $delay}]
    }
  }
}
utl::report [format "slice clk pins: %s ps, earliest %.1f ps, %d delay buffers to remove" \
  [join [lmap {slice arrival} $pin_arrivals {format "%s %.1f" $slice $arrival}] ", "] $earliest \
  [llength $trim_buffers]]

utl::report [format "ECO round %s start: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
  $round $setup_slack $hold_slack $slew_misses]

# HOLD MARGIN
# Repair keeps the route stage's 10 ps. The router's first pass over the
# whole top took 24 minutes on 3 threads for 46 hold buffers, so a round
# passes the database on once hold is 1 ps clear. On the first routed top
# this flow read hold 0.2 ps better than sign-off at SS and at FF.
set hold_margin 10
set hold_pass 1

if {$setup_slack >= 0 && $hold_slack >= $hold_pass && $slew_misses == 0 && [llength $trim_buffers] == 0} {
  utl::report "ECO round $round: nothing to repair"
  file delete $reports/eco_${round}_drc.rpt
  write_db $eco_output
  exit
}

# SNAPSHOT
# Each net's pins and their cells' places, to find the nets that the repair
# touches.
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
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach name $trim_buffers {
  set buffer [$block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach term [$output_net getITerms] {
    $term disconnect
    $term connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
# The repeater nets across the slices have no free site between their
# repeaters, so they are resized here but never buffered. The mode holds the
# scan controls constant, and a constant net is never buffered, so they are
# free while repair_design runs.
if {$slew_misses > 0} {
  set repeater_nets [get_nets -quiet {channel*_net return*_net}]
  set_dont_touch $repeater_nets
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  unset_dont_touch $repeater_nets
  # Nets that repair_design left missing on their extracted wire.
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed $name
    }
  }
  source [file join [file dirname [info script]] slew_drivers.tcl]
  upsize_slew_drivers 320.0 10 $reports/eco_${round}_slew_upsize.rpt $changed
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 5
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# PLACEMENT OF NEW CELLS
# Unchanged cells are locked, so that only new and resized cells move. The
# channel repeaters are released like the rest and fixed again afterwards.
set channel_cells [[$block findGroup channels] getInsts]
foreach inst $channel_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {80 80}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $channel_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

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
utl::report "ECO round $round: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt
file delete $reports/eco_${round}_drc.rpt
detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1

# The database is written ahead of extraction, which rewrites its wires.
write_db $eco_output

# RESULT
set spef $build_dir/eco_${round}_after.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set stage eco_${round}_after
source [file join [file dirname [info script]] top_report.tcl]
utl::report [format "ECO round %s end: setup %.1f ps, hold %.1f ps" $round \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
