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
