set stage_input $::env(TOP_BUILD)/synth/1_2_yosys.v
source [file join [file dirname [info script]] top_setup.tcl]

# OUTLINE
# Slices go on a 1.728 um step, the least common multiple of the site width
# and the M1, M3, M5 and M7 pitches, so that their pins and straps stay on the
# top's tracks. The step is taken off the channels, which must not exceed 10 um.
set slice_master [$db findMaster pdc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set step 1.728
set slice_pitch [expr {floor(($slice_width + 10.0) / $step) * $step}]
set channel [expr {$slice_pitch - $slice_width}]
set first_slice_x [expr {floor((86.0 + 10.0) / $step) * $step}]
set top_east [expr {$first_slice_x - $channel}]
set die_width [expr {$first_slice_x + 4 * $slice_pitch}]
# A 2.16 um margin above and below the slices keeps the outermost rails off
# the die edge, where pdngen drops their vias. The figure is a multiple of
# both the row height and the M4 pitch, so slice pins stay on M4 tracks.
set margin 2.16
set die_height [expr {$slice_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, top region %.3f um, channels %.3f um" \
  $die_width $die_height $top_east $channel]

# SLICES
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$first_slice_x + $k * $slice_pitch}]
  place_macro -macro_name u_slice$k -location [list $x $margin] -orientation R0 -exact
  create_blockage -region [list $x 0 [expr {$x + $slice_width}] $die_height]
}

# MEMORIES
# Both copies of the reverse map stand at the south edge with their pins to
# the west. The gap between them carries the east copy's nets up to M5 and
# over the west copy, so it takes no cells.
set map_width [ord::dbu_to_microns [[$db findMaster fakeram7_2048x39] getWidth]]
set map_gap [expr {4 * $step}]
set east_map_x [expr {floor(($top_east - $map_width) / 0.054) * 0.054}]
set west_map_x [expr {floor(($east_map_x - $map_gap - $map_width) / 0.054) * 0.054}]
place_macro -macro_name u_revmap1.u_macro -location [list $east_map_x $margin] -orientation R0 -exact
place_macro -macro_name u_revmap0.u_macro -location [list $west_map_x $margin] -orientation R0 -exact
create_blockage -region [list [expr {$west_map_x + $map_width}] $margin $east_map_x \
  [expr {$margin + [ord::dbu_to_microns [[$db findMaster fakeram7_2048x39] getHeight]]}]]

# The free bitmap sits in the corner above the west copy, its pins facing the
# same logic.
set freemap_height [ord::dbu_to_microns [[$db findMaster fakeregfile_64x64] getHeight]]
set freemap_y [expr {floor(($die_height - $margin - $freemap_height) / 0.048) * 0.048}]
place_macro -macro_name u_freemap.u_macro -location [list $west_map_x $freemap_y] -orientation R0 -exact

# ROWS AND TAPS
set macro_halo 1.08
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [ord::microns_to_dbu [expr {$west_map_x + $map_width}]]
      && [$box xMax] <= [ord::microns_to_dbu $east_map_x]} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Only repeaters and ties stand in the channels. They are placed by this
# script, and a soft blockage keeps the top's own logic out. A hard one would
# take the rows, which the taps and the channel cells need.
set channel_boxes {}
set channel_cells {}
set channel_west $top_east
for {set k 0} {$k <= 4} {incr k} {
  set channel_east [expr {$first_slice_x + $k * $slice_pitch}]
  create_blockage -region [list $channel_west 0 $channel_east $die_height] -soft
  lappend channel_boxes [list [ord::microns_to_dbu $channel_west] [ord::microns_to_dbu $channel_east]]
  set channel_west [expr {$channel_east + $slice_width}]
}

# TOP PINS
# Every port enters on the west edge on M4, grouped by interface from north to
# south, with the clocks and resets in the middle of the edge.
set pin_groups [list \
  [list req_rx_valid req_rx_ready req_rx_data*] \
  [list req_tx_valid req_tx_ready req_tx_data*] \
  [list clk rst_n ring_clk ring_rst_n] \
  [list rsp_a_valid rsp_a_data* rsp_b_valid rsp_b_data*] \
  [list ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_data*] \
  [list scan_en test_mode scan_in* scan_out*]]
set track_pitch 0.048
set track_offset 0.012
set group_gap 4.0
set pin_count 0
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    set names [concat $names [lsort -dictionary $matched]]
  }
  lappend ordered_groups $names
  incr pin_count [llength $names]
}
set pin_spacing [expr {($die_height - 2 * $group_gap - [llength $pin_groups] * $group_gap) / $pin_count}]
set y [expr {$die_height - $group_gap}]
foreach names $ordered_groups {
  foreach name $names {
    set track_y [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $name -layer M4 -location [list 0 $track_y] -pin_size {0.24 0.024} \
      -force_to_die_boundary -placed_status
    set y [expr {$y - $pin_spacing}]
  }
  set y [expr {$y - $group_gap}]
}

# CHANNEL REPEATERS
# Resets, scan enable and test mode reach the slices through one repeater in
# each channel, placed level with the slice pin they feed.
proc slice_pin_location {instance pin_name} {
  set iterm [[ord::get_db_block] findITerm $instance/$pin_name]
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc channel_repeater {net loads location name {cell BUFx4_ASAP7_75t_L}} {
  global channel_cells
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net \
    -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net]]
  # insert_buffer appends a number to the names it is given. The net keeps
  # a name of its own, because Yosys cannot read a cell and a net of one
  # name.
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename ${name}_net
  lappend channel_cells $buffer
  return $name/A
}

foreach pin_name {w_rst_n w_ring_rst_n scan_en test_mode} {
  set net [get_nets -of_objects [get_pins u_slice0/$pin_name]]
  set next_load {}
  for {set k 3} {$k >= 0} {incr k -1} {
    lassign [slice_pin_location u_slice$k $pin_name] pin_x pin_y
    set location [list [expr {$pin_x - $channel / 2}] $pin_y]
    set next_load [channel_repeater $net [concat [list u_slice$k/$pin_name] $next_load] \
      $location channel${k}_$pin_name]
  }
}

# The ring and scan outputs of the last slice return over the slices, with a
# repeater in every channel from the east end back to the top region. The
# core scan returns must cross the row within 40% of the core period in the
# func mode, which five BUFx4 missed by 39 ps at about 100 ps a hop, so
# they take the clock branches' BUFx16f.
foreach pin [get_pins {u_slice3/e_ring_valid u_slice3/e_ring_data[*] u_slice3/e_scan_out[*]}] {
  set pin_name [lindex [split [get_full_name $pin] /] end]
  set cell BUFx4_ASAP7_75t_L
  if {[string match {e_scan_out\[[0-6]\]} $pin_name]} {
    set cell BUFx16f_ASAP7_75t_L
  }
  set net [get_nets -of_objects $pin]
  set loads {}
  foreach load [get_pins -of_objects $net -filter direction==input] {
    lappend loads [get_full_name $load]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend loads [get_full_name $port]
  }
  lassign [slice_pin_location u_slice3 $pin_name] pin_x pin_y
  for {set k 0} {$k <= 4} {incr k} {
    set location [list [expr {$first_slice_x + $k * $slice_pitch - $channel / 2}] $pin_y]
    set loads [channel_repeater $net $loads $location return${k}_[string map {[ _ ] {}} $pin_name] $cell]
  }
}

# POSITION AND EDGE TIES
# Every tied slice input gets a tie cell of its own beside its pin.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
  }
  foreach load [$tie_net getITerms] {
    if {[[$load getInst] getMaster] eq $slice_master} {
      lappend channel_cells $inst
      break
    }
  }
}

# CHANNEL LEGALIZATION
# The channel cells are put on free sites next to their targets and fixed,
# so that global placement only moves the top's own logic.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach boundary $channel_boxes {
    if {[$box xMin] >= [lindex $boundary 0] && [$box xMax] <= [lindex $boundary 1]} {
      dict lappend channel_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_on_free_site {inst x y} {
  global channel_rows occupied site_width row_height
  set width [[$inst getMaster] getWidth]
  set target_y [expr {round($y / double($row_height)) * $row_height}]
  for {set distance 0} {$distance < 40} {incr distance} {
    foreach row_y [list [expr {$target_y - $distance * $row_height}] [expr {$target_y + $distance * $row_height}]] {
      if {![dict exists $channel_rows $row_y]} continue
      foreach segment [dict get $channel_rows $row_y] {
        lassign $segment row_x0 row_x1 orient
        if {$x < $row_x0 - [ord::microns_to_dbu 20] || $x > $row_x1 + [ord::microns_to_dbu 20]} continue
        set candidates {}
        for {set site $row_x0} {$site + $width <= $row_x1} {incr site $site_width} {
          lappend candidates [list [expr {abs($site - $x)}] $site]
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
          set site [lindex $candidate 1]
          set free 1
          if {[dict exists $occupied $row_y]} {
            foreach span [dict get $occupied $row_y] {
              if {$site < [lindex $span 1] && $site + $width > [lindex $span 0]} { set free 0 }
            }
          }
          if {!$free} continue
          $inst setOrient $orient
          $inst setLocation $site $row_y
          $inst setPlacementStatus FIRM
          dict lappend occupied $row_y [list $site [expr {$site + $width}]]
          return
        }
      }
    }
  }
  error "no free channel site for [$inst getName]"
}

foreach inst $channel_cells {
  place_on_free_site $inst {*}[$inst getLocation]
}

# The ties of the top's own logic were left at the origin.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# SCAN FLOPS
# OpenROAD's scan replacement fails on ASAP7, so every functional flop is
# swapped here for the scan flop of the same drive and threshold. The
# synchronizer stages stay plain because no chain may pass through them.
# Synthesis keeps the name of a first stage only, so the second stage is
# found as the flop that the first one reaches through its reset gating.
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {![regexp {\.stage1\$} [$inst getName]]} continue
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  lappend synchronizer_flops $inst
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isOutputSignal] || $load_inst eq $inst} continue
      if {[string match DFF* [[$load_inst getMaster] getName]]} {
        lappend synchronizer_flops $load_inst
        continue
      }
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}
puts "synchronizer flops: [llength $synchronizer_flops]"

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  if {$inst in $synchronizer_flops} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

write_db $build_dir/2_1_floorplan.odb
