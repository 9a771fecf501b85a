source flow/settings.tcl
source flow/settings_back.tcl

set power_stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "eco"}]
read_db $build_dir/$power_stage.odb

# TT is added to the flow's two corners for this report only.
set corners {slow typical fast}
set corner_process {slow SS typical TT fast FF}
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_propagated_clock [all_clocks]
if {![file exists $build_dir/$power_stage.spef]} { error "no extraction at $build_dir/$power_stage.spef" }
foreach corner $corners {
  read_spef -corner $corner $build_dir/$power_stage.spef
}

# STANDARD CELL LEAKAGE
# Macros are left out, since their views are typical-only and carry the specification's estimates.
foreach corner {slow typical} {
  set file $build_dir/leakage_$corner.json
  report_power -corner $corner -format json -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set leakage 0.0
  set parts {}
  foreach group {Sequential Combinational Clock} {
    set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text found value]} { error "report_power gave no $group leakage in $file" }
    set leakage [expr {$leakage + $value}]
    lappend parts [format "%s %.1f" [string tolower $group] [expr {$value * 1e6}]]
  }
  puts [format "LEAKAGE %s standard cells %.1f uW (%s)" $corner [expr {$leakage * 1e6}] [join $parts ", "]]
}
