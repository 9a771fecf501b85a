source flow/settings.tcl

read_physical_libraries
read_libraries
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The die holds the synthesized cells and the macros with their halos at the target utilization, 1.6 times as tall as wide.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set die_area [expr {($cell_area + $macro_area) / $target_utilization}]
set site_width 0.054
set row_height 0.270
set rows [expr {round(sqrt($die_area * $aspect_ratio) / $row_height)}]
set sites [expr {round(sqrt($die_area / $aspect_ratio) / $site_width)}]
puts "OUTLINE from the netlist $sites sites by $rows rows"
if {[info exists frozen_sites]} {
  set sites $frozen_sites
  set rows $frozen_rows
}
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
puts [format "OUTLINE cells %.1f um2, macros with halos %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACROS
# Macros stand on a 0.432 x 2.16 um grid, which keeps their M4 pins on the routing tracks and their edges on the site grid.
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A row of macros from west to east in the given orientations. R0 has its pins on the west edge and MY on the
# east edge, and every pin edge faces a channel of rows; an MY macro followed by an R0 macro share one.
# Returns the x of the east edge of the row, channel included.
proc place_macro_row {macros x_start y_centre channel orientations} {
  global macro_halo
  set x $x_start
  set previous R0
  foreach inst $macros orient $orientations {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orient eq "R0" && $previous ne "MY"} { set x [expr {$x + $channel}] }
    set left [snap [expr {$x + $macro_halo}] 0.432]
    set bottom [snap [expr {$y_centre - $height / 2}] 2.16]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [expr {$left + $width + $macro_halo}]
    if {$orient eq "MY"} { set x [expr {$x + $channel}] }
    set previous $orient
  }
  return $x
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set spine_centre [expr {$die_height / 2}]
set spine_bottom [expr {$spine_centre - $spine_height / 2}]
set spine_top [expr {$spine_centre + $spine_height / 2}]

# Input buffer at the west end of the spine, then the constant memory with its pins toward the control logic
set x [place_macro_row [macros_named fakeregfile_128x64 *u_ib*u_slice*] $core_left $spine_centre $pin_channel {R0 MY R0 MY}]
set spine_macros_east [place_macro_row [macros_named fakeram7_256x32 *u_cst*] $x $spine_centre $pin_channel {MY}]

# Register file, A macros in the south half and B macros in the north half, each row centred in its half. The
# lanes lie east of the row and in the strips above and below it.
set south_centre [expr {($core_bottom + $spine_bottom) / 2}]
set north_centre [expr {($spine_top + $core_top) / 2}]
place_macro_row [macros_named fakeram_256x128 *u_rf*u_bank?_a*] $core_left $south_centre $rf_channel {R0 MY R0 MY}
place_macro_row [macros_named fakeram_256x128 *u_rf*u_bank?_b*] $core_left $north_centre $rf_channel {R0 MY R0 MY}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

proc place_side_pins {names layer edge first step} {
  global die_width die_height
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set at $first
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $at];           set size [list [expr {8 * $width}] $width] }
      east  { set location [list $die_width $at];  set size [list [expr {8 * $width}] $width] }
      south { set location [list $at 0];           set size [list $width [expr {8 * $width}]] }
      north { set location [list $at $die_height]; set size [list $width [expr {8 * $width}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# West edge: the clock on the middle track, the static inputs beside it, and the pixel port around them with
# pixels 0 to 3 below and 4 to 7 above the clock, as the lanes lie.
set m4_pitch 0.048
set m4_offset 0.012
set west_pitch [expr {$side_pin_pitch * $m4_pitch}]
set centre_track [track $spine_centre $m4_offset $m4_pitch]
set below [concat [bits pix_data 0 127] [bits pix_mask 0 3] pix_valid pix_first rst_n scan_en cfg_id\[0\]]
set above [concat cfg_id\[1\] cfg_id\[2\] pix_ready pix_last [bits pix_mask 4 7] [bits pix_data 128 255]]
place_side_pins clk $horizontal_pin_layer west $centre_track 0
place_side_pins $below $horizontal_pin_layer west [expr {$centre_track - [llength $below] * $west_pitch}] $west_pitch
place_side_pins $above $horizontal_pin_layer west [expr {$centre_track + $west_pitch}] $west_pitch

# East edge: each half carries its own pixels' results, spread over the half; handshake in the middle.
set south_results [concat [bits res_data 0 127] [bits res_kill 0 3]]
set north_results [concat [bits res_kill 4 7] [bits res_data 128 255]]
set east_pitch [expr {floor(($spine_bottom - $core_bottom) / [llength $south_results] / $m4_pitch) * $m4_pitch}]
place_side_pins $south_results $horizontal_pin_layer east [track [expr {$core_bottom + $east_pitch / 2}] $m4_offset $m4_pitch] $east_pitch
place_side_pins $north_results $horizontal_pin_layer east [track [expr {$spine_top + $east_pitch / 2}] $m4_offset $m4_pitch] $east_pitch
place_side_pins {res_valid res_ready res_last} $horizontal_pin_layer east [expr {$centre_track - $west_pitch}] $west_pitch

# South and north edges: chain inputs and outputs pair up at identical x, centred on the control logic of the spine.
set m5_pitch 0.048
set m5_offset 0.012
set chain_pitch [expr {$chain_pin_pitch * $m5_pitch}]
set chain_in [concat cfg_in_valid cfg_in_ready cfg_in_first [bits cfg_in_data 0 31] [bits scan_in 0 15]]
set chain_out [concat cfg_out_valid cfg_out_ready cfg_out_first [bits cfg_out_data 0 31] [bits scan_out 0 15]]
set chain_first [track [expr {($spine_macros_east + $core_right - [llength $chain_in] * $chain_pitch) / 2}] $m5_offset $m5_pitch]
place_side_pins $chain_in $vertical_pin_layer south $chain_first $chain_pitch
place_side_pins $chain_out $vertical_pin_layer north $chain_first $chain_pitch

# POWER GRID
source flow/pdn.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
