# Writes the clock tree of one saved stage as a table: every buffer and gate of the tree with its driver, level,
# place, the registers, macro pins, gates and buffers that it drives, their units, and the length of the net that
# it drives (routed length where the net has wires, else the half perimeter of its pins). The macros' outlines
# follow, for the picture. flow/clock_census.py summarizes the table and draws it.
source flow/settings.tcl
source flow/settings_back.tcl

read_physical_libraries
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set tree_masters [concat $clock_buffers $clock_root_buffer]

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_lane\[([0-9]+)\]} $name found lane]} { return lane$lane }
  return [lindex [split [lindex [split $name .] 0] {[}] 0]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { return [ord::dbu_to_microns [$wire getLength]] }
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr {[$box getDX] + [$box getDY]}]]
}

proc is_tree_cell {inst} {
  global tree_masters
  set master [[$inst getMaster] getName]
  return [expr {$master in $tree_masters || [string match ICG* $master]}]
}

set out [open $::env(CENSUS_OUT) w]
puts $out [join {kind name master level domain parent x y flops macros gates buffers units wire_um} \t]
set rows 0

proc visit {inst parent level domain} {
  global out rows
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  if {$kind eq "gate"} { set domain [$inst getName] }
  set net [output_net $inst]
  set counts {flops 0 macros 0 gates 0 buffers 0}
  set units {}
  set children {}
  set length 0.0
  if {$net ne "NULL"} {
    set length [net_length $net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set sink [$term getInst]
      set sink_master [$sink getMaster]
      if {[is_tree_cell $sink]} {
        dict incr counts [expr {[string match ICG* [$sink_master getName]] ? "gates" : "buffers"}]
        lappend children $sink
      } elseif {[$sink_master isBlock]} {
        dict incr counts macros
        dict incr units [unit_of [$sink getName]]
      } elseif {[$sink_master isSequential]} {
        dict incr counts flops
        dict incr units [unit_of [$sink getName]]
      }
    }
  }
  set box [$inst getBBox]
  set unit_text [join [lmap {unit count} $units { string cat $unit : $count }] ,]
  puts $out [join [list $kind [$inst getName] $master $level $domain $parent \
    [format %.2f [ord::dbu_to_microns [$box xCenter]]] [format %.2f [ord::dbu_to_microns [$box yCenter]]] \
    [dict get $counts flops] [dict get $counts macros] [dict get $counts gates] [dict get $counts buffers] \
    [expr {$unit_text eq "" ? "-" : $unit_text}] [format %.1f $length]] \t]
  incr rows
  foreach child $children { visit $child [$inst getName] [expr {$level + 1}] $domain }
}

set port [$block findBTerm clk]
if {$port eq "NULL"} { error "census: no clock port clk" }
set root [$port getNet]
set port_box [$port getBBox]
foreach term [$root getITerms] {
  set inst [$term getInst]
  if {[is_tree_cell $inst]} { visit $inst clk 1 root }
}
if {$rows == 0} { error "census: the clock port drives no buffer or gate" }

# Sinks of the tree's leaves, for the picture: one row for each register or macro pin, with its driver
foreach inst [$block getInsts] {
  if {![is_tree_cell $inst]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set sink [$term getInst]
    if {[is_tree_cell $sink]} continue
    set master [$sink getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} { set box [$sink getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    puts $out [join [list sink [$sink getName]/[[$term getMTerm] getName] [$master getName] - - [$inst getName] \
      [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] 0 0 0 0 - 0] \t]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [join [list macro [$inst getName] [[$inst getMaster] getName] - - - \
    [format %.2f [ord::dbu_to_microns [$box xMin]]] [format %.2f [ord::dbu_to_microns [$box yMin]]] \
    [format %.2f [ord::dbu_to_microns [$box xMax]]] [format %.2f [ord::dbu_to_microns [$box yMax]]] 0 0 - 0] \t]
}
set die [$block getDieArea]
puts $out [join [list die $design - - - - 0 0 [format %.2f [ord::dbu_to_microns [$die xMax]]] \
  [format %.2f [ord::dbu_to_microns [$die yMax]]] 0 0 - 0] \t]
close $out
puts "CENSUS $rows tree cells written to $::env(CENSUS_OUT)"
