set block [ord::get_db_block]

# Each chain keeps the flops that placement gave it, and is walked again leaf by leaf of the built tree. Flops on
# one leaf net share their clock edge, so a link inside a leaf needs no hold delay. Leaves are taken from south
# to north by their centres, and the flops of a leaf from the nearest one on.
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# Repeaters left without a load are removed, back to the first cell that still drives something. Spare buffers
# and inverters have no load either, and are kept by their dont_touch.
proc remove_unloaded_repeaters {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

set chain_flops {}
set channel [open $build_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan order: no flop $name of chain $chain" }
  dict lappend chain_flops $chain $inst
}
close $channel
if {[dict size $chain_flops] != $scan_chain_count} {
  error "scan order: [dict size $chain_flops] chains in scan_chains.txt, $scan_chain_count expected"
}

set report [open $build_dir/scan_order.txt w]
set changes_before 0
set changes_after 0
dict for {chain flops} $chain_flops {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set head_net [[$first findITerm SI] getNet]

  # The scan output is reached from the last flop through the port buffer, if one was added. The walk back
  # stops at a net with other loads, since a repeater there also drives the function and must keep its input.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [[$last findITerm QN] getNet]
  set net [$scan_out getNet]
  set tail_sink $scan_out
  while {$net ne $tail_net} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      error "scan order: scan_out\[$chain\] is not reached from [$last getName] through repeaters"
    }
    set tail_sink [[$driver getInst] findITerm A]
    set net [$tail_sink getNet]
  }

  # Leaves in the order of their centres
  set leaves {}
  set previous ""
  foreach inst $flops {
    set leaf [clock_net $inst]
    if {$previous ne "" && $leaf ne $previous} { incr changes_before }
    set previous $leaf
    dict lappend leaves [$leaf getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_y 0
    foreach inst $members { incr sum_y [lindex [location $inst] 1] }
    lappend centres [list $leaf [expr {double($sum_y) / [llength $members]}]]
  }

  # Nearest flop first within each leaf
  set ordered {}
  lassign [location $first] at_x at_y
  foreach centre [lsort -real -index 1 $centres] {
    set left [dict get $leaves [lindex $centre 0]]
    while {[llength $left]} {
      set best -1
      set index 0
      foreach inst $left {
        lassign [location $inst] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $index }
        incr index
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend ordered $inst
      lassign [location $inst] at_x at_y
    }
  }

  # Stitch again
  foreach inst $flops { [$inst findITerm SI] disconnect }
  set net $head_net
  set previous ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_qn]
      $output connect $net
    }
    set leaf [clock_net $inst]
    if {$previous ne "" && $leaf ne $previous} { incr changes_after }
    set previous $leaf
    puts $report "$chain [$inst getName]"
  }
  $tail_sink disconnect
  $tail_sink connect $net
}
close $report
set removed [remove_unloaded_repeaters $block]
puts "SCAN ORDER links between leaf nets: $changes_before before, $changes_after after; $removed unloaded repeaters removed"
