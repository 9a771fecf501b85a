# The block's timing views are written from this file. It holds no driving cell, load, derate or port delay,
# because the top applies its own, and a driving cell on clk would be counted into every arc of the views.

# CLOCK
create_clock -name clk -period 851 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
