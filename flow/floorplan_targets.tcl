# DATABASES
set slice_database build/pdc_slice/3_2_place.odb
set cache_database build/pdc_cache/3_2_place.odb

# SLICE
# Cells, taps and macros over the core after placement. The specification
# starts the slice at 53%, which we hold to half a point.
set slice_utilization_pct 53.0
set slice_utilization_tolerance_pct 0.5
set slice_macro_halo_um 2.0
set slice_macro_orientations {
  u_ctx0.u_macro MY
  u_ctx1.u_macro R0
  u_tag.u_macro  MY
  u_ctx2.u_macro R180
  u_ctx3.u_macro MX
}
# Each south macro stands below the north macro it is flipped from.
set slice_flipped_pairs {
  u_ctx0.u_macro u_ctx2.u_macro
  u_ctx1.u_macro u_ctx3.u_macro
}
set slice_west_pins {clk ring_clk scan_en test_mode w_*}
set slice_east_pins {e_*}
set slice_level_pairs {
  w_req_a      e_req_a
  w_req_b      e_req_b
  w_rsp_a      e_rsp_a
  w_rsp_b      e_rsp_b
  w_ring_valid e_ring_valid
  w_ring_data  e_ring_data
  w_scan_in    e_scan_out
}
set slice_top_layer M5

# TOP
set cache_macro_halo_um 1.08
set cache_macro_orientations {
  u_revmap0.u_macro R0
  u_revmap1.u_macro R0
  u_freemap.u_macro R0
}
set cache_slices {u_slice0 u_slice1 u_slice2 u_slice3}
set cache_channel_max_um 10.0
# Only taps, ties and the named repeaters may stand in a channel.
set cache_channel_cells {TAPCELL_* TIE*}
set cache_channel_names {channel* return*}
set cache_pin_groups {
  receive   {req_rx_*}
  transmit  {req_tx_*}
  clocks    {clk rst_n ring_clk ring_rst_n}
  responses {rsp_*}
  ring      {ring_in_* ring_out_*}
  test      {scan_en test_mode scan_in* scan_out*}
}
set cache_top_layer M7
set cache_supply_layers {M8 M9}
# Over a slice the top's M6 and M7 supply shapes are via landings only.
set cache_landing_max_um 2.0

# SCAN
set scan_chain_clocks {clk clk clk clk clk clk clk ring_clk}
set scan_balance_pct 5.0
