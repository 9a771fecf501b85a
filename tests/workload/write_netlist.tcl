read_db $::env(LAYOUT_DB)

# Tap cells stay, as in the routed netlist, since the power breakdown finds every cell of the table in it.
write_verilog -remove_cells {FILLER*} $::env(NETLIST)
