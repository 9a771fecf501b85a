source flow/settings.tcl
read_db $build_dir/$::env(STAGE).odb
read_libraries
set ::clock_tree_built [expr {$::env(STAGE) ne "place"}]
read_sdc constraints/func.sdc
set_wire_values
if {$::env(STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# WHOLE BLOCK
set period [get_property [get_clocks clk] period]
set endpoint_limit 200000
set failing [find_timing_paths -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
puts [format "BLOCK period %.0f ps  worst %.1f ps  total %.1f ps  failing endpoints %d" \
  $period $worst $total [llength $failing]]

# PIPELINE STAGES BY ENDPOINT
set stages {
  IS      {u_sched.* u_issue.*}
  RA      {u_rf.u_bank*.u_sram/* u_ib.u_slice*.u_sram/* u_cst.u_ram.u_sram/*}
  OP      {g_lane*.u_lane.a_m1* g_lane*.u_lane.b_m1* g_lane*.u_lane.c_m1*}
  M1      {g_lane*.u_lane.u_fma.*_m2*}
  M2      {g_lane*.u_lane.u_fma.*_m3*}
  M3      {g_lane*.u_lane.u_fma.*_m4*}
  M4      {g_lane*.u_lane.u_fma.result*}
  WB      {g_lane*.u_lane.result* g_lane*.u_lane.export_result* g_lane*.u_lane.packed_value* g_lane*.u_lane.alpha_pass*}
  seq     {u_seq.*}
  cfg     {u_cfg.* u_state.*}
  ib      {u_ib.*}
  out     {u_out.*}
}

proc report_group {name paths} {
  global endpoint_limit
  if {[llength $paths] == 0} {
    puts "STAGE $name: no constrained path"
    return
  }
  set worst [lindex $paths 0]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "STAGE %-6s slack %8.1f ps  total %9.1f ps  failing %5d  %s -> %s" \
    $name [get_property $worst slack] $total $failing $start $end]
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
    error "stage $stage: no endpoint matches $patterns"
  }
  report_group $stage [find_timing_paths -to $endpoints -path_delay max -group_path_count $endpoint_limit \
    -endpoint_path_count 1]
}

# MACRO READS
set macros [get_cells {u_rf.u_bank*.u_sram u_ib.u_slice*.u_sram u_cst.u_ram.u_sram}]
report_group RD [find_timing_paths -from $macros -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1]

# PORT GROUPS
set port_groups {
  pix_in    {from {pix_valid pix_first pix_last pix_mask[*] pix_data[*]}}
  pix_out   {to   {pix_ready}}
  res_out   {to   {res_valid res_last res_kill[*] res_data[*]}}
  res_in    {from {res_ready}}
  cfg_in    {from {cfg_in_valid cfg_in_first cfg_in_data[*] cfg_out_ready}}
  cfg_out   {to   {cfg_in_ready cfg_out_valid cfg_out_first cfg_out_data[*]}}
  static    {from {rst_n cfg_id[*]}}
}
foreach {group side_ports} $port_groups {
  lassign $side_ports side names
  set ports [get_ports $names]
  report_group $group [find_timing_paths -$side $ports -path_delay max -group_path_count $endpoint_limit \
    -endpoint_path_count 1]
}
