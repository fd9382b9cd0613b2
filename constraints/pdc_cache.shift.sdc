# CLOCKS
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Shift mode holds every flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and disables the macros.
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
# Flat timing names its own reference, since the mean here would count the
# slices' registers when the row is timed whole.
if {[info exists ::flat_port_reference]} {
  set core_arrival [$::flat_port_reference clk]
} else {
  set core_arrival [at_mean_arrival clk]
}
set port_delay [expr {0.4 * $shift_period}]
set core_inputs [get_ports {req_rx_valid req_rx_data[*] req_tx_valid req_tx_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {req_rx_ready req_tx_ready rsp_a_valid rsp_a_data[*] rsp_b_valid rsp_b_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_arrival -max $port_delay $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_delay $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# RING PORTS
if {[info exists ::flat_port_reference]} {
  set ring_arrival [$::flat_port_reference ring_clk]
} else {
  set ring_arrival [at_mean_arrival ring_clk]
}
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[7]}]

set_input_delay {*}$ring_arrival -max $port_delay $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $port_delay $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# TEST CONTROLS
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_arrival -max $port_delay $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls

# ASYNCHRONOUS RESETS
# In test mode rst_n bypasses its synchronizer and reaches the core reset
# register directly. It stays asynchronous to the tester's clocks, so its
# wire is bounded to one functional core period and hold is not checked.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches the ring reset register the same way, bounded to one
# ring period.
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $shift_period
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The two shift clocks stay asynchronous, since no chain crosses between
# them. The functional crossings keep the bound of the func mode, one core
# period, and hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
