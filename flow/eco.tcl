source flow/settings.tcl
source flow/settings_back.tcl
source flow/vt_recovery.tcl

read_db $build_dir/route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# TIMING BEFORE
# The routed stage's own extraction is read, because extracting in this session would drop the router's
# patches from the database written below.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_corner_timing eco_before

# The routed database is kept as it is when it already holds the margins.
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  puts [format "ECO not needed: setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
  set violations [router_violations $build_dir/route_drc.rpt]
  if {$violations > 0} { error "the router left $violations violations in $build_dir/route_drc.rpt" }
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file copy -force $build_dir/route.def $build_dir/eco.def
  vt_recovery $build_dir/vt_swaps.txt
  exit 0
}
puts [format "ECO for setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# REPAIR ON EXTRACTED WIRES
# Every net of a cell that the repair adds, resizes or moves loses its wires and is routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# DETAILED ROUTE
set drc_report $build_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations $drc_report]
puts "DRC $violations router violations"

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# The DEF stays for debugging. The database goes, so that make builds nothing on a dirty route.
if {$violations > 0} {
  file delete $build_dir/eco.odb
  error "the router left $violations violations in $drc_report"
}

# TIMING AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
report_design_area
report_corner_timing eco
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# SLACK GATE
# The stage fails on negative setup or hold slack at either corner, and leaves no database for later stages.
set missed {}
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
    if {$path eq ""} { error "no $side path found at the $corner corner" }
    set slack [get_property $path slack]
    puts [format "SLACK %s %s %.1f ps" $corner $side $slack]
    if {$slack < 0} { lappend missed "$side at $corner ([format %.1f $slack] ps)" }
  }
}
if {[llength $missed]} {
  file delete $build_dir/eco.odb
  error "negative slack after the ECO: [join $missed {, }]"
}

vt_recovery $build_dir/vt_swaps.txt
