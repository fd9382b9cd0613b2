# CLOCKS
# Both clocks shift at 100 MHz.
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# MODE
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode keeps the macros disabled, so shifting writes no memory.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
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

# PORTS ON CLK
# Every hop to a neighbour gets half the shift period on each side.
set core_arrival [at_mean_arrival clk]
set shift_budget 5000
set core_inputs [get_ports {w_req_a[*] w_req_b[*] e_rsp_a[*] e_rsp_b[*] w_rst_n w_scan_in[0] w_scan_in[1] w_scan_in[2] w_scan_in[3] w_scan_in[4] w_scan_in[5] w_scan_in[6]}]
set core_outputs [get_ports {e_req_a[*] e_req_b[*] w_rsp_a[*] w_rsp_b[*] e_scan_out[0] e_scan_out[1] e_scan_out[2] e_scan_out[3] e_scan_out[4] e_scan_out[5] e_scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_arrival -max $shift_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $shift_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$core_arrival -max $shift_budget $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls

# PORTS ON RING_CLK
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {w_ring_valid w_ring_data[*] w_ring_rst_n w_scan_in[7]}]
set ring_outputs [get_ports {e_ring_valid e_ring_data[*] e_scan_out[7]}]

set_input_delay {*}$ring_arrival -max $shift_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $shift_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
set_input_delay {*}$ring_arrival -max $shift_budget -add_delay $test_controls
set_input_delay {*}$ring_arrival -min 0 -add_delay $test_controls

# CLOCK CROSSINGS
# Every chain stays in one clock, so no scan data crosses between clk and
# ring_clk. The functional crossings keep their functional bound of one
# core period, and hold has no meaning between the unrelated clocks.
set crossing_bound 1176
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# STATIC POSITION
# w_pos is tied at the top and never switches, so it arrives at the edge.
# Its paths keep the functional bound of one core period, and it has no
# hold to meet.
set_input_delay {*}$core_arrival 0 [get_ports {w_pos[*]}]
set_max_delay -ignore_clock_latency -from [get_ports {w_pos[*]}] $crossing_bound
set_false_path -hold -from [get_ports {w_pos[*]}]
