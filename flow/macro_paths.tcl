source flow/settings.tcl
read_db $build_dir/final.odb
read_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set report_dir $build_dir/macro_paths
file mkdir $report_dir

# The pessimism that the derates leave after the reconvergence credit sits on the uncommon branches, from the
# last clock pin that launch and capture share: 5% of the nominal delay of each, taken from the late launch
# branch and the early capture branch.
proc clock_figures {report start period} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set section none
  set launch_rows {}
  set capture_rows {}
  set credit 0.0
  set slack ""
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "*clock clk (rise edge)*" $line]} {
      set section [expr {$section eq "none" ? "launch" : "capture"}]
      continue
    }
    if {$section eq "launch" && [string first " $start (" $line] >= 0} { set section data }
    if {[string match "*clock uncertainty*" $line]} { set section done }
    if {[string match "*clock reconvergence pessimism*" $line]} { set credit [lindex $fields 0] }
    if {[string match "*slack (*" $line]} { set slack [lindex $fields 0] }
    if {[llength $fields] < 4 || ![string is double -strict [lindex $fields 1]] || [lindex $fields 2] ni {^ v}} continue
    if {$section eq "launch"} { lappend launch_rows [list [lindex $fields 3] [lindex $fields 1]] }
    if {$section eq "capture"} { lappend capture_rows [list [lindex $fields 3] [expr {[lindex $fields 1] - $period}]] }
  }
  if {$slack eq "" || [llength $launch_rows] == 0 || [llength $capture_rows] == 0} {
    error "$report: no slack or clock path found"
  }
  set common_launch 0.0
  set common_capture 0.0
  foreach launch_row $launch_rows capture_row $capture_rows {
    if {$launch_row eq "" || $capture_row eq "" || [lindex $launch_row 0] ne [lindex $capture_row 0]} break
    set common_launch [lindex $launch_row 1]
    set common_capture [lindex $capture_row 1]
  }
  set launch [lindex $launch_rows end 1]
  set capture [lindex $capture_rows end 1]
  set launch_branch [expr {$launch - $common_launch}]
  set capture_branch [expr {$capture - $common_capture}]
  set pessimism [expr {$launch_branch * 0.05 / 1.05 + $capture_branch * 0.05 / 0.95}]
  return [list $slack $launch $capture $credit $launch_branch $capture_branch $pessimism]
}

proc report_macro_path {label macro side pins} {
  global report_dir registers
  set paths [find_timing_paths -from $registers -$side $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { error "$macro: no $label path" }
  set report $report_dir/[string map {. _ / _} $macro]_$label.rpt
  report_checks -from $registers -$side $pins -path_delay max -format full_clock_expanded -digits 1 > $report
  set start [get_full_name [get_property $paths startpoint]]
  lassign [clock_figures $report $start [get_property [get_clocks clk] period]] \
    slack launch capture credit launch_branch capture_branch pessimism
  puts [format "MACRO %-22s %-5s slack %6.1f  clock %6.1f / %6.1f  credit %5.1f  branches %5.1f / %5.1f  pessimism %4.1f ps  %s -> %s" \
    $macro $label $slack $launch $capture $credit $launch_branch $capture_branch $pessimism \
    $start [get_full_name [get_property $paths endpoint]]]
}

# MACROS
# Paths from ports are left out: their launch is the port budget, not a clock branch.
set registers [all_registers]
foreach inst [get_cells -hierarchical *u_sram] {
  set macro [get_full_name $inst]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin liberty_port]
    if {[get_property $port is_clock]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  report_macro_path write $macro to $inputs
  report_macro_path read $macro from $outputs
}
