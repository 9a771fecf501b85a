source flow/settings.tcl
source flow/settings_back.tcl
source checks/netlist_ports.tcl

proc fail_to_run {message} {
  puts "ERROR stacked_chains: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# INPUTS
set netlist [setting STACK_NETLIST $build_dir/final.v]
set parasitics [setting STACK_SPEF $build_dir/final.spef]
set work_dir [setting STACK_DIR $build_dir/stack]
set north_clock_delay [setting NORTH_CLOCK_DELAY 0]    ;# ps
set period [setting CLOCK_PERIOD_PS ""]                 ;# ps, the speed grade's, read by constraints/func.sdc
set mode_files {func constraints/func.sdc shift constraints/shift.sdc}
if {![string is double -strict $north_clock_delay]} { fail_to_run "delay '$north_clock_delay' is not a number" }
if {![string is double -strict $period]} { fail_to_run "CLOCK_PERIOD_PS gives no clock period" }
foreach file [list $netlist $parasitics {*}[dict values $mode_files]] {
  if {![file readable $file]} { fail_to_run "cannot read $file" }
}
file mkdir $work_dir

# PAIR NETLIST
# Each south output drives the north input at the same x, and the north instance's cfg_in_ready returns to the
# south instance's cfg_out_ready. clk and scan_en are shared, and every other port of each instance becomes a
# top port of its own.
set south_to_north {cfg_out_valid cfg_in_valid cfg_out_first cfg_in_first cfg_out_data cfg_in_data scan_out scan_in}
set north_to_south {cfg_in_ready cfg_out_ready}
set shared_ports {clk scan_en}
set top ${design}_pair

set ports [module_ports $netlist $design]
if {![llength $ports]} { fail_to_run "no ports of $design in $netlist" }
foreach port $ports {
  lassign $port direction range name
  dict set port_range $name $range
  dict set port_direction $name $direction
}
set abutted [dict merge $south_to_north $north_to_south]
dict for {from to} $abutted {
  foreach name [list $from $to] {
    if {![dict exists $port_range $name]} { fail_to_run "$design has no port $name" }
  }
  if {[dict get $port_range $from] ne [dict get $port_range $to]} {
    fail_to_run "$from [dict get $port_range $from] cannot abut $to [dict get $port_range $to]"
  }
  if {[dict get $port_direction $from] ne "output" || [dict get $port_direction $to] ne "input"} {
    fail_to_run "$from does not drive $to"
  }
}

# Abutment nets are named after the driving pin, prefixed by its instance.
set top_ports {}
set wires {}
set connections {south {} north {}}
foreach port $ports {
  lassign $port direction range name
  if {$name in $shared_ports} {
    lappend top_ports [list $direction $range $name]
    dict lappend connections south ".$name\($name)"
    dict lappend connections north ".$name\($name)"
    continue
  }
  foreach side {south north} {
    if {$side eq "south" && [dict exists $south_to_north $name]} {
      set net south_$name
      lappend wires [list $range $net]
    } elseif {$side eq "north" && [dict exists $north_to_south $name]} {
      set net north_$name
      lappend wires [list $range $net]
    } elseif {$side eq "north" && $name in [dict values $south_to_north]} {
      set net south_[lindex [dict keys [dict filter $south_to_north value $name]] 0]
    } elseif {$side eq "south" && $name in [dict values $north_to_south]} {
      set net north_[lindex [dict keys [dict filter $north_to_south value $name]] 0]
    } else {
      set net ${side}_$name
      lappend top_ports [list $direction $range $net]
    }
    dict lappend connections $side ".$name\($net)"
  }
}

set pair_netlist $work_dir/$top.v
set file [open $pair_netlist w]
puts $file "module $top ([join [lmap port $top_ports {lindex $port 2}] {, }]);"
foreach port $top_ports {
  lassign $port direction range name
  puts $file "  $direction $range $name;"
}
foreach wire $wires {
  lassign $wire range name
  puts $file "  wire $range $name;"
}
foreach side {south north} {
  puts $file "  $design u_$side ([join [dict get $connections $side] {, }]);"
}
puts $file "endmodule"
close $file
puts "PAIR $pair_netlist: [llength $top_ports] top ports, [llength $wires] abutment buses"

# Abutment nets, bit by bit, with the instance that drives them
set chain_nets {}
foreach wire $wires {
  lassign $wire range name
  set driver [expr {[string match south_* $name] ? "u_south" : "u_north"}]
  foreach bit [port_bits $range $name] { lappend chain_nets [list $bit $driver] }
}

# MODE CONSTRAINTS
# The pair has none of the block's data ports, so only the clock, uncertainty, case analysis and derate commands
# of a mode's SDC are run. The port budgets, drivers and loads name the block's boundary, which is abutted here.
# flow/settings.tcl frees the scan enable for the layout flow, so it is held again here as the modes define it.
set ::clock_tree_built 1
set ::scan_en_free 0
proc mode_constraints {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set kept {create_clock set_clock_uncertainty set_case_analysis set_timing_derate if}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    if {[lindex [regexp -inline {^\S+} $words] 0] in $kept} { uplevel #0 $words }
  }
  if {$command ne ""} { fail_to_run "$sdc ends inside a command" }
}

# TIMING
# Setup is judged at SS and hold at FF, with the same SPEF read into each instance.
read_corner_libraries
read_verilog $netlist
read_verilog $pair_netlist

proc chain_path {net side corner} {
  set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} { return "" }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [get_property $path slack] $start $end]
}

set failures {}
dict for {mode sdc} $mode_files {
  link_design $top
  read_spef -path u_south $parasitics
  read_spef -path u_north $parasitics
  mode_constraints $sdc
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} { fail_to_run "$sdc makes no clock clk" }
  set_propagated_clock $clock
  puts [format "MODE %s: %s, clock period %.0f ps" $mode $sdc [get_property $clock period]]

  # A late north clock is an interconnect delay from the clock port to the north instance's clock pins. The timer
  # takes source latency only at a clock's own port, and network latency on a pin would make its tree ideal.
  foreach side {south north} {
    dict set clock_loads $side [get_pins -of_objects [get_nets u_$side/clk] -filter "direction == input"]
    if {![llength [dict get $clock_loads $side]]} { fail_to_run "the clock drives nothing in u_$side" }
  }
  if {$north_clock_delay != 0} {
    set sdf $work_dir/north_clock.sdf
    set value "($north_clock_delay:$north_clock_delay:$north_clock_delay)"
    set file [open $sdf w]
    puts $file "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"$top\") (TIMESCALE 1ps)"
    puts $file "  (CELL (CELLTYPE \"$top\") (INSTANCE)"
    puts $file "    (DELAY (ABSOLUTE"
    foreach pin [dict get $clock_loads north] {
      puts $file "      (INTERCONNECT clk [get_full_name $pin] $value $value)"
    }
    puts $file "    ))))"
    close $file
    foreach corner {slow fast} { read_sdf -corner $corner $sdf }
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach side {south north} {
      set latest [tcl::mathfunc::max {*}[lmap pin [dict get $clock_loads $side] { get_property $pin arrival_max_rise }]]
      lappend arrivals [format "%s %.1f ps" $side $latest]
    }
    puts "CLOCK $mode [dict get $corner_process $corner]: clock pins of [join $arrivals {, }] after the port"
  }

  foreach check {setup hold} side {max min} corner {slow fast} {
    set worst ""
    set timed 0
    foreach entry $chain_nets {
      lassign $entry net driver
      set receiver [expr {$driver eq "u_south" ? "u_north" : "u_south"}]
      set path [chain_path $net $side $corner]
      if {$path eq ""} {
        lappend failures [list -Inf "$mode $check: no path through $net"]
        continue
      }
      lassign $path slack start end
      if {![string match $driver/* $start] || ![string match $receiver/* $end]} {
        lappend failures [list -Inf "$mode $check: the path through $net runs from $start to $end"]
      }
      incr timed
      puts [format "PATH %-5s %-5s %-28s %8.1f ps  %s -> %s" $mode $check $net $slack $start $end]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $net $start $end] }
      if {$slack < 0} {
        lappend failures [list $slack [format "%s %s: %.1f ps through %s, %s -> %s" $mode $check $slack $net $start $end]]
      }
    }
    if {$worst ne ""} {
      lassign $worst slack net start end
      dict set summary $mode $check [format "%.1f" $slack]
      puts [format "WORST %s %s (%s): %.1f ps through %s, %s -> %s" $mode $check \
        [dict get $corner_process $corner] $slack $net $start $end]
      puts [format "FIGURE stack_%s_%s_ps %.1f" $mode $check $slack]
    }
    puts "TIMED $mode $check: $timed of [llength $chain_nets] abutment nets"
  }
}

# VERDICT
# Paths that could not be judged come first, then misses from the worst.
set failures [lsort -real -index 0 $failures]
foreach failure [lrange $failures 0 19] { puts "FAIL stacked_chains: [lindex $failure 1]" }
if {[llength $failures] > 20} { puts "FAIL stacked_chains: [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} { exit 1 }
set figures [lmap mode [dict keys $mode_files] {
  format "%s setup %s, hold %s ps" $mode [dict get $summary $mode setup] [dict get $summary $mode hold]
}]
puts "PASS stacked_chains: [llength $chain_nets] abutment nets met at a functional period of $period ps, [join $figures {; }]"
exit 0
