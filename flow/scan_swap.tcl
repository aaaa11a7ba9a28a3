set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "no net scan_en"
}

# A tie cell left without a load goes with its net.
proc connect { inst pin net } {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if { $old eq $net } {
    return
  }
  if { $old ne "NULL" } {
    $term disconnect
    set rest [$old getITerms]
    if { [llength $rest] == 1 && [string match sg13g2_tie* [[[lindex $rest 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# The twin has two pins more, so the flop is made anew under its own name
# with the same connections.
proc swap { inst twin } {
  set block [$inst getBlock]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" } {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for { pin net } $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Every flop becomes its scan twin, whose scan enable is the port. Until the
# chains are stitched each flop's scan input is its own output, so shifting
# holds every bit and no net is left open.
set swapped 0
set connected 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [dict exists $twins $name] } {
    set inst [swap $inst [$db findMaster [dict get $twins $name]]]
    incr swapped
  }
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  connect $inst SCE $scan_enable
  set output [[$inst findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm Q] connect $output
  }
  connect $inst SCD $output
  incr connected
}
puts "scan: $swapped flops swapped to their scan twins, $connected scan flops on scan_en"

# constraints again
# The flops were made anew, which drops them from the exceptions that name
# them, so the constraints are read once more.
read_sdc $::env(PROJECT_SDC)
