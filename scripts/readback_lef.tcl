# The LEF is read with the kit's technology LEF, as the chip reads it, and
# held to the pins, obstructions and supply pins that the integration notes
# give. A message of either read is a fault.
source [file join [file dirname [info script]] readback_ports.tcl]
set faults {}

proc read_quietly { what script } {
  global faults
  utl::redirectStringBegin
  set failed [catch { uplevel #0 $script } error]
  set text [utl::redirectStringEnd]
  if { $failed } {
    lappend faults "$what: $error"
  }
  foreach line [split $text \n] {
    if { [regexp {^\[(WARNING|ERROR|CRITICAL)} $line] } {
      lappend faults "$what: $line"
    }
  }
}

read_quietly "technology LEF" [list read_lef $::env(TECH_LEF)]
read_quietly LEF [list read_lef $::env(LEF)]
set master [[ord::get_db] findMaster monywa_cluster]
if { $master eq "NULL" } {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "readback_lef fail: no macro monywa_cluster in $::env(LEF)"
  exit 1
}

# outline
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($micron) }]
set height [expr { [$master getHeight] / double($micron) }]
lassign $::env(DIE_SIZE) die_width die_height
if { [$master getType] ne "BLOCK" } {
  lappend faults "class [$master getType], not BLOCK"
}
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  lappend faults "size $width by $height um, not the frozen $die_width by $die_height um"
}

# pins and their sides
proc bus { name first last } {
  set bits {}
  for { set index $first } { $index <= $last } { incr index } {
    lappend bits "$name\[$index\]"
  }
  return $bits
}
set north [concat [bus mem_rsp_data 0 63] mem_rsp_valid mem_rsp_ready clk_core clk_shadow \
  mem_req_ready mem_req_valid [bus mem_req_data 0 63]]
set south {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south {irq_external[0]} {irq_timer[0]} {irq_software[0]} rst_core_n scan_en \
  {irq_external[1]} {irq_timer[1]} {irq_software[1]}
for { set chain 8 } { $chain < 16 } { incr chain } {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [concat [bus fabric_in 0 71] clk_fabric [bus fabric_in 72 143]]
set east [bus fabric_out 0 143]
set expected_side {}
foreach side { north south west east } {
  foreach name [set $side] {
    dict set expected_side $name $side
  }
}

set ports [netlist_ports $::env(NETLIST) monywa_cluster]
set pins {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr { $layer eq "NULL" ? "none" : [$layer getName] }] \
        [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }] \
        [expr { [$box xMax] / double($micron) }] [expr { [$box yMax] / double($micron) }]]
    }
  }
  if { ![llength $shapes] } {
    lappend faults "pin $name has no shape"
    continue
  }
  if { [$term getSigType] in { POWER GROUND } } {
    dict set supplies $name [list [$term getSigType] $shapes]
    continue
  }
  if { ![dict exists $ports $name] } {
    lappend faults "pin $name is no port of the netlist"
    continue
  }
  set direction [string tolower [$term getIoType]]
  if { $direction ne [dict get $ports $name] } {
    lappend faults "pin $name is $direction, the netlist's port [dict get $ports $name]"
  }
  if { [llength $shapes] != 1 } {
    lappend faults "pin $name has [llength $shapes] shapes, not one"
  }
  lassign [lindex $shapes 0] layer left bottom right top
  set sides {}
  if { $left <= 0.0 } { lappend sides west }
  if { $right >= $width } { lappend sides east }
  if { $bottom <= 0.0 } { lappend sides south }
  if { $top >= $height } { lappend sides north }
  dict set pins $name [list $sides $layer [expr { ($left + $right) / 2 }] [expr { ($bottom + $top) / 2 }]]
}
dict for { name direction } $ports {
  if { ![dict exists $pins $name] } {
    lappend faults "port $name has no pin"
  }
}
dict for { name side } $expected_side {
  if { ![dict exists $ports $name] } {
    lappend faults "port $name of the integration notes is not in the netlist"
  }
}

# rows, layers and order
# North and south pins take Metal2 and Metal4 in turn from the west end, west
# and east pins Metal5. Each fabric_out bit is level with its fabric_in bit.
foreach side { north south west east } {
  set row {}
  set index -1
  foreach name [set $side] {
    incr index
    if { ![dict exists $pins $name] } {
      continue
    }
    lassign [dict get $pins $name] sides layer x y
    if { $sides ne $side } {
      lappend faults "pin $name is on the [expr { [llength $sides] ? [join $sides { and }] : {no} }] side, not $side"
      continue
    }
    if { $side in { north south } } {
      set wanted [expr { $index % 2 ? "Metal4" : "Metal2" }]
      lappend row [list $name $x $layer $wanted]
    } else {
      lappend row [list $name $y $layer Metal5]
    }
  }
  set previous ""
  foreach entry $row {
    lassign $entry name place layer wanted
    if { $layer ne $wanted } {
      lappend faults "pin $name is on $layer, not $wanted"
    }
    if { $previous ne "" && $place <= [lindex $previous 1] } {
      lappend faults "pin $name at [format %.2f $place] um is out of order after [lindex $previous 0]"
    }
    set previous $entry
  }
  if { [llength $row] } {
    set first [lindex $row 0 1]
    set last [lindex $row end 1]
    if { $side in { north south } } {
      set centre [expr { ($first + $last) / 2 }]
      if { abs($centre - $width / 2) > 0.96 } {
        lappend faults "the $side row is centred at [format %.2f $centre] um, not on the centre line at [format %.2f [expr { $width / 2 }]] um"
      }
      puts [format "readback_lef: %s %d pins on Metal2 and Metal4, x %.2f to %.2f um" $side [llength $row] $first $last]
    } else {
      puts [format "readback_lef: %s %d pins on Metal5, y %.2f to %.2f um" $side [llength $row] $first $last]
    }
  }
}
for { set bit 0 } { $bit < 144 } { incr bit } {
  set in "fabric_in\[$bit\]"
  set out "fabric_out\[$bit\]"
  if { [dict exists $pins $in] && [dict exists $pins $out] && [lindex [dict get $pins $in] 3] != [lindex [dict get $pins $out] 3] } {
    lappend faults "pin $out is not level with $in"
  }
}

# supply pins
foreach { name use } { VDD POWER VSS GROUND } {
  if { ![dict exists $supplies $name] } {
    lappend faults "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] type shapes
  if { $type ne $use } {
    lappend faults "supply pin $name is $type, not $use"
  }
  set stripes {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if { $layer ne "TopMetal1" } {
      lappend faults "supply pin $name has a shape on $layer"
    }
    lappend stripes [expr { ($left + $right) / 2 }]
  }
  set stripes [lsort -real $stripes]
  puts [format "readback_lef: %s %d stripes on TopMetal1, x %.2f to %.2f um" $name [llength $stripes] [lindex $stripes 0] [lindex $stripes end]]
}
if { [dict size $supplies] != 2 } {
  lappend faults "supply pins [dict keys $supplies], not VDD and VSS"
}

# obstructions
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend covered $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  set area 0
  set bounds {}
  foreach box [expr { [dict exists $covered $layer] ? [dict get $covered $layer] : {} }] {
    lassign $box left bottom right top
    set area [expr { $area + double($right - $left) * ($top - $bottom) }]
  }
  if { $area < double([$master getWidth]) * [$master getHeight] } {
    lappend faults "obstructions on $layer cover [format %.1f [expr { 100 * $area / (double([$master getWidth]) * [$master getHeight]) }]]% of the outline"
  }
}
if { [dict exists $covered TopMetal2] } {
  lappend faults "obstructions on TopMetal2, which is the chip's"
}
puts "readback_lef: obstructions on [join [lsort [dict keys $covered]] {, }]"

foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] } {
  puts "readback_lef fail: [llength $faults] faults"
  exit 1
}
puts "readback_lef pass: [dict size $pins] signal pins and VDD, VSS"
