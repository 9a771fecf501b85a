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

# The first cell ahead of a net that is not a buffer
proc source_instance_name {net} {
  return [[source_instance $net] getName]
}

# Registers and clock gates that a net reaches through logic
proc register_sinks {net} {
  set sinks {}
  set visited {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      if {[dict exists $visited [$current getName]]} continue
      dict set visited [$current getName] 1
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          dict set sinks [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return [dict keys $sinks]
}

proc only_state_sinks {net pattern} {
  set sinks [register_sinks $net]
  if {[llength $sinks] == 0} { return 0 }
  foreach sink $sinks {
    if {![string match $pattern $sink]} { return 0 }
  }
  return 1
}

# PATCH POINTS
# The state registers sit behind one clock gate whose enable is state_write OR reset, and load from data
# selects that the write term and the index decode drive. The patch gives the clock gate and those selects the
# write term ANDed with bits 5 to 2 of the index at zero, as the patched RTL has it. The decoder's own next
# state keeps the unpatched term, since the expansion still follows a reserved index.
set state_gate [find_instance u_state.u_gate.u_cell]
set enable_or [[driver_of [[$state_gate findITerm ENA] getNet]] getInst]
if {![string match OR2* [[$enable_or getMaster] getName]]} {
  error "the state gate's enable comes from [[$enable_or getMaster] getName], not from an OR2"
}
set write_pin ""
foreach pin {A B} {
  set term [$enable_or findITerm $pin]
  if {![string match u_reset.* [source_instance_name [$term getNet]]]} {
    if {$write_pin ne ""} { error "both inputs of [$enable_or getName] come from outside the reset pipeline" }
    set write_pin $term
  }
}
if {$write_pin eq ""} { error "neither input of [$enable_or getName] is the write term" }
set write_net [$write_pin getNet]

# Loads of the write term that feed the state registers alone take the patched term.
set state_write_pins {}
set kept_write_pins {}
foreach term [$write_net getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { error "the write term drives a clock gate directly" }
  set outputs [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : [continue]}}]
  if {[llength $outputs] == 1 && [only_state_sinks [lindex $outputs 0] u_state.*]} {
    lappend state_write_pins $term
  } else {
    lappend kept_write_pins $term
  }
}
if {[llength $kept_write_pins] != 1} {
  error "the write term feeds [llength $kept_write_pins] cells outside the state unit, not only the decoder's next state"
}

# The index flops hold packet_index and drive its complement, so an AND of four outputs is bits 5 to 2 at zero.
set index_nets {}
foreach bit {0 1 2 3 4 5} {
  set flop [find_instance "u_cfg.packet_index\\\[$bit\\\]\$_DFFE_PP_"]
  dict set index_nets $bit [[$flop findITerm QN] getNet]
}

# Group 0 loads when an OR of the inverted write term and index bits 1 and 0 is low. That OR is the one cell fed
# by inverters of both low index bits whose output reaches group 0 alone.
proc inverted_copies {net} {
  set copies {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend copies [[$inst findITerm Y] getNet]
    }
  }
  return $copies
}
set bit0_nets [inverted_copies [dict get $index_nets 0]]
set bit1_nets [inverted_copies [dict get $index_nets 1]]
set group0_hold ""
foreach net $bit0_nets {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [[$input getNet] getName] : [continue]}}]
    set both 0
    foreach other $bit1_nets { if {[$other getName] in $inputs} { set both 1 } }
    if {!$both || ![string match OR* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[only_state_sinks $output {u_state.[sca][tol]*}]} {
      if {$group0_hold ne "" && [$group0_hold getName] ne [$output getName]} { error "two group 0 decodes" }
      set group0_hold $output
    }
  }
}
if {$group0_hold eq ""} { error "no group 0 decode found" }
set group0_sinks [register_sinks $group0_hold]
foreach sink $group0_sinks {
  if {![regexp {^u_state\.(stage0|stage1|control|alpha_ref)\\?\[} $sink]} { error "the group 0 decode reaches $sink" }
}
puts "ECO write term [$write_net getName]: [llength $state_write_pins] state loads, kept at [lmap term $kept_write_pins {[$term getInst] getName}]"
puts "ECO group 0 decode [$group0_hold getName] reaches [llength $group0_sinks] registers"

# PLACEMENT
# Each new gate takes the filler run nearest to the cells that it joins. Nothing else moves, and the rest of a
# run is filled again.
set removed_fillers {}
global_route -start_incremental

proc place_in_fillers {master_name name neighbours} {
  global removed_fillers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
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
      for {set next $first} {$next < [llength $fillers] && $end - $start < $width} {incr next} {
        lassign [lindex $fillers $next] x_min x_max inst
        if {$x_min != $end} break
        set end $x_max
        lappend taken $inst
      }
      if {$end - $start < $width} continue
      set distance [expr {abs($start + $width / 2.0 - $target_x) + abs($y + [$master getHeight] / 2.0 - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $y $taken]
      }
    }
  }
  if {$best eq ""} { error "no filler run of [expr {$width / 1000.0}] um within 20 um of $name's place" }
  lassign $best x y taken

  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  if {$orient eq ""} { error "no row at y $y" }

  set names [lmap inst $taken {$inst getName}]
  foreach inst $taken { odb::dbInst_destroy $inst }
  lappend removed_fillers {*}$names
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "ECO placed %s (%s) at (%.3f, %.3f) %s, %.1f um from the cells it joins, in place of %s" $name \
    $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$best_distance / 1000.0}] $names]
  return $inst
}

set write_driver [[driver_of $write_net] getInst]
set index_flops [lmap bit {2 3 4 5} {[driver_of [dict get $index_nets $bit]] getInst}]
set write_gate [place_in_fillers AND5x1_ASAP7_75t_R eco1_write_gate [list $write_driver $enable_or {*}$index_flops]]
set hold_driver [[driver_of $group0_hold] getInst]
set invert_gate [place_in_fillers INVx1_ASAP7_75t_R eco1_write_invert [list $write_gate $hold_driver]]
set hold_gate [place_in_fillers OR2x2_ASAP7_75t_R eco1_group0_gate [list $invert_gate $hold_driver]]

# CONNECTIONS
set block [ord::get_db_block]
set patched_write [odb::dbNet_create $block eco1_state_write]
set inverted_write [odb::dbNet_create $block eco1_state_write_n]
set patched_hold [odb::dbNet_create $block eco1_group0_hold]

[$write_gate findITerm A] connect $write_net
foreach pin {B C D E} bit {2 3 4 5} {
  [$write_gate findITerm $pin] connect [dict get $index_nets $bit]
}
[$write_gate findITerm Y] connect $patched_write
foreach term $state_write_pins {
  $term disconnect
  $term connect $patched_write
}

[$invert_gate findITerm A] connect $patched_write
[$invert_gate findITerm Y] connect $inverted_write

set hold_loads [lmap term [$group0_hold getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
[$hold_gate findITerm A] connect $group0_hold
[$hold_gate findITerm B] connect $inverted_write
[$hold_gate findITerm Y] connect $patched_hold
foreach term $hold_loads {
  $term disconnect
  $term connect $patched_hold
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
set changed_nets [list $write_net $group0_hold $patched_write $inverted_write $patched_hold]
foreach bit {2 3 4 5} { lappend changed_nets [dict get $index_nets $bit] }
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
  foreach pin {eco1_write_gate/Y eco1_group0_gate/Y} {
    report_checks -path_delay min_max -corner $corner -through [get_pins $pin] -format full_clock_expanded -digits 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
