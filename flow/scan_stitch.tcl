set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    error "scan stitch: [$inst getName] is a falling-edge flop, which a chain of rising-edge flops needs a lockup latch for"
  }
  if {[string match SDFH* $master_name]} {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} { error "scan stitch: only $flop_count scan flops" }

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $pin connect $net
  }
  return $net
}

# The constant that tied a scan output low now drives nothing: remove its buffers and tie cell.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} { return }
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set next [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAINS
# The scan flops are cut into as many columns of equal count as there are chains, and chain k takes column k,
# as its pins run west to east in the same order. Each column is walked from south to north in bands,
# alternating direction. SDFH has only QN, so every stage inverts the shifted bit.
set row_band 5.0
set by_x [lsort -real -index 1 $flops]
set report [open $build_dir/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set column [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length

  # Serpentine walk of the column
  set ordered {}
  foreach flop $column {
    set band [expr {int([lindex $flop 2] / $row_band)}]
    set key [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend ordered [list [lindex $flop 0] $band $key]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

  # Stitch scan_in[k], the flops, scan_out[k]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $report "$chain [$inst getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_drivers $tied
}
close $report
puts "SCAN $flop_count flops stitched into $scan_chain_count chains of [expr {$flop_count / $scan_chain_count}] to [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]"
