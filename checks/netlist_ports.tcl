# Ports of one module of a netlist, in the order of its declarations: {direction range name}, where range is
# empty for a single bit or as written, such as [31:0].
proc module_ports {netlist module} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp "^\\s*module\\s+$module\\M" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Bit names of a port, as the timer names them
proc port_bits {range name} {
  if {$range eq ""} { return [list $name] }
  regexp {\[(\d+):(\d+)\]} $range -> left right
  set bits {}
  for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
