set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN TWINS
# Each flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL). The twins have more pins, which swapMaster
# refuses, so each flop is rebuilt under its own name. SI stays open until the chains are stitched.
set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } elseif {[string match ICG* $master_name]} {
    # Clock gates open while scan_en is high
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "SCAN $swapped flops swapped, $gates clock gates on scan_en"
