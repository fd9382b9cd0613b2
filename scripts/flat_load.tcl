# SHARED PROCEDURES
proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Latest arrival and earliest required time at a pin over the paths that a
# rising edge of the clock starts. The slack query comes first because the
# timer finds required times only on demand.
proc pin_times {pin clock} {
  get_property $pin slack_max
  set latest ""
  set earliest ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> source] || $source ne $clock} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      set required [sta::time_sta_ui [$path required]]
      if {abs($arrival) > 1e9} continue
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {abs($required) < 1e9 && ($earliest eq "" || $required < $earliest)} {
        set earliest $required
      }
    }
    $paths finish
  }
  return [list $latest $earliest]
}

proc level_of {name} {
  if {[regexp {^(u_slice\d)/} $name -> level]} {
    return $level
  }
  return top
}

# LIBRARIES AND NETLISTS
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $liberty_dir/$macro.lib
}
read_verilog $work/pdc_slice.v
read_verilog $work/pdc_cache.v
link_design pdc_cache

# PARASITICS
read_spef $work/pdc_cache.$corner.spef
foreach slice $slices {
  read_spef -path $slice $work/pdc_slice.$corner.spef
}
puts "parasitics: $::env(PARASITICS)"

# PORT REFERENCE
# The top's port delays count from its flop nearest the mean clock arrival
# of the top's own flops, as in the top's sign-off, where the slices and
# SRAMs are macros. The SDC calls this in place of its own mean, which would
# take in the whole row. It runs after the SDC's port loads and drives,
# because a delay calculation before them keeps stale port wires.
proc clock_arrival {pin clock} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc top_port_reference {clock} {
  if {!$::env(CLOCK_TREE)} {
    puts "reference $clock: none, the clock is ideal"
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # Top flops only
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set instance [$pin instance]
    if {[level_of [get_full_name $instance]] ne "top" || [get_property $instance ref_name] in $::macros} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals [list $pin [get_full_name $pin] $arrival]
    }
  }
  if {![llength $arrivals]} {
    error "no flop of the top level is clocked by $clock, so the port reference is unknown"
  }

  # Nearest the mean
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 2]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set ranked {}
  foreach entry $arrivals {
    lassign $entry pin name arrival
    lappend ranked [list [expr {abs($arrival - $mean)}] $name $pin $arrival]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin arrival
  puts [format "reference %s: %s at %.1f ps, mean of %d top flops %.1f ps" \
    $clock $name $arrival [llength $arrivals] $mean]
  return [list -clock $clock -reference_pin $pin]
}

# CONSTRAINTS
# The top's SDC holds for the whole row. Its clocks are propagated once
# both levels have their trees.
set ::flat_port_reference top_port_reference
set constraints_dir [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set sdc_mode [dict get {func func shift shift capture shift atspeed func} $mode]
read_sdc $constraints_dir/pdc_cache.$sdc_mode.sdc
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# OpenSTA passes no clock through an ICGx1 whose SE pin is held at 1, and
# times nothing launched or captured by the registers behind it. The shift
# mode therefore holds scan_en at 1 on the scan flops' SE pins alone, and the
# clock gates take scan_en as data within its port budget. The capture mode
# is the shift mode's constraints with scan_en free: both the functional and
# the scan inputs of every flop are timed at the shift period, and scan_en
# with its port budget reaches every SE pin, which times its switch between
# shift and capture.
proc scan_enable_pins {kind} {
  set found {}
  foreach pin [get_pins -hierarchical */SE] {
    set gate [string match ICG* [get_property [$pin instance] ref_name]]
    if {($kind eq "gates") == $gate} {
      lappend found $pin
    }
  }
  return $found
}
if {$mode in {shift capture}} {
  unset_case_analysis [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [scan_enable_pins flops]
}
# The shift constraints time scan_en against clk alone, which would bound
# its paths into ring_clk flops by the crossing limit of one core period.
# The tester drives scan_en in step with both shift clocks, so in the
# capture mode it takes the same port budget against ring_clk, and each
# clock's launch counts only toward its own flops.
if {$mode eq "capture"} {
  set scan_en_delay [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
  set ring_reference [$::flat_port_reference ring_clk]
  set_input_delay {*}$ring_reference -max $scan_en_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_reference -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# AT-SPEED CAPTURE
# The atspeed mode times a launch and a capture pulse at the functional
# clocks in test mode: the functional mode's constraints with test_mode held
# at 1 and scan_en at 0. Test mode takes the resets from their pins and
# disables the SRAMs; the switch of scan_en around the two pulses is timed
# at the shift clock by the capture mode.
if {$mode eq "atspeed"} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
}
