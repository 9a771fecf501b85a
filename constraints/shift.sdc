# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# The 60 ps skew allowance is carried as setup uncertainty until the tree exists.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 25 [get_clocks clk]
} else {
  set_clock_uncertainty -setup [expr {25 + 60}] [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift mode is defined by the scan enable held high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port has the 300 ps chain budget in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ALL PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
