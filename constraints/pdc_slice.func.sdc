# CLOCKS
set core_period 1176
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# test_mode only disables the macros' chip enables for capture cycles.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
# Every output drives a neighbour's input pin across the 10 um channel.
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM view is typical only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# LANES AND CORE CONTROL ON CLK
# Input and output delays of one lane add up to the period, which leaves the
# channel and the skew between neighbouring slices the same 35 ps as the
# setup uncertainty. A response enters through the injection select, so the
# response lanes give their east inputs the larger share.
set core_arrival [at_mean_arrival clk]
set lane_budget 588
set response_in_budget 540
set response_out_budget [expr {$core_period - $response_in_budget}]
set lane_inputs [get_ports {w_req_a[*] w_req_b[*] w_rst_n}]
set lane_outputs [get_ports {e_req_a[*] e_req_b[*]}]
set response_inputs [get_ports {e_rsp_a[*] e_rsp_b[*]}]
set response_outputs [get_ports {w_rsp_a[*] w_rsp_b[*]}]

set_input_delay {*}$core_arrival -max $lane_budget $lane_inputs
set_input_delay {*}$core_arrival -min 0 $lane_inputs
set_output_delay {*}$core_arrival -max $lane_budget $lane_outputs
set_output_delay {*}$core_arrival -min 0 $lane_outputs
set_input_delay {*}$core_arrival -max $response_in_budget $response_inputs
set_input_delay {*}$core_arrival -min 0 $response_inputs
set_output_delay {*}$core_arrival -max $response_out_budget $response_outputs
set_output_delay {*}$core_arrival -min 0 $response_outputs

# REGISTER RING ON RING_CLK
set ring_arrival [at_mean_arrival ring_clk]
set ring_budget 5000
set ring_inputs [get_ports {w_ring_valid w_ring_data[*] w_ring_rst_n}]
set ring_outputs [get_ports {e_ring_valid e_ring_data[*]}]

set_input_delay {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 ring_clk flops. The functional
# mode times the chain hops at the functional periods as well, because the
# last flop of a chain also drives functional logic.
set core_scan_inputs [get_ports {w_scan_in[0] w_scan_in[1] w_scan_in[2] w_scan_in[3] w_scan_in[4] w_scan_in[5] w_scan_in[6]}]
set core_scan_outputs [get_ports {e_scan_out[0] e_scan_out[1] e_scan_out[2] e_scan_out[3] e_scan_out[4] e_scan_out[5] e_scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_arrival -max $lane_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $lane_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$ring_arrival -max $ring_budget [get_ports {w_scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {w_scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_budget [get_ports {e_scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {e_scan_out[7]}]
set_input_delay {*}$core_arrival -max $lane_budget $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls
set_input_delay {*}$ring_arrival -max $ring_budget -add_delay $test_controls
set_input_delay {*}$ring_arrival -min 0 -add_delay $test_controls

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The ring node holds address, data and
# read data stable while its handshake passes two-flop synchronizers, so
# every crossing must only settle within one core period. Hold has no
# meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# STATIC POSITION
# w_pos is tied at the top and never switches, so it arrives at the edge.
# Its paths, which also reach ring_clk flops through the node number, are
# bounded to one core period instead of a clocked check, and it has no hold
# to meet.
set_input_delay {*}$core_arrival 0 [get_ports {w_pos[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {w_pos[*]}] $core_period
set_false_path -hold -from [get_ports {w_pos[*]}]
