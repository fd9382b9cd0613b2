# Case analysis holds scan_en and test_mode constant, and a constant net is
# never buffered, so repair_design runs with them free and scan_en gets its
# buffer tree. Timing and hold repair run with them held again, as in
# sign-off's func mode, because the shift hops would otherwise take a hold
# buffer each. Their ring_clk delay would bound them at 5 ns into clk flops
# while free, so that launch is cut.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
