source flow/settings.tcl
source flow/settings_back.tcl

proc fail_to_run {message} {
  puts "ERROR clock_insertion: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# INPUTS
set database [setting CLOCK_DATABASE ""]
if {$database eq ""} { fail_to_run "CLOCK_DATABASE names no database" }
if {![file readable $database]} { fail_to_run "cannot read $database" }
set insertion_limit [setting INSERTION_LIMIT $insertion_limit]
set skew_limit [setting SKEW_LIMIT $skew_limit]
set skew_target [setting SKEW_TARGET $skew_target]
set macro_clock_pins [setting MACRO_CLOCK_PINS $macro_clock_pins]
foreach value [list $insertion_limit $skew_limit $skew_target $macro_clock_pins] {
  if {![string is double -strict $value]} { fail_to_run "limit '$value' is not a number" }
}
# The limits are absolute, and no arrival depends on the period, but constraints/func.sdc needs the grade's.
if {![string is double -strict [setting CLOCK_PERIOD_PS ""]]} { fail_to_run "CLOCK_PERIOD_PS gives no clock period" }

# The limits hold at SS. At TT and FF the figures are reported for the array's clock balance, and judged only
# for clock pins left off the tree.
set corner [setting CLOCK_CORNER SS]
if {$corner ni {SS TT FF}} { fail_to_run "corner '$corner' is not SS, TT or FF" }

# DESIGN AT THE CORNER
if {[string match *.def $database]} {
  read_physical_libraries
  read_def $database
} else {
  read_db $database
}
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] {
      if {![string match *250407* $file]} { read_liberty $file }
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# Routed wires are extracted, a placed tree is estimated.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { fail_to_run "the clock port drives no net" }
if {[$clock_net getWire] ne "NULL"} {
  set parasitics extracted
  set spef [file rootname $database]_clock.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set parasitics estimated
  estimate_parasitics -placement
}

# The timer is brought up to date before any pin is asked for its arrival.
report_worst_slack -max

# Late arrival of the rising edge, with the SDC's derates, in ps.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# FLOPS
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
}
# Spare flops have their clock pin tied low until a fix takes one, so they are counted apart and not timed. Only
# the prefix sets them apart: any other flop without a clock arrival fails.
set flop_times {}
set flops_off_tree {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $macro_names $cell_name]} continue
  if {[string match $spare_prefix* $cell_name]} {
    incr spare_flops
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    lappend flops_off_tree [get_full_name $pin]
  } else {
    lappend flop_times [list $time [get_full_name $pin]]
  }
}

# MACRO CLOCK PINS
# Macro clock pins are found from their Liberty ports, so that a pin left off the tree is still counted.
set macro_times {}
set macros_off_tree {}
foreach inst [$block getInsts] {
  if {![dict exists $macro_names [$inst getName]]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_property $pin liberty_port]
    if {$port eq "" || ![get_property $port is_clock]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      lappend macros_off_tree [get_full_name $pin]
    } else {
      lappend macro_times [list $time [get_full_name $pin]]
    }
  }
}

# REPORT
set failures {}
puts [format "CLOCK database %s, clocks %s, %s, period %.0f ps" $database $parasitics $corner [get_property [get_clocks clk] period]]
puts "CLOCK spare flops $spare_flops, off the tree and not counted"
foreach entry [lsort -real -index 0 $macro_times] {
  puts [format "CLOCK macro %-36s %7.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
foreach pin $macros_off_tree { puts "CLOCK macro $pin has no clock arrival" }
foreach pin [lrange $flops_off_tree 0 9] { puts "CLOCK flop $pin has no clock arrival" }

set flop_count [llength $flop_times]
set macro_count [llength $macro_times]
if {$flop_count == 0} {
  lappend failures "no flop clock pin has a clock arrival"
}
if {[llength $flops_off_tree]} {
  lappend failures "[llength $flops_off_tree] flop clock pins have no clock arrival"
}
if {$macro_count != $macro_clock_pins} {
  lappend failures "$macro_count macro clock pins on the tree, $macro_clock_pins expected"
}

set all_times [concat $flop_times $macro_times]
if {[llength $all_times]} {
  set sorted [lsort -real -index 0 $all_times]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  if {$flop_count} {
    set flop_sorted [lsort -real -index 0 $flop_times]
    puts [format "CLOCK flops %d, %.1f to %.1f ps" $flop_count [lindex $flop_sorted 0 0] [lindex $flop_sorted end 0]]
  }
  if {$macro_count} {
    set macro_sorted [lsort -real -index 0 $macro_times]
    puts [format "CLOCK macros %d, %.1f to %.1f ps" $macro_count [lindex $macro_sorted 0 0] [lindex $macro_sorted end 0]]
  }
  puts [format "CLOCK earliest %.1f ps at %s" $earliest $earliest_pin]
  puts [format "CLOCK latest %.1f ps at %s" $latest $latest_pin]
  puts [format "FIGURE clock_insertion_ps %.1f" $latest]
  puts [format "FIGURE clock_skew_ps %.1f" $skew]
  if {$corner eq "SS" && $latest > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %s ps" $latest $insertion_limit]
  }
  if {$corner eq "SS" && $skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }
  # Placement and synthesis priced only the tree's target, so a tree above it spends setup that the budget counts.
  if {$corner eq "SS" && $skew > $skew_target} {
    lappend failures [format "skew %.1f ps over the tree's target of %s ps" $skew $skew_target]
  }
}

foreach failure $failures { puts "FAIL clock_insertion: $failure" }
if {[llength $failures]} { exit 1 }
if {$corner eq "SS"} {
  puts "PASS clock_insertion: $flop_count flops and $macro_count macro clock pins within $insertion_limit ps and the tree's target of $skew_target ps of skew (limit $skew_limit ps)"
} else {
  puts "PASS clock_insertion: $flop_count flops and $macro_count macro clock pins on the tree at $corner, which has no limit"
}
exit 0
