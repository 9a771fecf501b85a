source flow/settings.tcl
source flow/settings_back.tcl

read_db $build_dir/cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# MACRO PIN EDGES
# The input-buffer macros have a pin on every third M4 track, each right under an M5 track, and the router
# dropped vias into them that shorted on M5 and crowded the macros' own M4 supply bars. M5 is blocked over
# the pins just inside every macro edge, so that each pin is left along M4.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [ord::microns_to_dbu 0.05]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left ""
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    if {$left eq ""} {
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] left bottom right top
    } else {
      set left [expr {min($left, [$pin xMin])}]
      set bottom [expr {min($bottom, [$pin yMin])}]
      set right [expr {max($right, [$pin xMax])}]
      set top [expr {max($top, [$pin yMax])}]
    }
  }
  if {$left eq ""} continue
  set outline [$inst getBBox]
  set left [expr {max($left - $reach, [$outline xMin])}]
  set bottom [expr {max($bottom - $reach, [$outline yMin])}]
  set right [expr {min($right + $reach, [$outline xMax])}]
  set top [expr {min($top + $reach, [$outline yMax])}]
  odb::dbObstruction_create $block $m5 $left $bottom $right $top
}

# GLOBAL ROUTE
# M8 and M9 carry the supply mesh, so no signal goes above M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
if {[catch {global_route -congestion_report_file $build_dir/route_congestion.rpt} message]} {
  write_db $build_dir/global_route_failed.odb
  puts "ROUTE STOPPED: global route left overflow ($message), see $build_dir/route_congestion.rpt"
  exit 1
}
estimate_parasitics -global_routing
report_corner_timing global_route

# REPAIR
# SLVT is barred for the repairs of this stage. In release 1.0 the setup repair here re-sized cells across the
# whole block although setup already held its margin, and turned 8,018 of them to SLVT on paths that kept 65 ps
# or more once routed. The ECO still has SLVT for whatever extraction shows.
set_dont_use *_ASAP7_75t_SL
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt} message]} {
  write_db $build_dir/global_route_failed.odb
  puts "ROUTE STOPPED: the repaired global route left overflow ($message), see $build_dir/route_congestion.rpt"
  exit 1
}

estimate_parasitics -global_routing
report_design_area
report_corner_timing global_route_repaired
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/global_route.odb

set slack [worst_slack max]
if {$slack < $route_wns_floor} {
  puts [format "ROUTE STOPPED: setup slack %.1f ps after global route is below %s ps, so detailed routing is not started" $slack $route_wns_floor]
  exit 1
}

# DETAILED ROUTE
set drc_report $build_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

puts "DRC [router_violations $drc_report] router violations"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# REPORTS
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "ROUTE STOPPED: the routed wires could not be extracted ($message)"
  exit 1
}
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_design_area
report_corner_timing detailed_route
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
