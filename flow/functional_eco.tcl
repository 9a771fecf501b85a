source flow/settings.tcl
source flow/settings_back.tcl

# The routed database of the frozen release is read from this build and the patched one written to the ECO's.
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $build_dir/final.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the routed database" }
  return $inst
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "net [$net getName] has no driver"
}

# The first cell ahead of a net that is not a buffer
proc source_instance {net} {
  set inst [[driver_of $net] getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
  }
  return $inst
}

# PATCH POINT
# The state registers all sit behind one clock gate whose enable is state_write OR reset. Gating the write term
# with the index check keeps every state register as it is for a reserved index, which is the patched RTL's
# next state of each of them. The decoder's own next state keeps the unpatched term, since the expansion still
# follows a reserved index.
set state_gate [find_instance u_state.u_gate.u_cell]
set enable_or [[driver_of [[$state_gate findITerm ENA] getNet]] getInst]
if {![string match OR2* [[$enable_or getMaster] getName]]} {
  error "the state gate's enable comes from [[$enable_or getMaster] getName], not from an OR2"
}
set write_pin ""
foreach pin {A B} {
  set term [$enable_or findITerm $pin]
  if {![string match u_reset.* [[source_instance [$term getNet]] getName]]} {
    if {$write_pin ne ""} { error "both inputs of [$enable_or getName] come from outside the reset pipeline" }
    set write_pin $term
  }
}
if {$write_pin eq ""} { error "neither input of [$enable_or getName] is the write term" }
set write_net [$write_pin getNet]

# The index flops hold packet_index and drive its complement, so an AND of the four outputs is bits 5 to 2 at zero.
set index_nets {}
foreach bit {2 3 4 5} {
  set flop [find_instance "u_cfg.packet_index\\\[$bit\\\]\$_DFFE_PP_"]
  lappend index_nets [[$flop findITerm QN] getNet]
}
puts "ECO write term [$write_net getName] into [$enable_or getName]/[[$write_pin getMTerm] getName]"
puts "ECO index nets [lmap net $index_nets {$net getName}]"

# PLACEMENT
# The new gate takes the filler run nearest to the cells that it joins. Nothing else moves, and the rest of the
# run is filled again.
set patch_master [[ord::get_db] findMaster AND5x1_ASAP7_75t_R]
set patch_width [$patch_master getWidth]
set neighbours [list [[driver_of $write_net] getInst] $enable_or]
foreach net $index_nets { lappend neighbours [[driver_of $net] getInst] }
set target_x 0
set target_y 0
foreach inst $neighbours {
  set box [$inst getBBox]
  set target_x [expr {$target_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $neighbours]}]
  set target_y [expr {$target_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $neighbours]}]
}

set fillers_by_row {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {abs([$box xMin] - $target_x) > 20000 || abs([$box yMin] - $target_y) > 20000} continue
  dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set best ""
set best_distance 1e12
dict for {y fillers} $fillers_by_row {
  set fillers [lsort -integer -index 0 $fillers]
  for {set first 0} {$first < [llength $fillers]} {incr first} {
    set start [lindex $fillers $first 0]
    set end $start
    set taken {}
    for {set next $first} {$next < [llength $fillers] && $end - $start < $patch_width} {incr next} {
      lassign [lindex $fillers $next] x_min x_max inst
      if {$x_min != $end} break
      set end $x_max
      lappend taken $inst
    }
    if {$end - $start < $patch_width} continue
    set distance [expr {abs($start + $patch_width / 2.0 - $target_x) + abs($y + [$patch_master getHeight] / 2.0 - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $start $y $taken]
    }
  }
}
if {$best eq ""} { error "no filler run of [expr {$patch_width / 1000.0}] um within 20 um of the patch point" }
lassign $best patch_x patch_y taken

set patch_orient ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $patch_y} { set patch_orient [$row getOrient] }
}
if {$patch_orient eq ""} { error "no row at y $patch_y" }

global_route -start_incremental
set removed_fillers [lmap inst $taken {$inst getName}]
foreach inst $taken { odb::dbInst_destroy $inst }

set patch [odb::dbInst_create $block $patch_master eco1_write_gate]
$patch setOrient $patch_orient
$patch setLocation $patch_x $patch_y
$patch setPlacementStatus PLACED
puts [format "ECO placed %s at (%.3f, %.3f) %s, %.1f um from the cells it joins, in place of fillers %s" \
  [$patch getName] [expr {$patch_x / 1000.0}] [expr {$patch_y / 1000.0}] $patch_orient \
  [expr {$best_distance / 1000.0}] $removed_fillers]

# CONNECTIONS
set patch_net [odb::dbNet_create $block eco1_state_write]
$write_pin disconnect
$write_pin connect $patch_net
[$patch findITerm Y] connect $patch_net
[$patch findITerm A] connect $write_net
foreach pin {B C D E} net $index_nets {
  [$patch findITerm $pin] connect $net
}
global_connect

# FILL
filler_placement -prefix ECO1_FILLER_ $filler_cells
set added_fillers {}
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} { lappend added_fillers [$inst getName] }
}
check_placement -verbose
puts "ECO fillers removed [llength $removed_fillers], added [llength $added_fillers]"

# ROUTING
# Only the nets whose pins changed lose their wires.
set changed_nets [list $write_net $patch_net {*}$index_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets to route [lmap net $changed_nets {$net getName}]"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

set drc_report $eco_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations $drc_report]
puts "DRC $violations router violations"
if {$violations > 0} {
  write_def $eco_dir/eco_failed.def
  error "the router left $violations violations in $drc_report"
}

# DATABASE, DEF AND NETLIST
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $filler_cells $eco_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}
report_design_area
report_corner_timing eco1
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -through [get_pins eco1_write_gate/Y] -format full_clock_expanded \
    -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
