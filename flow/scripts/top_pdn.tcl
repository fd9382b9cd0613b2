set stage_input $::env(TOP_BUILD)/2_1_floorplan.odb
source [file join [file dirname [info script]] top_setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 3.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice takes its supply on its own M5 straps. Via stacks join them to
# the M8 straps above, and M6 and M7 over the slices are left for signals.
define_pdn_grid -name slices -macro -cells pdc_slice \
  -voltage_domains CORE -halo {0 0 0 0} -obstructions {M5 M6 M7}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

# MEMORIES
# The SRAMs have their supply on M4 rails, joined by the M5 straps above.
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build_dir/2_2_pdn.odb
