# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design helike_sc
set site asap7sc7p5t
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32}
set vt_flavours {R L SL}

proc read_libraries {} {
  global platform_dir macro_masters vt_flavours
  foreach vt $vt_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
        if {![string match *250407* $file]} { read_liberty $file }
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_physical_libraries {} {
  global platform_dir macro_masters vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# M8 and M9 carry no resistance in the platform, which stops the drop analysis, so they get the extraction rules' values.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# FLOORPLAN
set target_utilization 0.64
set aspect_ratio 1.6               ;# height / width

# The outline was frozen with the RTL: 11,563 um2 of synthesized cells and 17,014 um2 of macros with halos at
# 64% and 1.6:1 give 3094 sites by 990 rows.
set frozen_sites 3094
set frozen_rows 990
set core_margin 0.54               ;# two rows, so that abutted neighbours share no rail
set macro_halo 2.0
set spine_height 50.0
set pin_channel 14.0               ;# narrower rows beside a macro get no tap cell
set rf_channel 20.0                ;# beside the register-file pins, the middle one shared by two macros
set tap_distance 25

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5
set side_pin_pitch 4               ;# in M4 tracks
set chain_pin_pitch 6              ;# in M5 tracks

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_layer_adjustment 0.25

# OPTIMIZATION
# The same cells as synthesis may use, with the scan flops that the swap brings in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# PLACEMENT
set place_density 0.70
set placed_setup_margin 0
set scan_chain_count 16

# SPARE CELLS
# One cluster on a 20 um grid over the rows, and one every 10 um up the spine. AO22 stands in for a MUX2, which
# the kit lacks; with a spare inverter it makes one. The flop is the scan flop that the swap uses.
set spare_prefix spare_
set spare_pitch 20.0               ;# um
set spare_spine_pitch 10.0         ;# um, cluster rows in the spine
set spare_reach {9.0 4.0}          ;# um each way from a cluster's centre, x and y
set spare_cluster {
  TIELOx1_ASAP7_75t_R tielo 1
  SDFHx1_ASAP7_75t_R flop 1
  AOI22x1_ASAP7_75t_R aoi 2
  AO22x1_ASAP7_75t_R ao 2
  NAND2x1_ASAP7_75t_R nand 3
  NOR2x1_ASAP7_75t_R nor 3
  BUFx2_ASAP7_75t_R buf 1
  INVx1_ASAP7_75t_R inv 3
  TIEHIx1_ASAP7_75t_R tiehi 1
}
set ::scan_en_free 1
