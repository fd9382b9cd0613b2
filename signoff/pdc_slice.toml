include = "signoff/pdc_slice.limits.toml"
design = "designs/pdc_slice.json"

[files]
synth = "build/pdc_slice/synth/1_2_yosys.v"
odb = "build/pdc_slice/final.odb"
gds = "build/pdc_slice/final.gds"
