include = "signoff/helike_sc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/helike_sc/synth.v"
def = "build/helike_sc/final.def"
gds = "build/helike_sc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "851" }     # the specification's 1.175 GHz grade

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
