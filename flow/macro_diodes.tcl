# diodes at the SRAM inputs
# Before global routing, every signal net that enters an SRAM input gets an
# antenna diode placed beside that input. The SRAMs' abstracts give their
# inputs' gate area on Metal3 only, so the router's antenna check passed a
# Metal2 wire into an address input that the sign-off deck measured at a
# ratio of 428 against its limit of 200 (flow_run8). A diode on the net
# protects the gate inside the macro however the net is routed. Clock and
# supply nets get none. A net that enters several inputs of one macro gets
# one diode, beside the first of them.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master == "NULL" } {
  error "macro diodes: no antenna diode cell in the libraries"
}
set diode_count 0
set macro_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macro_count
  set nets_done [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [dict exists $nets_done [$net getName]] } {
      continue
    }
    dict set nets_done [$net getName] 1
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    # at the pin; the legalizer then moves it to the nearest free site
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
  }
}
if { $macro_count == 0 } {
  error "macro diodes: no macro found"
}
puts "macro diodes: $diode_count diodes at the inputs of $macro_count macros"
global_connect
detailed_placement
check_placement
