# CLOCK
# One body serves both speed grades, whose one difference is the period at SS in ps, given by the environment
# variable CLOCK_PERIOD_PS: 851 for the specification's 1.175 GHz grade, 800 for the 1.25 GHz grade. Port
# budgets below are absolute, so a port path loses the whole difference at the faster grade.
if {![info exists ::env(CLOCK_PERIOD_PS)] || ![string is double -strict $::env(CLOCK_PERIOD_PS)]} {
  error "constraints/func.sdc: CLOCK_PERIOD_PS must give the clock period in ps (851 or 800)"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]

# Until the tree exists, the skew that it is built to (39 ps at SS) is carried as setup uncertainty, so that placed
# slack already pays for it. The 60 ps limit, carried at 800 ps, drew repairs at placement that the routed tree
# did not need.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 25 [get_clocks clk]
} else {
  set_clock_uncertainty -setup [expr {25 + 39}] [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low. The layout flow sets ::scan_en_free to time it as data instead,
# so that scan_en gets a buffer tree and the shift paths get hold repair in the same session.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow alone times scan_en as data. It switches only in scan shift, whose period is 10 ns, and in
  # functional mode it is held low, as sign-off's two modes time it. So its setup gets the whole periods that
  # fit in 10 ns and its hold stays on the same edge; at the functional period, its paths to the clock gates'
  # test enables, which are clocked early in the tree, drew a repair of 20,000 gates at 800 ps.
  set shift_periods [expr {int(10000 / $::env(CLOCK_PERIOD_PS))}]
  set_multicycle_path -setup $shift_periods -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$shift_periods - 1}] -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid pix_first pix_last pix_mask[*] pix_data[*]}]
set_input_delay {*}$outside -max 380 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 380 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# RESULT OUTPUT
set result_outputs [get_ports {res_valid res_last res_kill[*] res_data[*]}]
set_output_delay {*}$outside -max 425 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 425 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# CONFIGURATION CHAIN
set chain_inputs [get_ports {cfg_in_valid cfg_in_first cfg_in_data[*] cfg_out_ready}]
set chain_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_first cfg_out_data[*]}]
set_input_delay {*}$outside -max 300 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 300 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# SCAN
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# RESET, TEST AND STRAP
set static_inputs [get_ports {rst_n scan_en cfg_id[*]}]
set_input_delay {*}$outside -max 300 $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs
