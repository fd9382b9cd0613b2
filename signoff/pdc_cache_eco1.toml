include = ["signoff/pdc_cache.limits.toml", "signoff/pdc_cache.power.toml"]
name = "pdc_cache_eco1"
design = "designs/pdc_cache_eco1.json"

[vars]
slice_views = "build/pdc_slice/abstract"

[files]
synth = "build/eco1/synth/1_2_yosys.v"
odb = "build/pdc_cache_eco1/final.odb"
gds = "build/pdc_cache_eco1/final.gds"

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
lef = "$slice_views/pdc_slice.lef"
gds = "build/pdc_slice/final.gds"
lib = { slow = "$slice_views/pdc_slice.slow.lib", typical = "$slice_views/pdc_slice.typical.lib", fast = "$slice_views/pdc_slice.fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis, and the top's flops are stitched after placement between the return from the last slice and scan_out"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset port straight through for scan control"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n"]
modes = ["func"]
reason = "the distributed core reset enters the top's ring node through the node's own two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_node.acknowledge"]
reason = "four-phase handshake of the top's ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.reg_address", "u_ring.u_node.reg_write", "u_ring.u_node.reg_write_data"]
reason = "held in ring-domain flops while the request is high, used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.hold_data", "u_ring.u_node.hold_error"]
reason = "held in clk-domain flops while the acknowledge is high, taken only after the synchronized acknowledge"

# The bump feed points are generated with the top's grid.
[[rebuilt]]
committed = "signoff/pdc_cache.power.toml"
built = "build/pdc_cache/reports/power_sources.toml"

# ECO 1
# The release top is the start. The new gates go into free sites of its
# final database, and no cell of it moves. The bounds follow from the logic
# difference, as the ECO's run record derives them.
[frozen]
start = "build/pdc_cache/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the signed-off top, which keeps its pins, outline, placement and clock tree"

[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
