source flow/settings.tcl
read_db $build_dir/$::env(STAGE).odb
read_libraries
read_sdc constraints/func.sdc
set_wire_values
if {$::env(STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# PIPELINE STAGES BY ENDPOINT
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

foreach {stage patterns} $stages {
  set endpoints {}
  foreach pattern $patterns {
    if {[string first / $pattern] < 0} {
      set pattern $pattern/*
    }
    foreach pin [get_pins -quiet $pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend endpoints $pin
      }
    }
  }
  if {[llength $endpoints] == 0} {
    puts "STAGE $stage: no endpoint matches $patterns"
    continue
  }
  set path [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "STAGE $stage: no constrained path"
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "STAGE %-4s slack %8.1f ps  %s -> %s" $stage $slack $start $end]
}
