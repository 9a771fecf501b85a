kind = "block"
kit = "asap7"
cells = 69300                  # ceiling of 1.5 x 69,300, twice the estimate of 52,000 cells at four lanes

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeram7_256x32 = 0.8

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851              # 1.175 GHz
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
figure = "bench_sustained_rate_pct"   # FIGURE sustained_rate_pct from the workload run, against 8 pixels per 24 cycles at four lanes
min = 95.0
