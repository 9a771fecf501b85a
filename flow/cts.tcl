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
# Their clock pins are taken off the clock before the tree is built, and each is hung afterwards on a leaf buffer
# of its own (MACRO CLOCK TAPS).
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

# The input buffer macros have a write and a read clock pin side by side. Pins of one macro that lie within
# the pair reach of each other share their leaf buffer (and its drive buffer), which saves a buffer and a
# long wire for each such macro; each pin still has the leaf buffer beside it.
set pair_reach 2.0                   ;# um between the clock pins of one macro
set macro_groups {}
foreach term $macro_clock_terms {
  lassign [$term getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $macro_groups]} {incr index} {
    set first [lindex $macro_groups $index 0]
    if {[$first getInst] ne [$term getInst]} continue
    lassign [$first getAvgXY] found first_x first_y
    if {[ord::dbu_to_microns [expr {abs($x - $first_x) + abs($y - $first_y)}]] <= $pair_reach} {
      lset macro_groups $index [concat [lindex $macro_groups $index] [list $term]]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend macro_groups [list $term] }
}
puts "MACRO CLOCK [llength $macro_clock_terms] pins on [llength $macro_groups] leaf buffers"

# CLOCK TREE
# The skew bound that the tree builder keeps is passed in CTS_ARGS with the builder's own options.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# MACRO CLOCK TAPS
# Each macro clock pin gets a leaf buffer of its own at the pin, fed from an ungated net of the tree that lies in
# its own half or is not wholly in either half (the trunk and the nets across the spine): south for the A macros,
# north for the B macros, any net for the spine's macros. A net wholly in the other half is never taken. The tree builder does not split the tree by half (on one
# placement the south lanes' gate had a buffer of its own off a four-way split), so a half is told by where a net
# lies. The lanes sit behind their gates, so the ungated nets of the north half end at the register file's gates by
# the B macros' read pins, 70 to 100 um below their clock pins, and on one placement those of the north half alone
# arrived 60 to 110 ps late, which left two B macros 75 and 85 ps after the latest flop; the nets across the spine
# are there for such placements. A tap far away gets a drive buffer of its own beside it, so that the long wire
# loads neither the tap nor the gates on it.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set tree_cells [concat $clock_buffers $clock_root_buffer]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Flop window and leaf stage
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend flop_arrivals $arrival }
}
set flop_arrivals [lsort -real $flop_arrivals]
set target [expr {([lindex $flop_arrivals 0] + [lindex $flop_arrivals end]) / 2.0}]

# Halves
set die [$block getDieArea]
set spine_south [expr {[$die yCenter] - [ord::microns_to_dbu [expr {$spine_height / 2}]]}]
set spine_north [expr {[$die yCenter] + [ord::microns_to_dbu [expr {$spine_height / 2}]]}]

proc half_of {y_values} {
  global spine_south spine_north
  if {[tcl::mathfunc::max {*}$y_values] < $spine_south} { return south }
  if {[tcl::mathfunc::min {*}$y_values] > $spine_north} { return north }
  return spine
}

# Taps: every net of the tree that the clock port reaches through tree buffers alone
set taps {}
set leaf_stages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_cells} continue
  set ungated 1
  set upstream $net
  while {[llength [$upstream getBTerms]] == 0} {
    set parent [net_driver $upstream]
    if {$parent eq "NULL" || [[$parent getMaster] getName] ni $tree_cells} { set ungated 0; break }
    set upstream [[$parent findITerm A] getNet]
  }
  if {!$ungated} continue
  set points [list [$driver getLocation]]
  set flop_arrival ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lappend points [[$term getInst] getLocation]
    set master [[$term getInst] getMaster]
    if {$flop_arrival eq "" && [$master isSequential] && ![$master isBlock]} {
      set flop_arrival [pin_arrival [$term getInst] [[$term getMTerm] getName]]
    }
  }
  if {$flop_arrival ne ""} { lappend leaf_stages [expr {$flop_arrival - [pin_arrival $driver A]}] }
  lappend taps [list $net [half_of [lmap point $points {lindex $point 1}]] [pin_arrival $driver Y] $points]
}
if {![llength $leaf_stages]} { error "cts: no leaf of ungated flops found" }
set leaf_stage [median $leaf_stages]
puts [format "MACRO CLOCK %d taps, %d south and %d north, flops %.1f to %.1f ps, target %.1f ps, leaf stage %.1f ps" \
  [llength $taps] [llength [lsearch -all -index 1 $taps south]] [llength [lsearch -all -index 1 $taps north]] \
  [lindex $flop_arrivals 0] [lindex $flop_arrivals end] $target $leaf_stage]

# Choice of tap
# A macro's arrival is foretold as the tap's, one leaf stage for its buffer, a second one for a drive buffer, and
# a price for the wire. Once all are hung, each macro's own error is measured and its tap chosen again with it.
set macro_buffer BUFx12_ASAP7_75t_L  ;# the macro pin alone is 25 fF
set drive_reach 20.0                 ;# um; a tap further away is taken only with a drive buffer
set wire_price 0.2                   ;# ps per um, foretold
set arrival_band 8.0                 ;# ps either side of the target that cost nothing
set reach_price 0.1                  ;# ps per um, so that a near tap wins inside the band
set taps_per_net 2
set macro_tolerance 6.0              ;# ps from the target before a tap is chosen again
set correction_rounds 3
set buffer_reach 10.0                ;# um from the pin to its leaf buffer

proc group_xy {group} {
  set sum_x 0
  set sum_y 0
  foreach term $group {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc macro_half {group} {
  lassign [group_xy $group] x y
  return [half_of [list $y]]
}

proc pin_of {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# A group's arrival is the mean of its pins' arrivals, which lie within a picosecond of each other.
proc group_arrival {group} {
  set sum 0.0
  foreach term $group { set sum [expr {$sum + [get_property [pin_of $term] arrival_max_rise]}] }
  return [expr {$sum / [llength $group]}]
}

proc tap_reach {group points} {
  lassign [group_xy $group] pin_x pin_y
  set nearest ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
  }
  return $nearest
}

proc foretold_arrival {arrival reach stages} {
  global wire_price leaf_stage
  return [expr {$arrival + $stages * $leaf_stage + $wire_price * [ord::dbu_to_microns $reach]}]
}

# A tap is taken with a drive buffer, or without one where it lies within the drive reach.
proc choose_tap {index group error} {
  global taps target taken taps_per_net arrival_band reach_price measured drive_reach
  set half [macro_half $group]
  set best ""
  foreach tap $taps {
    lassign $tap net tap_half arrival points
    if {$half ne "spine" && $tap_half ni [list $half spine]} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $taps_per_net} continue
    lassign [tap_reach $group $points] reach x y
    foreach stages {1 2} {
      if {$stages == 1 && [ord::dbu_to_microns $reach] > $drive_reach} continue
      set foretold [expr {[foretold_arrival $arrival $reach $stages] + $error}]
      if {[dict exists $measured $index [$net getName]/$stages]} { set foretold [dict get $measured $index [$net getName]/$stages] }
      set miss [expr {abs($foretold - $target)}]
      set score [expr {max(0.0, $miss - $arrival_band) + $reach_price * [ord::dbu_to_microns $reach]}]
      if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $net $arrival $reach $x $y $stages] }
    }
  }
  if {$best eq ""} { error "cts: no clock tap in the $half half for [[[lindex $group 0] getInst] getName]" }
  return [lrange $best 1 end]
}

proc hang_macro {index group tap} {
  global block macro_buffer taken
  lassign $tap net arrival reach tap_x tap_y stages
  set master [[ord::get_db] findMaster $macro_buffer]
  lassign [group_xy $group] pin_x pin_y
  set leaf [odb::dbInst_create $block $master macro_clkbuf_$index]
  set leaf_net [odb::dbNet_create $block macro_clknet_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach term $group { $term connect $leaf_net }
  $leaf setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $leaf setPlacementStatus PLACED
  set cells [list $leaf]
  if {$stages == 2} {
    set drive [odb::dbInst_create $block $master macro_clkdrive_$index]
    set drive_net [odb::dbNet_create $block macro_clkdrivenet_$index]
    $drive_net setSigType CLOCK
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $drive_net
    [$leaf findITerm A] connect $drive_net
    $drive setLocation $tap_x $tap_y
    $drive setPlacementStatus PLACED
    lappend cells $drive
  } else {
    [$leaf findITerm A] connect $net
  }
  dict incr taken [$net getName]
  return $cells
}

proc unhang_macro {group cells net} {
  global taken
  foreach cell $cells {
    foreach inst_term [$cell getITerms] {
      set inst_net [$inst_term getNet]
      if {$inst_net eq "NULL" || [$inst_term getSigType] in {POWER GROUND}} continue
      $inst_term disconnect
      if {[string match macro_clk* [$inst_net getName]]} { odb::dbNet_destroy $inst_net }
    }
    odb::dbInst_destroy $cell
  }
  dict incr taken [$net getName] -1
}

set taken {}
set hung {}
set measured {}
set index 0
foreach group $macro_groups {
  set tap [choose_tap $index $group 0.0]
  dict set hung $index [list $group $tap [hang_macro $index $group $tap] 0.0]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each macro's arrival is measured on every tap it has been hung on. One outside the tolerance is moved with its
# own error, for a few rounds at most, and each ends on the best tap it was measured on.
proc measure_macros {} {
  global hung measured
  dict for {index entry} $hung {
    lassign $entry group tap
    dict set measured $index [[lindex $tap 0] getName]/[lindex $tap 5] [group_arrival $group]
  }
}

proc named_tap {group name} {
  global taps
  lassign [split $name /] net_name stages
  foreach tap $taps {
    lassign $tap net half arrival points
    if {[$net getName] ne $net_name} continue
    lassign [tap_reach $group $points] reach x y
    return [list $net $arrival $reach $x $y $stages]
  }
  error "cts: no clock tap named $name"
}

proc move_macro {index tap error} {
  global hung
  lassign [dict get $hung $index] group old_tap cells
  unhang_macro $group $cells [lindex $old_tap 0]
  dict set hung $index [list $group $tap [hang_macro $index $group $tap] $error]
}

for {set round 0} {$round <= $correction_rounds} {incr round} {
  measure_macros
  set moved 0
  dict for {index entry} $hung {
    lassign $entry group tap
    lassign $tap net arrival reach x y stages
    set pin_arrival [dict get $measured $index [$net getName]/$stages]
    if {abs($pin_arrival - $target) <= $macro_tolerance} continue
    if {$round == $correction_rounds} {
      set best [lindex [lsort -real -index 1 [lmap {name time} [dict get $measured $index] {
        list $name [expr {abs($time - $target)}]
      }]] 0 0]
      if {$best eq "[$net getName]/$stages"} continue
      move_macro $index [named_tap $group $best] 0.0
    } else {
      set error [expr {$pin_arrival - [foretold_arrival $arrival $reach $stages]}]
      dict incr taken [$net getName] -1
      set tap [choose_tap $index $group $error]
      dict incr taken [$net getName]
      if {[[lindex $tap 0] getName] eq [$net getName] && [lindex $tap 5] == $stages} continue
      move_macro $index $tap $error
    }
    incr moved
  }
  puts "MACRO CLOCK round [expr {$round + 1}]: $moved macros moved"
  if {!$moved} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Last search
# The rounds can leave a macro outside the tolerance when its measured error moves it between taps that are all
# too early or too late. Such a macro is measured on every tap that it may take whose foretold arrival lies within
# the search window of the target, and ends on the one measured nearest to it. Each measurement is an estimate on
# the unlegalized cells, which moves a macro's arrival by under a picosecond.
set search_window 40.0               ;# ps
measure_macros
set searched 0
dict for {index entry} $hung {
  lassign $entry group tap
  lassign $tap net arrival reach x y stages
  set best_miss [expr {abs([group_arrival $group] - $target)}]
  if {$best_miss <= $macro_tolerance} continue
  incr searched
  set best_tap $tap
  set half [macro_half $group]
  foreach candidate $taps {
    lassign $candidate candidate_net candidate_half candidate_arrival points
    if {$half ne "spine" && $candidate_half ni [list $half spine]} continue
    set used [expr {[dict exists $taken [$candidate_net getName]] ? [dict get $taken [$candidate_net getName]] : 0}]
    if {$candidate_net ne $net && $used >= $taps_per_net} continue
    lassign [tap_reach $group $points] candidate_reach tap_x tap_y
    foreach candidate_stages {1 2} {
      if {$candidate_stages == 1 && [ord::dbu_to_microns $candidate_reach] > $drive_reach} continue
      if {abs([foretold_arrival $candidate_arrival $candidate_reach $candidate_stages] - $target) > $search_window} continue
      set trial [list $candidate_net $candidate_arrival $candidate_reach $tap_x $tap_y $candidate_stages]
      move_macro $index $trial 0.0
      estimate_parasitics -placement
      set miss [expr {abs([group_arrival $group] - $target)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_tap $trial
      }
    }
  }
  move_macro $index $best_tap 0.0
  puts [format "MACRO CLOCK last search: [[[lindex $group 0] getInst] getName] on %s, %.1f ps from the target" \
    [[lindex $best_tap 0] getName] $best_miss]
}
if {$searched} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Trim by buffer size
# A tap moves a macro by a whole buffer stage, about 37 ps, so the taps leave macros up to 25 ps off the target.
# The leaf and drive buffers are then sized from the clock buffers, each pair measured, and the pair with the
# least miss is kept. A step of size moves the arrival by 1 to 23 ps.
set macro_slew_limit 45.0            ;# ps at SS; sign-off bounds clock pins at 60 ps at TT, and a BUFx4 leaf gives 64 at SS
set db [ord::get_db]
dict for {index entry} $hung {
  lassign $entry group tap cells
  lassign $cells leaf drive
  set pins [lmap term $group { pin_of $term }]
  set drive_sizes [expr {$drive eq "" ? {{}} : $clock_buffers}]
  set best ""
  foreach leaf_size $clock_buffers {
    $leaf swapMaster [$db findMaster $leaf_size]
    foreach drive_size $drive_sizes {
      if {$drive ne ""} { $drive swapMaster [$db findMaster $drive_size] }
      estimate_parasitics -placement
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
      if {$slew > $macro_slew_limit} continue
      set miss [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $target)} }]]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $leaf_size $drive_size] }
    }
  }
  if {$best eq ""} { error "cts: no buffer size keeps the slew at [get_full_name [lindex $pins 0]] within $macro_slew_limit ps" }
  lassign $best miss leaf_size drive_size
  $leaf swapMaster [$db findMaster $leaf_size]
  if {$drive ne ""} { $drive swapMaster [$db findMaster $drive_size] }
}
detailed_placement
estimate_parasitics -placement

dict for {index entry} $hung {
  lassign $entry group tap cells error
  lassign $tap net arrival reach
  set leaf [lindex $cells 0]
  foreach term $group {
    lassign [$term getAvgXY] found pin_x pin_y
    set box [$leaf getBBox]
    set buffer_distance [ord::dbu_to_microns [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]]
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set sizes [join [lmap cell $cells { string map {BUF "" _ASAP7_75t_L ""} [[$cell getMaster] getName] }] /]
    puts [format "MACRO CLOCK %-30s %-5s on %-24s %6.1f ps, %5.1f um, %-6s %-7s buffer %4.1f um from the pin, %6.1f ps" \
      $name [macro_half [list $term]] [$net getName] $arrival [ord::dbu_to_microns $reach] \
      [expr {[llength $cells] > 1 ? "driven" : "direct"}] $sizes $buffer_distance \
      [pin_arrival [$term getInst] [[$term getMTerm] getName]]]
    if {$buffer_distance > $buffer_reach} { error "cts: the leaf buffer of $name lies $buffer_distance um from its pin" }
  }
}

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
