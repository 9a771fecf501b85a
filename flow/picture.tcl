source flow/settings.tcl

read_physical_libraries
read_def $build_dir/$::env(STAGE).def
set block [ord::get_db_block]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]

# About 800 pixels tall
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set resolution [expr {$height / 2000}]

# The supply mesh would hide the cells. It is dropped from this session only.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# SPARES
# The spare cells are drawn in a colour of their own: over the whole layout, and alone with the cells and
# macros, where the wires would hide them.
if {$view in {layout spares}} {
  set spare_names {}
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} { lappend spare_names [$inst getName] }
  }
  puts "PICTURE [llength $spare_names] spare cells"
  proc draw_spares {} {
    global spare_names resolution view
    if {$view eq "spares"} {
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Instances/Physical/*" visible false
    }
    foreach name $spare_names { gui::highlight_inst $name 1 }
    save_image -resolution $resolution $::env(IMAGE)
  }
  gui::show draw_spares false
  exit
}

# UNITS
# Flat synthesis keeps the names of registers and macros only. Every other cell takes the unit of the first
# named cell that its outputs reach, or else of the cell that drives it.
proc unit_of {name} {
  if {[regexp {^u_rf\.captured\\?\[([0-9]+)\\?\]} $name found index]} {
    return [expr {$index % 256 < 128 ? "register file A" : "register file B"}]
  }
  if {[regexp {^g_lane\\?\[([0-9])\\?\]} $name found lane]} { return "lane $lane" }
  if {[regexp {^u_rf\.u_bank[0-3]_a\.} $name]} { return "register file A" }
  if {[regexp {^u_rf\.u_bank[0-3]_b\.} $name]} { return "register file B" }
  if {[string match u_ib.* $name]} { return "input buffer" }
  if {[string match u_out.* $name]} { return "output staging" }
  if {[regexp {^(u_seq|u_sched|u_issue|u_cfg|u_state|u_cst|u_reset|u_lane_gate)} $name]} { return "constants and control" }
  return ""
}

set unit_groups {
  {input buffer} 0  {constants and control} 1  {register file A} 2  {register file B} 3
  {output staging} 6  {clock tree} 7
}
for {set lane 0} {$lane < 8} {incr lane} {
  dict set unit_groups "lane $lane" [expr {4 + $lane % 2}]
}

set label {}
set physical {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  lappend physical $inst
  if {[regexp {^(clkbuf|clkload|macro_clkbuf)} $name] || [string match ICG* $master]} {
    dict set label $name {clock tree}
    continue
  }
  set unit [unit_of $name]
  if {$unit ne ""} { dict set label $name $unit }
}

set loads {}
set drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    } else {
      lappend sinks [[$term getInst] getName]
    }
  }
  if {$driver eq ""} continue
  dict lappend loads $driver {*}$sinks
  foreach sink $sinks { dict lappend drivers $sink $driver }
}

foreach links [list $loads $drivers] {
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name neighbours} $links {
      if {[dict exists $label $name]} continue
      foreach neighbour $neighbours {
        if {[dict exists $label $neighbour]} {
          dict set label $name [dict get $label $neighbour]
          set changed 1
          break
        }
      }
    }
  }
}

# Centre of each unit, for its name
set sum_x {}
set sum_y {}
set count {}
foreach inst $physical {
  set name [$inst getName]
  if {![dict exists $label $name]} continue
  set unit [dict get $label $name]
  set box [$inst getBBox]
  dict incr count $unit
  dict set sum_x $unit [expr {([dict exists $sum_x $unit] ? [dict get $sum_x $unit] : 0) + ([$box xMin] + [$box xMax]) / 2}]
  dict set sum_y $unit [expr {([dict exists $sum_y $unit] ? [dict get $sum_y $unit] : 0) + ([$box yMin] + [$box yMax]) / 2}]
}
set unlabelled [expr {[llength $physical] - [dict size $label]}]
puts "PICTURE [dict size $label] cells in [dict size $count] units, $unlabelled without a unit"

# Halos are drawn as blockages, in this session only.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}

proc draw {} {
  global view label unit_groups count sum_x sum_y resolution
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$view eq "units"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    dict for {name unit} $label {
      gui::highlight_inst $name [dict get $unit_groups $unit]
    }
    dict for {unit cells} $count {
      set x [ord::dbu_to_microns [expr {[dict get $sum_x $unit] / $cells}]]
      set y [ord::dbu_to_microns [expr {[dict get $sum_y $unit] / $cells}]]
      if {$unit ne "clock tree"} { gui::add_label $x $y $unit center white 14 }
    }
  } else {
    # The clock nets and the tree's cells alone
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    dict for {name unit} $label {
      if {$unit eq "clock tree"} { gui::highlight_inst $name 7 }
    }
  }
  save_image -resolution $resolution $::env(IMAGE)
}

gui::show draw false
