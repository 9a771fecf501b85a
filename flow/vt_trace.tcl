source flow/settings.tcl
source flow/settings_back.tcl

set trace_stage [expr {[info exists ::env(TRACE_STAGE)] ? $::env(TRACE_STAGE) : "eco"}]
set trace_list $::env(TRACE_LIST)
read_db $build_dir/$trace_stage.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]
if {![file exists $build_dir/$trace_stage.spef]} { error "no extraction at $build_dir/$trace_stage.spef" }
foreach corner $corners {
  read_spef -corner $corner $build_dir/$trace_stage.spef
}

# PIPELINE STAGES
set stages {
  IS      {u_sched.* u_issue.*}
  RA      {u_rf.u_bank*.u_sram/* u_ib.u_slice*.u_sram/* u_cst.u_ram.u_sram/*}
  RD      {u_rf.captured* u_ib.captured* u_cst.captured*}
  OP      {g_lane*.u_lane.a_m1* g_lane*.u_lane.b_m1* g_lane*.u_lane.c_m1*}
  M1      {g_lane*.u_lane.u_fma.*_m2*}
  M2      {g_lane*.u_lane.u_fma.*_m3*}
  M3      {g_lane*.u_lane.u_fma.*_m4*}
  M4      {g_lane*.u_lane.u_fma.result*}
  WB      {g_lane*.u_lane.result* g_lane*.u_lane.packed_value* g_lane*.u_lane.alpha_pass*}
  seq     {u_seq.*}
  cfg     {u_cfg.* u_state.*}
  ib      {u_ib.*}
  out     {u_out.*}
}

proc stage_of {pin_name} {
  global stages
  foreach {stage patterns} $stages {
    foreach pattern $patterns {
      if {[string first / $pattern] < 0} { set pattern $pattern/* }
      if {[string match $pattern $pin_name]} { return $stage }
    }
  }
  if {[string first / $pin_name] < 0} { return port }
  return other
}

proc output_pins {cell_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $cell_name]] {
    if {[get_property $pin direction] eq "output"} { lappend pins $pin }
  }
  return $pins
}

# Worst setup slack through any output of the cell, and that output
proc cell_setup {cell_name} {
  set worst ""
  set worst_pin ""
  foreach pin [output_pins $cell_name] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $pin }
  }
  return [list $worst $worst_pin]
}

proc slack_band {slack} {
  foreach limit {0 10 20 40 80} {
    if {$slack < $limit} { return "<$limit" }
  }
  return ">=80"
}

# LISTED CELLS
set listed {}
set channel [open $trace_list]
while {[gets $channel line] >= 0} {
  if {[llength $line] < 2} continue
  set name [lindex $line 0]
  if {[get_cells -quiet $name] eq ""} { error "listed cell $name is not in $trace_stage.odb" }
  lappend listed $name
}
close $channel
if {![llength $listed]} { error "no cells listed in $trace_list" }
puts "VT listed [llength $listed] cells from $trace_list, still SLVT now: [llength [lmap name $listed {
  if {![string match *_SL [get_property [get_cells $name] ref_name]]} continue
  set name
}]]"

proc census {label} {
  global listed
  set by_stage {}
  set by_band {}
  set by_start {}
  set by_register {}
  set unconstrained 0
  foreach name $listed {
    lassign [cell_setup $name] slack pin
    if {$slack eq ""} { incr unconstrained; continue }
    dict incr by_band [slack_band $slack]
    set path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
    if {$path eq ""} { incr unconstrained; continue }
    set end [stage_of [get_full_name [get_property $path endpoint]]]
    set start [stage_of [get_full_name [get_property $path startpoint]]]
    dict incr by_start "$start>$end"
    regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} register
    regsub {\$_[A-Z_]+/[A-Z]+$} $register {} register
    dict incr by_register $register
    if {![dict exists $by_stage $end]} {
      dict set by_stage $end [list 0 $slack]
    }
    lassign [dict get $by_stage $end] count least
    dict set by_stage $end [list [incr count] [expr {min($least, $slack)}]]
  }
  puts "VT $label unconstrained $unconstrained"
  foreach band {<0 <10 <20 <40 <80 >=80} {
    puts [format "VT %s band %-5s %6d" $label $band [expr {[dict exists $by_band $band] ? [dict get $by_band $band] : 0}]]
  }
  foreach stage [lsort [dict keys $by_stage]] {
    lassign [dict get $by_stage $stage] count least
    puts [format "VT %s endpoint %-6s cells %6d worst %7.1f ps" $label $stage $count $least]
  }
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $by_start] {
    puts [format "VT %s from>to %-12s cells %6d" $label $pair $count]
  }
  foreach {register count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_register] 0 23] {
    puts [format "VT %s register %-48s cells %6d" $label $register $count]
  }
}

proc totals {label} {
  puts [format "VT %s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, setup endpoints failing %d" $label \
    [worst_slack max] [worst_slack min] \
    [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
  foreach side {max min} corner {slow fast} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 3 -endpoint_path_count 1] {
      puts [format "VT %s %s path %.1f ps %s -> %s" $label $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# AS ROUTED
totals routed
census routed

# WITH THE LISTED CELLS IN LVT
foreach name $listed {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match *_SL $master]} continue
  replace_cell $cell [string range $master 0 end-2]L
}
totals lvt
census lvt
