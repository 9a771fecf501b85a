source flow/settings.tcl
source checks/netlist_ports.tcl

proc fail_to_run {message} {
  puts "ERROR views_agreement: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# INPUTS
set corners [setting VIEW_CORNERS {SS TT FF}]
set views_dir [setting VIEWS_DIR $build_dir/views]
set netlist [setting VIEWS_NETLIST $build_dir/final.v]
set parasitics [setting VIEWS_SPEF $build_dir/final.spef]
set work_dir [setting VIEWS_CHECK_DIR $build_dir/views_check]
set limit [setting VIEWS_LIMIT 10]
set period [setting CLOCK_PERIOD_PS ""]    ;# ps, the speed grade's, read by constraints/views.sdc
set output_load 4
set quiet_ports {clk scan_en}       ;# the clock, and the scan enable held at 0
if {![string is double -strict $limit]} { fail_to_run "limit '$limit' is not a number" }
if {![string is double -strict $period]} { fail_to_run "CLOCK_PERIOD_PS gives no clock period" }
foreach file [list $netlist $parasitics constraints/views.sdc] {
  if {![file readable $file]} { fail_to_run "cannot read $file" }
}
foreach corner $corners {
  set model($corner) [setting VIEW_MODEL_$corner $views_dir/${design}_$corner.lib]
  if {![file readable $model($corner)]} { fail_to_run "cannot read $model($corner)" }
}
file mkdir $work_dir

set ports [module_ports $netlist $design]
if {![llength $ports]} { fail_to_run "no ports of $design in $netlist" }
set port_names {}
foreach port $ports {
  lassign $port direction range name
  foreach bit [port_bits $range $name] {
    if {$bit ni $quiet_ports} { lappend port_names $bit }
  }
}

# BOUNDARY CONSTRAINTS
# The views' own SDC gives the clock and the scan enable, and every other port gets zero delay against clk.
proc boundary_constraints {} {
  global output_load quiet_ports
  read_sdc constraints/views.sdc
  set_propagated_clock [all_clocks]
  set data_inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $quiet_ports} continue
    set port
  }]
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_load $output_load [all_outputs]
}

# Worst slack through a port in ps, or - where no path is timed
proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} { return - }
  return [format %.2f $value]
}

proc port_slacks {} {
  global port_names
  set slacks {}
  foreach name $port_names {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail_to_run "the design has no port $name" }
    dict set slacks $name [list [port_slack $port max] [port_slack $port min]]
  }
  return $slacks
}

# ONE CORNER
# Each corner is timed in a session of its own, so that only that corner's libraries are loaded. The model is
# linked before the netlist is read, since the block's Verilog module would otherwise stand in for its view.
proc time_corner {corner} {
  global platform_dir vt_flavours macro_masters design model netlist parasitics work_dir ports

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
  read_liberty $model($corner)
  if {[get_libs -quiet ${design}_$corner] eq ""} {
    fail_to_run "$model($corner) holds no library ${design}_$corner"
  }

  # Model in a wrapper
  set wrapper $work_dir/${design}_model_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  set connections [lmap port $ports { set name [lindex $port 2]; format ".%s(%s)" $name $name }]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model
  boundary_constraints
  set model_slacks [port_slacks]

  # Flat netlist with its parasitics
  read_verilog $netlist
  link_design $design
  read_spef $parasitics
  boundary_constraints
  set flat_slacks [port_slacks]

  set file [open $work_dir/slacks_$corner.txt w]
  dict for {name flat} $flat_slacks {
    puts $file "$name [join $flat] [join [dict get $model_slacks $name]]"
  }
  close $file
}

if {[info exists ::env(VIEW_SESSION_CORNER)]} {
  time_corner $::env(VIEW_SESSION_CORNER)
  exit 0
}

# CORNER SESSIONS
puts "PERIOD clk $period ps"
set results {}
foreach corner $corners {
  set slack_file $work_dir/slacks_$corner.txt
  set log $work_dir/session_$corner.log
  file delete -force $slack_file
  set ::env(VIEW_SESSION_CORNER) $corner
  set started [clock milliseconds]
  set failed [catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit [info script] >& $log}]
  unset ::env(VIEW_SESSION_CORNER)
  if {$failed || ![file exists $slack_file]} {
    catch {exec tail -5 $log} tail
    puts $tail
    fail_to_run "the $corner session ended without its slacks, see $log"
  }
  puts [format "SESSION %s %.1f s, log %s" $corner [expr {([clock milliseconds] - $started) / 1000.0}] $log]
  set file [open $slack_file]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  dict set results $corner $rows
}

# COMPARISON
set failures {}
foreach corner $corners {
  set differences {}
  set seen {}
  foreach row [dict get $results $corner] {
    if {[llength $row] != 5} { fail_to_run "cannot parse '$row' in the $corner slacks" }
    lassign $row name flat_setup flat_hold model_setup model_hold
    dict set seen $name 1
    foreach side {setup hold} flat [list $flat_setup $flat_hold] view [list $model_setup $model_hold] {
      if {$flat eq "-" && $view eq "-"} {
        lappend failures "$corner $name $side is timed neither flat nor in the model"
      } elseif {$flat eq "-"} {
        lappend failures "$corner $name $side is timed in the model only ($view ps)"
      } elseif {$view eq "-"} {
        lappend failures "$corner $name $side is timed flat only ($flat ps)"
      } else {
        set difference [expr {abs($view - $flat)}]
        lappend differences [list $difference $name $side $flat $view]
        if {$difference > $limit} {
          lappend failures [format "%s %s %s flat %.2f ps, model %.2f ps, %.2f ps apart" \
            $corner $name $side $flat $view $difference]
        }
      }
    }
  }
  foreach name $port_names {
    if {![dict exists $seen $name]} { lappend failures "$corner $name has no slacks" }
  }

  set compared [dict size $seen]
  set ranked [lsort -real -decreasing -index 0 $differences]
  if {[llength $ranked]} {
    lassign [lindex $ranked 0] largest worst_name worst_side
    puts [format "CORNER %s: %d ports compared, largest difference %.2f ps (%s %s)" \
      $corner $compared $largest $worst_name $worst_side]
  } else {
    set largest 0
    puts "CORNER $corner: $compared ports compared, no slack timed both ways"
  }
  foreach entry [lrange $ranked 0 4] {
    lassign $entry difference name side flat view
    puts [format "WORST %s %-18s %-5s flat %8.2f ps  model %8.2f ps  difference %6.2f ps" \
      $corner $name $side $flat $view $difference]
  }
  puts "FIGURE views_${corner}_ports $compared"
  puts [format "FIGURE views_%s_difference_ps %.2f" $corner $largest]
}

# VERDICT
foreach failure [lrange $failures 0 19] { puts "FAIL views_agreement: $failure" }
if {[llength $failures] > 20} { puts "FAIL views_agreement: [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} { exit 1 }
puts "PASS views_agreement: [join $corners {, }] within $limit ps of flat timing at [llength $port_names] ports, clock period $period ps"
exit 0
