# Spares go in after detailed placement, into the sites that it left free. Placed earlier, cells without a
# connection would be spread by the global placer and pushed about by every repair, and would take the room of
# the logic that timing wants close together.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set row_base [$core yMin]

# ROWS AND WHAT FILLS THEM
# Both are kept by row index, as site spans in database units.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set occupied {}
proc occupy {left bottom right top} {
  global occupied row_base row_height
  set first [expr {max(0, ($bottom - $row_base) / $row_height)}]
  set last [expr {($top - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list $left $right]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free span of a row nearest to the target x that takes a cell of the given width, as {x orient distance}
proc free_spot {index width low high target} {
  global segments occupied site_width
  if {![dict exists $segments $index]} { return "" }
  set taken [expr {[dict exists $occupied $index] ? [lsort -integer -index 0 [dict get $occupied $index]] : {}}]
  set best ""
  foreach segment [dict get $segments $index] {
    lassign $segment segment_left segment_right orient
    set left [expr {max($segment_left, $low)}]
    set right [expr {min($segment_right, $high)}]
    set gaps {}
    set cursor $left
    foreach span $taken {
      lassign $span from to
      if {$to <= $cursor} continue
      if {$from >= $right} break
      if {$from > $cursor} { lappend gaps [list $cursor $from] }
      set cursor [expr {max($cursor, $to)}]
    }
    if {$cursor < $right} { lappend gaps [list $cursor $right] }
    foreach gap $gaps {
      lassign $gap from to
      set first [expr {$segment_left + (($from - $segment_left + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$segment_left + (($to - $width - $segment_left) / $site_width) * $site_width}]
      if {$last < $first} continue
      set wanted [expr {$segment_left + (($target - $width / 2 - $segment_left) / $site_width) * $site_width}]
      set x [expr {min(max($wanted, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $orient $distance] }
    }
  }
  return $best
}

# CLUSTER CENTRES
# Cluster rows 20 um apart in the lane halves and 10 um apart in the spine, columns 20 um apart. A centre
# inside a macro or its halo has no cluster.
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set spine_bottom [expr {$die_height / 2 - $spine_height / 2}]
set spine_top [expr {$die_height / 2 + $spine_height / 2}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set cluster_rows {}
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $spine_bottom} {set y [expr {$y + $spare_pitch}]} {
  lappend cluster_rows [list $y south]
}
for {set y [expr {$spine_bottom + $spare_spine_pitch / 2}]} {$y < $spine_top} {set y [expr {$y + $spare_spine_pitch}]} {
  lappend cluster_rows [list $y spine]
}
for {set y [expr {$spine_top + $spare_pitch / 2}]} {$y < $core_top - $spare_pitch / 4} {set y [expr {$y + $spare_pitch}]} {
  lappend cluster_rows [list $y north]
}

set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc in_macro {x y} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

set centres {}
foreach cluster_row $cluster_rows {
  lassign $cluster_row y region
  for {set x [expr {$core_left + $spare_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_pitch}]} {
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    if {![in_macro $centre_x $centre_y]} { lappend centres [list $centre_x $centre_y $region] }
  }
}

# CLUSTERS
# Each cell takes the free site nearest the centre in the rows within reach. All inputs hang on the cluster's
# TIELO, the flop's clock, scan input and scan enable too, so the flop is on no clock tree and no chain. The
# TIEHI is left open as the constant one for a fix.
lassign $spare_reach reach_x reach_y
set reach_x [ord::microns_to_dbu $reach_x]
set reach_y [ord::microns_to_dbu $reach_y]
set db [ord::get_db]
set spares {}
set spare_nets {}
set cluster 0
set region_cells {}
foreach centre $centres {
  lassign $centre centre_x centre_y region
  set name [format "%s%02d" $spare_prefix $cluster]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  lappend spare_nets $tie_net
  set centre_row [expr {($centre_y - $row_base) / $row_height}]
  set row_reach [expr {$reach_y / $row_height}]
  foreach {master_name kind count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set width [$master getWidth]
    for {set copy 0} {$copy < $count} {incr copy} {
      set best ""
      for {set index [expr {$centre_row - $row_reach}]} {$index <= $centre_row + $row_reach} {incr index} {
        set spot [free_spot $index $width [expr {$centre_x - $reach_x}] [expr {$centre_x + $reach_x}] $centre_x]
        if {$spot eq ""} continue
        set distance [expr {[lindex $spot 2] + abs($index - $centre_row) * $row_height}]
        if {$best eq "" || $distance < [lindex $best 3]} { set best [list $index {*}[lrange $spot 0 1] $distance] }
      }
      if {$best eq ""} {
        error "spares: no room for $master_name of cluster $cluster within reach of\
          ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um"
      }
      lassign $best index x orient
      set y [expr {$row_base + $index * $row_height}]
      set inst [odb::dbInst_create $block $master ${name}_$kind$copy]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      occupy $x $y [expr {$x + $width}] [expr {$y + $row_height}]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $tie_net }
      }
      if {$kind eq "tielo"} { [$inst findITerm L] connect $tie_net }
      lappend spares $inst
      dict incr region_cells $region
    }
  }
  incr cluster
}
global_connect

# LEGALIZATION
# The spares already stand on free sites, so the placer should move nothing; what it moves is reported.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
set moved_spares 0
set moved_cells 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
  if {[string match $spare_prefix* [$inst getName]]} { incr moved_spares } else { incr moved_cells }
}

# The spares stay where they are and out of every repair. A dont_touch flop on the clock net would stop the
# tree builder, which is why the flop's clock is tied instead.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $spare_nets { $net setDoNotTouch 1 }

set area 0
foreach inst $spares {
  set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
puts [format "SPARES %d clusters, %d cells, %.1f um2; %s" $cluster [llength $spares] $area \
  [join [lmap {region cells} $region_cells {format "%s %d" $region $cells}] ", "]]
puts "SPARES legalization moved $moved_spares spares and $moved_cells other cells"
