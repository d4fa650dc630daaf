# Grand-product unit sign-off after a metal-only ECO

include = "signoff/pgu.limits.toml"
design = "$eco/design.json"
patience = 3

# ECO folder and its base; make signoff_eco passes both
[vars]
eco = "build/eco"
base = "build/flow"

# The patched RTL's netlist and the layout after the ECO
[files]
synth = "$eco/synth/synth.v"
def = "$eco/flow/eco_spare.def"
gds = "$eco/flow/pgu.gds"

# The base's routed layout, rebuilt from the frozen sources
# Each ECO lists the cells that it renames. Release 1.3 listed spare_egress_0_2_sdfhx1_0 and
# u_egress.product_start$_DFFE_PP_, because the spare flop took the new register's name and the clock tree then
# showed the same leaf under both names.
[frozen]
start = "$base/eco_route.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = []

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/pgu_func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/pgu_shift.sdc"]

# Slot memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en at 0"

# Workload activity for power and drop
[power]
workload = "test=workload"
mode = "func"

# Canonical words leave bit 31 of each egress word at 0
[[allow]]
what = "constant_output"
names = ["egress_tdata[31]", "egress_tdata[63]", "egress_tdata[95]", "egress_tdata[127]"]
reason = "every egress word is a canonical field element below p < 2^31, so its top bit is always 0"

# The ECO's own targets: a change in metal alone, on few nets
# A spare flop that takes a new register's name counts once as removed and once as added.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
