source flow/settings.tcl
source flow/settings_back.tcl
source flow/vt_recovery.tcl

read_db $build_dir/eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS
# The ECO stage chose them on its extraction (flow/vt_recovery.tcl); only cells change, no wire.
apply_vt_swaps $build_dir/vt_swaps.txt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_design_area
report_corner_timing final
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
