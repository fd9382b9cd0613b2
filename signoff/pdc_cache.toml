include = "signoff/pdc_cache.limits.toml"
design = "designs/pdc_cache.json"

[files]
synth = "build/pdc_cache/synth/1_2_yosys.v"
odb = "build/pdc_cache/final.odb"
gds = "build/pdc_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdc_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_cache.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "pdc_slice"
lef = "build/pdc_slice/abstract/pdc_slice.lef"
gds = "build/pdc_slice/final.gds"
lib = { slow = "build/pdc_slice/abstract/pdc_slice.slow.lib", typical = "build/pdc_slice/abstract/pdc_slice.typical.lib", fast = "build/pdc_slice/abstract/pdc_slice.fast.lib" }
