# THRESHOLD RECOVERY
# The repairs take SLVT cells wherever a path is short of time at the moment, and later steps often give that time
# back. On the extracted wires of the routed block, every SLVT cell whose paths keep the recovery margin at both
# corners is turned into its LVT twin, which has the same footprint and pins, so that no wire changes. The swaps
# go in slices from the cell with the most slack down; a slice after which the worst setup slack falls under the
# ECO's own margin is taken back and tried again in halves, until a slice is too small to try. Slower data cells
# lengthen the short paths too; hold moved by 0.1 ps on the 2.1 layout, and the stage fails if it falls below the
# lesser of its value before and zero. Clock tree cells, clock gates and spares are left alone.
#
# The swaps are written to vt_swaps.txt: extraction has dropped the router's patches from the database in
# memory, so the final stage applies the list to the routed database that this stage wrote.
proc vt_twin {name} {
  if {![string match *_ASAP7_75t_SL $name]} { return "" }
  return [string range $name 0 end-2]L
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

proc vt_recovery {list_file} {
  global vt_recovery_margin vt_recovery_slice vt_recovery_least eco_setup_margin spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set before_setup [worst_slack max]
  set before_hold [worst_slack min]
  set candidates {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [vt_twin [$master getName]]
    if {$twin_name eq ""} continue
    incr slvt
    set name [$inst getName]
    if {[string match $spare_prefix* $name] || [regexp {^(clkbuf|clkload|macro_clk)} $name]} continue
    if {[string match ICG* [$master getName]]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
    set slack [cell_setup_slack $inst]
    if {$slack >= $vt_recovery_margin} { lappend candidates [list $inst $master $twin $slack] }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts [format "VT RECOVERY %d SLVT cells, %d with %.0f ps of setup slack or more; setup %.1f ps, hold %.1f ps" \
    $slvt [llength $candidates] $vt_recovery_margin $before_setup $before_hold]

  set swapped {}
  set position 0
  set slice $vt_recovery_slice
  while {$position < [llength $candidates] && $slice >= $vt_recovery_least} {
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
      set slice [expr {$slice / 2}]
      continue
    }
    lappend swapped {*}$chunk
    incr position [llength $chunk]
  }
  set after_setup [worst_slack max]
  set after_hold [worst_slack min]
  set out [open $list_file w]
  puts $out "# threshold swaps of the routed block, written by flow/vt_recovery.tcl: instance, old cell, new cell"
  foreach entry $swapped {
    lassign $entry inst master twin
    puts $out "[$inst getName] [$master getName] [$twin getName]"
  }
  close $out
  puts [format "VT RECOVERY %d cells to LVT, %d SLVT left; setup %.1f ps, hold %.1f ps" \
    [llength $swapped] [expr {$slvt - [llength $swapped]}] $after_setup $after_hold]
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
  puts "VT SWAPS $count cells turned from SLVT to LVT"
}
