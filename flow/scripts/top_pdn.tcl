set stage_input $::env(TOP_BUILD)/2_1_floorplan.odb
source [file join [file dirname [info script]] top_setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICES AND BUMP GRID
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdc_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set first_slice [lindex $slices 0]
set slice_x [ord::dbu_to_microns [[$first_slice getBBox] xMin]]
set slice_y [ord::dbu_to_microns [[$first_slice getBBox] yMin]]
set slice_width [ord::dbu_to_microns [expr {[[$first_slice getBBox] xMax] - [[$first_slice getBBox] xMin]}]]
set slice_pitch [expr {[ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMin]] - $slice_x}]

# Sign-off draws a slice's current at the middle of its M5 straps, which is
# the middle of the VDD and VSS pin rectangles.
set pin_middles {}
foreach net_name {VDD VSS} {
  foreach mpin [[[$first_slice getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pin_middles [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set slice_middle [expr {$slice_y + [ord::dbu_to_microns [expr {round(([tcl::mathfunc::min {*}$pin_middles] + [tcl::mathfunc::max {*}$pin_middles]) / 2.0)}]]}]

# The chip's bumps stand on a square grid for each rail at half the slice
# pitch (50.112 um on the current outline), with VDD and VSS alternating
# along each row. One row runs on
# the slices' middle line, and the VDD bumps of each slice stand symmetric
# about its middle.
set bump_pitch [expr {$slice_pitch / 2}]
set first_vdd_bump_x [expr {$slice_x + ($slice_width - $bump_pitch) / 2}]
puts [format "bump rows at %.3f + k * %.3f um, VDD columns at %.3f + k * %.3f um, VSS columns %.3f um east of them" \
  $slice_middle $bump_pitch $first_vdd_bump_x $bump_pitch [expr {$bump_pitch / 2}]]

# TOP REGION AND CHANNELS
# M5 straps at the stock pitch reach every channel row. M6 and M7 stay off
# the slices, which the slice grid below marks as obstructions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At the stock offset of 0.3 um the first strap began where the port pins
# end, and its via stacks left 76 ports no way out on M4. At 0.8 um the
# first pair stands 0.5 um clear of the pins and at least 1.1 um from every
# slice edge.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.8
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# WHOLE DIE
# Nine strap pairs to a bump pitch on both layers. An M8 pair straddles the
# slices' middle line with 0.5 um to spare each side, and every bump is
# centred on an M9 strap of its own rail. The two straps of a pair stand
# 1.0 um apart, the deck's M8.S.8 spacing beside edges of 1 um or longer.
set strap_width 1.6
set m8_pair_gap 1.0
set strap_pitch [expr {$bump_pitch / 9}]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m8_offset [expr {fmod($slice_middle - ($strap_width + $m8_pair_gap) / 2 - $core_y, $strap_pitch)}]
set m9_offset [expr {fmod($first_vdd_bump_x - $core_x, $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $m8_pair_gap -pitch $strap_pitch \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice takes its supply on its own M5 straps, and M6 and M7 over the
# slices are left for signals. pdngen needs a shape in this grid, so it joins
# M5 to M8 with its own arrays, which are replaced below.
define_pdn_grid -name slices -macro -cells pdc_slice \
  -voltage_domains CORE -halo {0 0 0 0} -obstructions {M5 M6 M7}
add_pdn_connect -grid slices -layers {M5 M8}

# MEMORIES
# The SRAMs have their supply on M4 rails, joined by the M5 straps above.
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# SLICE JOINS
# pdngen builds one via array per crossing, whose M6 pad takes the height of
# the M8 strap and breaks the deck's 640 nm limit on M6, and whose M7 pad
# leaves the end cuts of V7 unenclosed. Each crossing gets three stacks
# instead, of 6 x 2 cuts on a 78 nm pitch, with 0.132 x 0.444 um pads that
# enclose every cut by 11 nm. The outer pads end at the edges of the M8
# strap, so the cuts come as close as they can to the slices' middle line.
proc via_box {via layer_name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbBox_create $via $layer $x0 $y0 $x1 $y1
}

proc join_via {name lower cut upper cut_width cut_height column_centres} {
  set via [odb::dbVia_create [ord::get_db_block] $name]
  if {$lower eq "M5"} {
    via_box $via $lower -60 -222 60 222
  } else {
    via_box $via $lower -66 -222 66 222
  }
  via_box $via $upper -66 -222 66 222
  foreach x $column_centres {
    foreach y {-195 -117 -39 39 117 195} {
      via_box $via $cut [expr {$x - $cut_width / 2}] [expr {$y - $cut_height / 2}] \
        [expr {$x + $cut_width / 2}] [expr {$y + $cut_height / 2}]
    }
  }
  return $via
}

# V5 is 24 nm wide and must sit inside the 120 nm slice strap, so its
# columns stand closer than those of V6 and V7.
set join_vias [list \
  [join_via slice_join_m5_m6 M5 V5 M6 24 32 {-29 29}] \
  [join_via slice_join_m6_m7 M6 V6 M7 32 32 {-39 39}] \
  [join_via slice_join_m7_m8 M7 V7 M8 32 32 {-39 39}]]
set stack_offsets {-578 0 578}

# Only pdngen's joins and their M5 to M7 pieces are replaced. The top's M5
# straps also leave short stubs inside each slice's south edge, which join
# nothing and go too. The vias between M8 and M9 over the slices stay.
set slice_boxes [lmap slice $slices {$slice getBBox}]
proc pdngen_join {box} {
  global slice_boxes
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} {
      return 0
    }
    lassign [$box getViaXY] x y
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach slice_box $slice_boxes {
    if {$x > [$slice_box xMin] && $x < [$slice_box xMax] && $y > [$slice_box yMin] && $y < [$slice_box yMax]} {
      return 1
    }
  }
  return 0
}

set m5 [[ord::get_db_tech] findLayer M5]
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_rows {}
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || [$layer getName] in {M5 M6 M7}} {
        if {[pdngen_join $box]} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {$layer eq $m8} {
        lappend strap_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set join_wire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach slice $slices {
    set origin [$slice getOrigin]
    foreach mpin [[[$slice getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m5} {
          continue
        }
        set x [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}]
        set pin_low [expr {[lindex $origin 1] + [$box yMin]}]
        set pin_high [expr {[lindex $origin 1] + [$box yMax]}]
        foreach row $strap_rows {
          lassign $row west east low high
          if {$x < $west || $x > $east || $low < $pin_low || $high > $pin_high} {
            continue
          }
          set y [expr {($low + $high) / 2}]
          foreach offset $stack_offsets {
            foreach via $join_vias {
              odb::dbSBox_create $join_wire $via $x [expr {$y + $offset}] STRIPE
            }
          }
          incr stacks
        }
      }
    }
  }
  puts "$net_name: $removed pdngen shapes over the slices replaced, $stacks slice strap crossings joined"
}

# FEED POINTS FOR SIGN-OFF
# Each bump lands on the rail's M9 straps under its 16 um pad, three straps
# wide. Sign-off's drop analysis reads these points from the committed copy
# of this file, which must equal the one written here.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set first_row [expr {$slice_middle - floor($slice_middle / $bump_pitch) * $bump_pitch}]
file mkdir $build_dir/reports
set sources [open $build_dir/reports/power_sources.toml w]
puts $sources "# Generated by flow/scripts/top_pdn.tcl from the top's grid. Copy it to"
puts $sources "# signoff/pdc_cache.power.toml with make cache-power-sources."
puts $sources "\[power\]"
foreach {net_name column_shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set first_column [expr {$first_vdd_bump_x + $column_shift}]
  set first_column [expr {$first_column - floor($first_column / $bump_pitch) * $bump_pitch}]
  set points {}
  for {set x $first_column} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_row} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach step {-1 0 1} {
        set strap_x [expr {$x + $step * $strap_pitch}]
        if {$strap_x >= 0 && $strap_x <= $die_width} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \["
  puts $sources "  [join $points ",\n  "]"
  puts $sources "\]"
}
close $sources

write_db $build_dir/2_2_pdn.odb
