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
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64} {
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

# CONSTRAINTS
# The top's SDC holds for the whole row. Propagated clocks are used once
# both levels have their trees.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/pdc_cache.$mode.sdc
