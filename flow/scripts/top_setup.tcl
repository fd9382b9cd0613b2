set platform_dir $::env(PLATFORM_DIR)
set slice_views $::env(SLICE_ABSTRACT)
set build_dir $::env(TOP_BUILD)

# CORNERS
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $slice_views/pdc_slice.$corner.lib
  # The platform SRAM views are typical only, so one view serves both
  # corners and the constraints give it the larger derate.
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# DESIGN
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_2048x39.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $slice_views/pdc_slice.lef
  read_verilog $stage_input
  link_design pdc_cache
}
read_sdc $::env(PROJECT_ROOT)/constraints/pdc_cache.func.sdc

# PARASITICS
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# FANOUT
# Repair judges a net on its Steiner estimate. The scan-enable nets of
# u_reclaim came out with 100 loads inside 10 x 24 um, strung pin to pin on
# M2, and read 512.7 ps of slew at SS once extracted, against 320 ps, where
# the estimate had them within the limit. Repair therefore splits any net
# of more than 32 loads. This is a flow setting; the constraints hold none.
set_max_fanout 32 [current_design]
set db [ord::get_db]
set block [ord::get_db_block]

# LEGALIZATION
# Repair can upsize the fixed repeaters in the channels onto their
# neighbours. They are released for the legalizer, which keeps them inside
# the channel region, and fixed again.
#
# Hold repair can also buffer a ring net between two neighbouring slices at
# its middle, which lies in the channel. The fence keeps such a buffer out,
# and the nearest free row is then a slice width away, so it joins the
# channel region instead.
proc legalize {} {
  set block [ord::get_db_block]
  set channel_group [$block findGroup channels]
  set channel_boxes [[$channel_group getRegion] getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $channel_boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        puts "channel cell added: [$inst getName]"
        $channel_group addInst $inst
        break
      }
    }
  }
  set channel_cells [$channel_group getInsts]
  foreach inst $channel_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {80 80}
  foreach inst $channel_cells {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}
