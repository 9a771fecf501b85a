# THRESHOLD RECOVERY
# The repairs take fast cells wherever a path is short of time at the moment, and later steps often give that time
# back. On the extracted wires of the routed block, every SLVT cell whose paths keep the recovery margin at both
# corners is turned into its LVT twin, and then every LVT cell so into its RVT twin. Twins have the same footprint
# and pins, so no wire changes. The swaps go in slices from the cell with the most slack down. A slice after which
# the worst setup slack falls under the ECO's own margin is taken back and tried again in halves; a slice of the
# least size that still fails stays as it was and the next cells are tried, and each slice that holds doubles the
# next one. The slack that orders the cells is read once, before the swaps, so that without the skip the first
# failing slice of 2.1's method ended the recovery with 5,424 SLVT cells left at 800 ps. Slower data cells lengthen
# the short paths too, and the stage fails if hold falls below the lesser of its value before and zero. Clock
# tree cells, clock gates and spares are left alone.
#
# The swaps are written to vt_swaps.txt: extraction has dropped the router's patches from the database in
# memory, so the final stage applies the list to the routed database that this stage wrote.
set vt_steps {SLVT SL LVT L LVT L RVT R}

proc vt_twin {name from to} {
  if {![string match *_ASAP7_75t_$from $name]} { return "" }
  return [string range $name 0 end-[string length $from]]$to
}

proc cell_setup_slack {inst} {
  set slack 1e9
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set value [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
    if {[string is double -strict $value] && $value < $slack} { set slack $value }
  }
  return $slack
}

proc vt_recovery_step {from_name from to_name to} {
  global vt_recovery_margin vt_recovery_slice vt_recovery_least eco_setup_margin spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set candidates {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [vt_twin [$master getName] $from $to]
    if {$twin_name eq ""} continue
    incr count
    set name [$inst getName]
    if {[string match $spare_prefix* $name] || [regexp {^(clkbuf|clkload|macro_clk)} $name]} continue
    if {[string match ICG* [$master getName]]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
    set slack [cell_setup_slack $inst]
    if {$slack >= $vt_recovery_margin} { lappend candidates [list $inst $master $twin $slack] }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts [format "VT RECOVERY %s to %s: %d cells, %d with %.0f ps of setup slack or more; setup %.1f ps" \
    $from_name $to_name $count [llength $candidates] $vt_recovery_margin [worst_slack max]]

  set swapped {}
  set kept 0
  set position 0
  set slice $vt_recovery_slice
  while {$position < [llength $candidates]} {
    set chunk [lrange $candidates $position [expr {$position + $slice - 1}]]
    foreach entry $chunk {
      lassign $entry inst master twin
      $inst swapMaster $twin
    }
    if {[worst_slack max] < $eco_setup_margin} {
      foreach entry $chunk {
        lassign $entry inst master twin
        $inst swapMaster $master
      }
      if {$slice > $vt_recovery_least} {
        set slice [expr {$slice / 2}]
      } else {
        incr kept [llength $chunk]
        incr position [llength $chunk]
      }
      continue
    }
    lappend swapped {*}$chunk
    incr position [llength $chunk]
    set slice [expr {min($slice * 2, $vt_recovery_slice)}]
  }
  puts [format "VT RECOVERY %s to %s: %d cells swapped, %d kept by their slack; setup %.1f ps" \
    $from_name $to_name [llength $swapped] $kept [worst_slack max]]
  return $swapped
}

proc vt_recovery {list_file} {
  global vt_steps
  set before_hold [worst_slack min]
  set swapped {}
  foreach {from_name from to_name to} $vt_steps {
    lappend swapped {*}[vt_recovery_step $from_name $from $to_name $to]
  }
  set after_hold [worst_slack min]
  set out [open $list_file w]
  puts $out "# threshold swaps of the routed block, written by flow/vt_recovery.tcl: instance, old cell, new cell"
  foreach entry $swapped {
    lassign $entry inst master twin
    puts $out "[$inst getName] [$master getName] [$twin getName]"
  }
  close $out
  set block [ord::get_db_block]
  set left 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr left }
  }
  puts [format "VT RECOVERY %d swaps, %d SLVT cells left; setup %.1f ps, hold %.1f ps" \
    [llength $swapped] $left [worst_slack max] $after_hold]
  if {$after_hold < min($before_hold, 0)} { error "threshold recovery lost hold slack: $after_hold ps" }
}

# The final stage applies the list; each line must name a cell of the database with its old cell.
proc apply_vt_swaps {list_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 3} { error "vt swaps: cannot read the line '$line'" }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "vt swaps: no instance $name" }
    if {[[$inst getMaster] getName] ne $old} { error "vt swaps: $name is [[$inst getMaster] getName], not $old" }
    set master [$db findMaster $new]
    if {$master eq "NULL"} { error "vt swaps: no cell $new" }
    $inst swapMaster $master
    incr count
  }
  close $handle
  puts "VT SWAPS $count cells turned to a higher threshold"
}
