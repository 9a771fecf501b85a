include = "signoff/helike_sc_eco1.limits.toml"
design = "build/helike_sc_eco1/design.json"
patience = 3

[files]
synth = "build/helike_sc_eco1/synth.v"
def = "build/helike_sc_eco1/final.def"
gds = "build/helike_sc_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = "models/fakeram_256x128.sv"

[[macro]]
name = "fakeregfile_128x64"
model = "models/fakeregfile_128x64.sv"

[[macro]]
name = "fakeram7_256x32"
model = "models/fakeram7_256x32.sv"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the layout flow; the RTL ties scan_out low"

# ECO
[frozen]
start = "build/helike_sc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "F1 changes the function, so the logic differs; with no spare cells in release 1.1 the patch gate takes filler sites, so the base layers change"

# The ECO's own bounds, set from its first run (runs/r16_eco.rst)
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
