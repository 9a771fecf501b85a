source flow/settings.tcl

read_physical_libraries
read_def $build_dir/$::env(STAGE).def

# The supply mesh would hide the cells. It is dropped from this session only.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# About 800 pixels tall
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 2000}] $::env(IMAGE)
