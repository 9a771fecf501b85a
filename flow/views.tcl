source flow/settings.tcl
source flow/settings_back.tcl

# One corner a session: with several loaded, a fast view took the slow corner's clock to output.
set process $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

# LIBRARIES OF THE CORNER
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*] {
      if {![string match *250407* $file]} { read_liberty $file }
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# TIMING VIEW
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1
write_timing_model -library_name ${design}_$process $views_dir/${design}_$process.lib

# ASAP7 has one set of extraction rules, so every corner's parasitics are the same routed extraction.
file copy -force $build_dir/final.spef $views_dir/${design}_$process.spef

# ABSTRACT, NETLIST AND PARASITICS
# The same for every corner, so they are written with the slow view only.
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells $filler_cells $views_dir/$design.v

  # The block's constraints of each mode, the functional mode once for each speed grade (VIEW_GRADES, periods
  # in ps), written out with every port budget resolved, so that the top can read them without this project's
  # scripts. Each file is read on top of the last one, and sets its clock and every port budget again.
  set ::clock_tree_built 1
  set ::scan_en_free 0
  # The port budgets count from the register clock pin whose arrival at SS lies nearest the mean of all register
  # clock pins, ties going to the first full name in sorted order, so the same netlist and parasitics always give
  # the same pin. It is printed for the hand-off notes, and a file without one fails.
  set sdc_views {}
  foreach period $::env(VIEW_GRADES) {
    lappend sdc_views func $period ${design}_func_$period.sdc
  }
  lappend sdc_views shift - ${design}_shift.sdc
  foreach {mode period sdc_name} $sdc_views {
    if {$mode eq "func"} { set ::env(CLOCK_PERIOD_PS) $period }
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/$sdc_name
    set sdc_file [open $views_dir/$sdc_name]
    set references {}
    foreach {option pin} [regexp -all -inline -- {-reference_pin \[get_pins (\{[^\}]+\}|[^\] ]+)\]} [read $sdc_file]] {
      lappend references [string trim $pin "{}"]
    }
    close $sdc_file
    set references [lsort -unique $references]
    if {[llength $references] != 1} { error "views: $sdc_name names [llength $references] reference pins" }
    puts "REFERENCE $sdc_name [lindex $references 0]"
  }
}
