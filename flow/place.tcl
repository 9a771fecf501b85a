source flow/settings.tcl

read_db $build_dir/floorplan.odb
read_libraries
read_sdc constraints/func.sdc
set_wire_values
set_dont_use $dont_use_cells

# FIRST PLACEMENT
# A quick placement for wire length alone gives the flops the places by which the chains are ordered.
global_placement -skip_io -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# GLOBAL PLACEMENT
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $placed_setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# SPARE CELLS
source flow/spares.tcl
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/place.odb
write_def $build_dir/place.def

# CONGESTION
# A global route of the placed cells, for its overflow report only; the database is already written.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
