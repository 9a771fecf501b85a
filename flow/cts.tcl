source flow/settings.tcl
source flow/settings_back.tcl

read_db $build_dir/place.odb
read_corner_libraries
read_sdc constraints/func.sdc
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder gave the macros a short branch of their own, which clocked them well ahead of the flops.
# Their clock pins are taken off the clock before the tree is built, and each is hung afterwards on a buffer of
# its own, driven from the same net as the nearest leaf buffer of the flops' tree.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set macro_clock_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] ne $root_net} continue
    set port [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] liberty_port]
    if {[get_property $port is_clock]} {
      lappend macro_clock_terms $term
      $term disconnect
    }
  }
}
if {[llength $macro_clock_terms] != $macro_clock_pins} {
  error "cts: [llength $macro_clock_terms] macro clock pins on clk, $macro_clock_pins expected"
}

# CLOCK TREE
# The skew bound that the tree builder keeps is passed in CTS_ARGS with the builder's own options.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

# Each macro's clock pin gets a buffer of its own beside it, joined to the nearest tap. A tap is the input
# net of a leaf (a tree buffer that drives flops but no other tree buffer), or the clock net of a clock gate,
# in both cases reached from the clock port through tree buffers alone. A macro's buffer and its wire came
# out 31 to 48 ps after the tap on the routed block at SS, against about 22 ps for a leaf buffer and its
# flops, so taps are sought 20 ps ahead of the median leaf input. Each tap within 30 ps of that is scored by
# its distance from it plus 0.2 ps for each micron to the macro, and a net takes at most two macros. A hard
# window of 12 ps once left a macro 252 um from its tap (400.8 ps). An earlier macro clock also eases the 50 ps
# hold at the macro inputs. The gates count because
# the register file's read captures sit behind gates beside the macros: with leaves alone the nearest tap lay
# up to 209 um from a macro, which was then clocked at 398 ps against 321 ps at the latest flop.
set tree_cells [concat $clock_buffers $clock_root_buffer]
set gate_cells [lsort -unique [lmap cell [get_lib_cells *] {
  if {![get_property $cell is_clock_gate]} continue
  get_name $cell
}]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set taps {}
set leaf_arrivals {}
set leaf_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_cells} continue
  set input_net [[$driver findITerm A] getNet]
  set upstream $input_net
  set ungated 1
  while {[llength [$upstream getBTerms]] == 0} {
    set parent [net_driver $upstream]
    if {$parent eq "NULL" || [[$parent getMaster] getName] ni $tree_cells} { set ungated 0; break }
    set upstream [[$parent findITerm A] getNet]
  }
  if {!$ungated} continue
  set drives_flops 0
  set drives_tree 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master getName] in $gate_cells} {
      lappend taps [list $net [pin_arrival $inst CLK] {*}[$inst getLocation]]
    } elseif {[$master getName] in $tree_cells} {
      set drives_tree 1
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set drives_flops 1
    }
  }
  if {$drives_flops && !$drives_tree} {
    set arrival [pin_arrival $driver A]
    lappend taps [list $input_net $arrival {*}[$driver getLocation]]
    lappend leaf_arrivals $arrival
    dict incr leaf_masters [[$driver getMaster] getName]
  }
}
if {![llength $leaf_arrivals]} { error "cts: no ungated leaf buffer found" }
set leaf_arrivals [lsort -real $leaf_arrivals]
set tap_arrival [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
set tap_master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]]
set tap_arrival [expr {$tap_arrival - 20.0}]
set tap_window 30.0               ;# ps
set wire_penalty 0.2              ;# ps per um
set taps_per_net 2
puts "MACRO CLOCK [llength $taps] taps, within $tap_window ps of [format %.1f $tap_arrival] ps, buffer [$tap_master getName]"

set index 0
set taken {}
foreach term $macro_clock_terms {
  lassign [$term getAvgXY] found pin_x pin_y
  set nearest ""
  foreach tap $taps {
    lassign $tap tap_net arrival x y
    if {abs($arrival - $tap_arrival) > $tap_window} continue
    if {[dict exists $taken [$tap_net getName]] && [dict get $taken [$tap_net getName]] >= $taps_per_net} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set score [expr {abs($arrival - $tap_arrival) + $wire_penalty * [ord::dbu_to_microns $distance]}]
    if {$nearest eq "" || $score < $best_score} {
      set nearest $tap_net
      set best $distance
      set best_score $score
      set nearest_arrival $arrival
    }
  }
  if {$nearest eq ""} { error "cts: no clock tap for [[$term getInst] getName]" }
  dict incr taken [$nearest getName]
  set buffer [odb::dbInst_create $block $tap_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "MACRO CLOCK [[$term getInst] getName]/[[$term getMTerm] getName] on [$nearest getName]\
    ([format %.1f $nearest_arrival] ps), [ord::dbu_to_microns $best] um"
  incr index
}
global_connect
detailed_placement

# SCAN CHAIN ORDER
source flow/scan_order.tcl
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# PORT BUDGETS
# The SDC is read again now that the tree exists, so that port delays count from the mean arrival at the flops
# and the skew allowance leaves the setup uncertainty.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing tree

# REPAIR
repair_clock_nets
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

# Hold is repaired from global route on. Here the clock wires are estimates, and the leaf arrivals moved by up
# to 11 ps once they were routed, so a repair at this stage padded paths that later met and missed others.

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_latency
report_clock_skew
report_corner_timing repaired
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
