include = "signoff/pdc_slice.limits.toml"
design = "designs/pdc_slice.json"

[files]
synth = "build/pdc_slice/synth/1_2_yosys.v"
odb = "build/pdc_slice/final.odb"
gds = "build/pdc_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pdc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_slice.shift.sdc"]

[[timing.port]]
name = ["e_rsp_a*", "e_rsp_b*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["w_rsp_a*", "w_rsp_b*"]
modes = ["func"]
output_ns = [0.0, 0.636]

[[timing.port]]
name = ["w_ring_valid", "w_ring_data*", "w_ring_rst_n", "w_scan_in[7]", "e_ring_valid", "e_ring_data*", "e_scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["w_scan_in*", "e_scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "core_rst_n"]
reason = "four-phase handshake of the ring node, and the core reset seen from the ring side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_address", "u_ring_node.reg_write", "u_ring_node.reg_write_data"]
reason = "held in ring-domain flops while the request is high, used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data", "u_ring_node.hold_error"]
reason = "held in clk-domain flops while the acknowledge is high, taken only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["w_pos"]
reason = "the slice position is tied at the top"

[[extra_bench]]
top = "pdc_slice_lanes_tb"
files = ["tb/pdc_slice_lanes_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=inject_lanes"]
