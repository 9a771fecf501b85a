read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps have no signal pins and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
