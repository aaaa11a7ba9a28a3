# ports of the netlist's top module, bit by bit
proc netlist_ports { file top } {
  set channel [open $file r]
  set ports {}
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp "^module $top\\M" $line] } {
      set inside 1
      continue
    }
    if { !$inside } {
      continue
    }
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name] } {
      if { $high eq "" } {
        dict set ports $name $direction
      } else {
        for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif { [regexp {^\s*(wire|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line] && [dict size $ports] } {
      break
    }
  }
  close $channel
  if { ![dict size $ports] } {
    error "no ports of $top in $file"
  }
  return $ports
}
