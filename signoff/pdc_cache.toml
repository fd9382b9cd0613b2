include = "signoff/pdc_cache.limits.toml"
design = "designs/pdc_cache.json"

[files]
synth = "build/pdc_cache/synth/1_2_yosys.v"
odb = "build/pdc_cache/final.odb"
gds = "build/pdc_cache/final.gds"
