source flow/scripts/load.tcl
source flow/scripts/scan.tcl

proc cut_rows_across {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {($x1 - $left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$left + (($x2 - $left + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

set netlist build/pdc_slice/synth/1_2_yosys.v
read_verilog $netlist
link_design pdc_slice

# OUTLINE
# The core is 1700 sites by 793 rows and stands one row clear of the north
# and south edges, because rails on the die edge lose their vias.
set width 91.800
set height 214.650
set row_height 0.270
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]"
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops $netlist

# MACROS
# Every fakeram pin is on the west side of the master. The north row faces
# ctx0 (MY) and ctx1 (R0) across one channel, and the tag (MY) has its own
# channel to the east. The south row is the north pair flipped about x, so
# read data of all four context macros lies next to the middle band. Their
# address and control pins lie at the outer ends, joined by a 4 um corridor
# of rows along the north and south edges, because horizontal tracks stop
# at the macros. North macros sit on a 0.048 um pitch and flipped ones half
# a pitch off it, which puts every M4 pin on an M4 track.
set block [ord::get_db_block]
set macro_width 16.720
set macro_height 84.000
set pair_channel 16.004
set west_strip 8.046
set edge_corridor 4.0
set core_top [expr {$height - $row_height}]
set north_y [expr {floor(($core_top - $edge_corridor - $macro_height) / 0.048) * 0.048}]
set south_y [expr {0.024 + ceil(($row_height + $edge_corridor - 0.024) / 0.048) * 0.048}]

set column_west $west_strip
set column_east [expr {$west_strip + $macro_width + $pair_channel}]
set column_tag [expr {$column_east + $macro_width + 0.020}]

set macro_sites [list \
  u_ctx0.u_macro $column_west $north_y MY \
  u_ctx1.u_macro $column_east $north_y R0 \
  u_tag.u_macro  $column_tag  $north_y MY \
  u_ctx2.u_macro $column_west $south_y R180 \
  u_ctx3.u_macro $column_east $south_y MX]

foreach {name x y orientation} $macro_sites {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeram_256x128"} {
    utl::error FLW 2 "no fakeram_256x128 instance $name"
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 5} {
  utl::error FLW 3 "expected five macros, found $macro_count"
}

# CHANNELS
# The macro pins leave through the channels on M3 and M5, and rows are
# removed there so that the channels stay free of cells. Logic left at the
# far end of a channel had to reach the next channel across the macros,
# where no horizontal track is free.
set tag_channel 8.0
set channels [list \
  [expr {$column_west + $macro_width}] $north_y $column_east [expr {$north_y + $macro_height}] \
  [expr {$column_west + $macro_width}] $south_y $column_east [expr {$south_y + $macro_height}] \
  [expr {$column_tag + $macro_width}] $north_y [expr {$column_tag + $macro_width + $tag_channel}] [expr {$north_y + $macro_height}]]

foreach {x1 y1 x2 y2} $channels {
  cut_rows_across $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# ROWS AND TAPS
# Rows stop 2 um from every macro, which leaves room for pin access. The
# slice takes the top's tap master, TAPCELL_ASAP7_75t_R, so that one tap
# cell serves the whole hierarchy: with TAPCELL_ASAP7_75t_L here, sign-off's
# n-well item at the top found 2,208 of the slices' n-wells without a tap,
# though the slice's own run passed them (runs/lvs_wells.rst).
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

# PINS
# Lanes cross the slice straight, so each east pin takes the height of its
# west partner. From the bottom: request lane B, request lane A, ring, scan
# and controls, response lane A, response lane B. Pins sit on every second
# M4 track with thirty tracks between groups, centred on the middle band.
# Only the band lets a net cross the macro columns, and on every third
# track the lane B pins reached 50 um below it, beside the south macros,
# where global route overflowed over the macros.
set pin_pitch 0.096
set pin_half 0.096
set group_gap 1.440
set track_offset 0.012
set track_pitch 0.048
set band_centre [expr {($south_y + $macro_height + $north_y) / 2}]

set pin_groups {}
lappend pin_groups [list w_req_b e_req_b 134]
lappend pin_groups [list w_req_a e_req_a 134]
set middle_pairs {{w_ring_valid e_ring_valid}}
for {set i 0} {$i < 16} {incr i} {
  lappend middle_pairs [list "w_ring_data\[$i\]" "e_ring_data\[$i\]"]
}
for {set i 0} {$i < 8} {incr i} {
  lappend middle_pairs [list "w_scan_in\[$i\]" "e_scan_out\[$i\]"]
}
foreach name {clk ring_clk w_rst_n w_ring_rst_n w_pos[0] w_pos[1] scan_en test_mode} {
  lappend middle_pairs [list $name {}]
}
lappend pin_groups [list middle $middle_pairs]
lappend pin_groups [list w_rsp_a e_rsp_a 128]
lappend pin_groups [list w_rsp_b e_rsp_b 128]

set rows {}
foreach group $pin_groups {
  if {[lindex $group 0] eq "middle"} {
    lappend rows {*}[lindex $group 1]
  } else {
    lassign $group west east count
    for {set i 0} {$i < $count} {incr i} {
      lappend rows [list "$west\[$i\]" "$east\[$i\]"]
    }
  }
  lappend rows gap
}
set rows [lrange $rows 0 end-1]

set span 0.0
foreach row $rows {
  set span [expr {$span + ($row eq "gap" ? $group_gap : $pin_pitch)}]
}
set y_start [expr {$band_centre - $span / 2}]
set y_start [expr {$track_offset + ceil(($y_start - $track_offset) / $track_pitch) * $track_pitch}]

set y $y_start
foreach row $rows {
  if {$row eq "gap"} {
    set y [expr {$y + $group_gap}]
    continue
  }
  lassign $row west east
  place_pin -pin_name $west -layer M4 -location "$pin_half $y" -pin_size {0.192 0.024} -placed_status
  if {$east ne ""} {
    place_pin -pin_name $east -layer M4 -location "[expr {$width - $pin_half}] $y" -pin_size {0.192 0.024} -placed_status
  }
  set y [expr {$y + $pin_pitch}]
}

# POWER GRID
source flow/scripts/pdn.tcl

write_db build/pdc_slice/2_floorplan.odb
