# CLOCKS
set core_period 1176
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Test mode only bypasses the reset synchronizers and disables the macros.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# REQUEST AND RESPONSE PORTS
# Flat timing names its own reference, since the mean here would count the
# slices' registers when the row is timed whole.
if {[info exists ::flat_port_reference]} {
  set core_arrival [$::flat_port_reference clk]
} else {
  set core_arrival [at_mean_arrival clk]
}
set request_inputs [get_ports {req_rx_valid req_rx_data[*] req_tx_valid req_tx_data[*]}]
set request_outputs [get_ports {req_rx_ready req_tx_ready}]
set response_outputs [get_ports {rsp_a_valid rsp_a_data[*] rsp_b_valid rsp_b_data[*]}]

set_input_delay {*}$core_arrival -max 470 $request_inputs
set_input_delay {*}$core_arrival -min 0 $request_inputs
set_output_delay {*}$core_arrival -max 470 $request_outputs
set_output_delay {*}$core_arrival -min 0 $request_outputs
set_output_delay {*}$core_arrival -max 590 $response_outputs
set_output_delay {*}$core_arrival -min 0 $response_outputs

# REGISTER RING PORTS
if {[info exists ::flat_port_reference]} {
  set ring_arrival [$::flat_port_reference ring_clk]
} else {
  set ring_arrival [at_mean_arrival ring_clk]
}
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

set_input_delay {*}$ring_arrival -max 4500 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]
set core_scan_delay [expr {0.4 * $core_period}]
set ring_scan_delay [expr {0.4 * $ring_period}]

set_input_delay {*}$core_arrival -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]
# scan_en and test_mode are static in use. They are timed against clk alone,
# so their paths into ring_clk flops fall under the crossing bound below.
set_input_delay {*}$core_arrival -max $core_scan_delay $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls

# ASYNCHRONOUS RESETS
# rst_n only sets and clears the core reset synchronizer, which releases it
# on clk. The zero input delay only gives it a clock. Its wire is bounded to
# one core period instead, and an asynchronous assertion has no hold check.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise only reaches the ring reset synchronizer, released on
# ring_clk, so its bound is one ring period.
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The ring node holds its address, data
# and read data stable while the handshake passes through two-flop
# synchronizers, so each crossing only needs to settle within one core
# period. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
