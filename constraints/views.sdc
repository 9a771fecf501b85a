# The block's timing views are written from this file. It holds no driving cell, load, derate or port delay,
# because the top applies its own, and a driving cell on clk would be counted into every arc of the views.

# CLOCK
# The period is the speed grade's, in ps, as for constraints/func.sdc.
if {![info exists ::env(CLOCK_PERIOD_PS)] || ![string is double -strict $::env(CLOCK_PERIOD_PS)]} {
  error "constraints/views.sdc: CLOCK_PERIOD_PS must give the clock period in ps (851 or 800)"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
