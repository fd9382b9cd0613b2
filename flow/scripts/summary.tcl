# Worst setup and hold slack and total negative setup slack, in ps, at each
# loaded corner, then the clock arrival at the registers and SRAM clock pins.
proc write_summary {file} {
  set summary [open $file w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $summary [format "%s_setup_wns_ps %.1f" $corner $setup]
    puts $summary [format "%s_setup_tns_ps %.1f" $corner $tns]
    puts $summary [format "%s_hold_wns_ps %.1f" $corner $hold]
  }

  # Arrivals are midway between early and late, as the port budgets count them.
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner [sta::scenes] {
      set arrivals {}
      dict for {pin corners} $pins {
        lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $summary [format "%s_%s_latency_min_ps %.1f" $clock $corner [lindex $arrivals 0]]
      puts $summary [format "%s_%s_latency_mean_ps %.1f" $clock $corner $mean]
      puts $summary [format "%s_%s_latency_max_ps %.1f" $clock $corner [lindex $arrivals end]]
    }
  }
  close $summary

  set summary [open $file]
  puts [read $summary]
  close $summary
}
