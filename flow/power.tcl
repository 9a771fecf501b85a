source flow/settings.tcl
source flow/settings_back.tcl

set corner $::env(POWER_CORNER)
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
set table_file $::env(POWER_TABLE)
set vcd [expr {[info exists ::env(POWER_VCD)] ? $::env(POWER_VCD) : ""}]
set saif [expr {[info exists ::env(POWER_SAIF)] ? $::env(POWER_SAIF) : ""}]
set min_annotated_pct 95.0
if {$vcd ne "" && $saif ne ""} { error "give POWER_VCD or POWER_SAIF, not both" }

# LIBRARIES OF THE CORNER
# The files that read_libraries takes at SS, here at any corner, and the macros' single view
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]
    if {$files eq ""} { error "no $group ${vt}VT library at $corner" }
    foreach file $files {
      if {![string match *250407* $file]} { read_liberty $file }
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DATABASE AND PARASITICS
# A routed stage reads its extraction. Earlier stages estimate their wires as the flow does at that stage: from
# the guides that global route saved in the database, or from the placement with the clock priced on its layer.
read_db $::env(POWER_DATABASE)/$stage.odb
switch $stage {
  route - eco - final {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS $stage: $::env(POWER_SPEF)"
  }
  global_route {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]] > 0} { incr guided }
    }
    if {$guided == 0} { error "$stage.odb holds no global route guides" }
    set_wire_values
    estimate_parasitics -global_routing
    puts "PARASITICS $stage: estimated from the guides of $guided nets"
  }
  place - cts {
    set_wire_values
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "PARASITICS $stage: estimated from the placement"
  }
  default { error "no parasitics for stage $stage" }
}

# ACTIVITY
# Leakage needs no workload. Every pin gets no transitions and a duty of one half, so internal and switching
# power are zero and each state-dependent leakage table is averaged over its input states.
set activity [expr {$vcd ne "" ? $vcd : $saif}]
if {$activity eq ""} {
  set_power_activity -global -density 0 -duty 0.5
  puts "ACTIVITY none: density 0, duty 0.5 on every pin"
} else {
  # read_vcd needs the clock. Once a clock is defined, power gives every pin of the tree before the first gate
  # the clock's own activity, so the clock is removed again, before read_saif, which needs none, or after
  # read_vcd. All pins then take the run's activity, as in the sign-off power run, which defines no clock.
  read_sdc constraints/func.sdc
  set period_s [expr {[get_property [get_clocks clk] period] * [sta::time_ui_sta 1.0]}]
  if {$vcd ne ""} {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    delete_clock [all_clocks]
  } else {
    delete_clock [all_clocks]
    read_saif -scope $::env(POWER_SCOPE) $saif
  }
  puts [format "ACTIVITY %s, scope %s, clock period %.0f ps" $activity $::env(POWER_SCOPE) [expr {$period_s * 1e12}]]
}

# INSTANCE TABLE
# Physical cells without a Liberty view are written with zero power, as the sign-off table has them.
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set register_clocks 0
set toggling_clocks 0
set fastest_clock 0.0
if {$activity ne ""} { set unannotated_file [open $table_file.unannotated w] }
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table [join [list $name $cell 0.0 0.0 0.0 0.0] \t]
    continue
  }
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {$activity eq ""} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin in {vcd saif}} {
      incr annotated
    } else {
      puts $unannotated_file "[get_full_name $pin] $origin"
    }
    if {[get_property $pin is_register_clock]} {
      incr register_clocks
      if {$origin in {vcd saif} && $density > 0} {
        incr toggling_clocks
        if {$density > $fastest_clock} { set fastest_clock $density }
      }
    }
  }
}
close $table
puts "TABLE $table_file"
report_power
if {$activity eq ""} exit
close $unannotated_file

# ANNOTATION
# Nearly every pin must take its activity from the run, and the ungated registers must see two clock
# transitions a period.
set clock_ratio [expr {$fastest_clock * $period_s / 2.0}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "FIGURE annotated_pct %.2f" $annotated_pct]
puts "FIGURE pins $pins"
puts "FIGURE unannotated_pins [expr {$pins - $annotated}]"
puts "FIGURE register_clock_pins $register_clocks"
puts "FIGURE toggling_register_clock_pins $toggling_clocks"
puts [format "FIGURE clock_transitions_per_half_period %.4f" $clock_ratio]
set failures {}
if {$annotated_pct < $min_annotated_pct} {
  lappend failures [format "%.2f%% of %d pins annotated, under %.0f%%" $annotated_pct $pins $min_annotated_pct]
}
if {abs($clock_ratio - 1.0) > 0.01} {
  lappend failures [format "the fastest register clock pin toggles %.4f times a half period" $clock_ratio]
}
if {$toggling_clocks == 0} {
  lappend failures "no register clock pin toggles in the run"
}
foreach failure $failures { puts "FAIL power annotation: $failure" }
if {$failures ne ""} { exit 1 }
puts "PASS power annotation"
