lassign $argv file_list sdc_file out_dir
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the macros, which are in ns and pF, come last.
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}

# CELLS
# Only flops with a scan twin are used (DFFHQx4 and the set/reset flop have none), and no latches.
# The platform bars the smallest cells to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# RTL
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list

read_rtl -top helike_sc -include rtl {*}$sources

# REGISTERS
# Equal lane registers stay apart, and every register keeps its polarity, so that sign-off and the
# equivalence check can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
set_clock_gating -cells ICGx1_ASAP7_75t_R -auto

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir/eq
synthesize -effort high -stages $out_dir/eq/stages
write_hints $out_dir/eq/hints
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
