kind = "block"
kit = "asap7"
cells = 113000                 # ceiling of 1.5 x 113,000, twice the planned 85,000 cells at eight lanes

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.6     # the specification's 1.5 mW at 1.175 GHz, scaled to 1.25 GHz
macro_mw.fakeregfile_128x64 = 0.86  # 0.8 mW scaled to 1.25 GHz, rounded up
macro_mw.fakeram7_256x32 = 0.86    # 0.8 mW scaled to 1.25 GHz, rounded up

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800              # 1.25 GHz speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on the same pin
uncertainty_ns = [0.008, 0.025]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "*"                     # reset, scan enable and straps are held to the chain budget
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_sustained_rate_pct"   # FIGURE sustained_rate_pct from the workload run
min = 95.0

# OUTLINE
[[goal]]
figure = "die_area_um2"               # the base grade's frozen outline, 167.076 x 267.300 um, since the array abuts identical footprints
min = 44659.0
max = 44660.0
