# CORNERS
# Setup is judged at SS and hold at FF. The SRAMs have one typical view, which both corners share.
set corners {slow fast}
set corner_process {slow SS fast FF}

proc read_corner_libraries {} {
  global platform_dir macro_masters vt_flavours corners corner_process
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    foreach vt $vt_flavours {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*] {
          if {![string match *250407* $file]} { read_liberty -corner $corner $file }
        }
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc report_corner_timing {stage} {
  puts "TIMING $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
  }
}

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} { error "no $side path found" }
  return [get_property $path slack]
}

# CLOCK TREE
# Estimates price clock wires at M5, where the tree is routed, rather than at the platform's mean of all layers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set insertion_limit 380            ;# ps at SS, every flop and macro clock pin
set skew_limit 60                  ;# ps
set skew_target 39                 ;# ps at SS, the tree builder's bound, priced as setup uncertainty before the tree
set macro_clock_pins 17            ;# one on each 1RW macro, read and write clocks on each input-buffer macro
set cts_setup_margin 10            ;# ps

# HOLD REPAIR
# Global route and the ECO repair hold to the same margin, so the ECO adds only what extraction shows beyond
# the global route's estimate. The margin is kept for flat timing at the top, which reads hold a few ps worse.
set hold_margin 10                 ;# ps

# The delay cells give two to three times the delay of a buffer of the same area. The platform bars them with
# the other sub-unit drives, so they are allowed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# A delay cell can land on a long net: an HB1 that drove two register file macros 21 um apart reached 371 ps
# of slew against the 320 ps limit. Slew and load are repaired again once the delay cells are barred, so that
# the repair buffers such a net rather than choosing another delay cell.
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  repair_design
}

# GLOBAL ROUTE
set route_setup_margin 5           ;# ps
set route_wns_floor -30            ;# ps; detailed routing starts only above this setup slack

# DETAILED ROUTE
set route_iterations 64

# The router leaves its last violations in its report, one "violation type" entry each.
proc router_violations {report} {
  if {![file exists $report]} { error "the router wrote no report at $report" }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $file
  return $count
}

# ECO
set eco_setup_margin 5             ;# ps

# THRESHOLD RECOVERY (flow/vt_recovery.tcl), on the routed block's extraction
set vt_recovery_margin 15          ;# ps of setup slack that a cell needs before it is tried one threshold higher
set vt_recovery_slice 1024         ;# cells swapped at a time, halved when a slice costs too much
set vt_recovery_least 16           ;# the smallest slice tried

# FINISH
# Plain fillers only: the decap cells carry M1 that can break spacing to wires routed before them.
# Each threshold flavour needs its own, since the implant layers must match their neighbours.
set filler_cells {}
foreach vt $vt_flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
