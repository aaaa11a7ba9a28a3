# A timing model must read without a message, and time every port of the
# netlist against a clock.
source [file join [file dirname [info script]] readback_ports.tcl]
set corner $::env(CORNER)
set library_name monywa_cluster_$corner
set faults {}

sta::redirect_string_begin
set failed [catch { read_liberty $::env(LIBERTY) } error]
set text [sta::redirect_string_end]
if { $failed } {
  lappend faults "read: $error"
}
foreach line [split $text \n] {
  if { [regexp {^(Warning|Error)} $line] } {
    lappend faults "read: $line"
  }
}
set cell [get_lib_cells -quiet $library_name/monywa_cluster]
if { $cell eq "" } {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "readback_liberty fail $corner: no cell monywa_cluster in a library $library_name"
  exit 1
}

# pins
set ports [netlist_ports $::env(NETLIST) monywa_cluster]
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if { [$pin is_bus] } {
    continue
  }
  dict set pins [get_name $pin] [get_property $pin direction]
}
dict for { name direction } $ports {
  if { ![dict exists $pins $name] } {
    lappend faults "port $name has no pin"
  } elseif { [dict get $pins $name] ne $direction } {
    lappend faults "pin $name is [dict get $pins $name], the netlist's port $direction"
  }
}
dict for { name direction } $pins {
  if { ![dict exists $ports $name] } {
    lappend faults "pin $name is no port of the netlist"
  }
}

# arcs
set roles {}
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set from [expr { $from eq "NULL" ? "" : [$from name] }]
  dict lappend roles [[$arcs to] name] [list [$arcs role] $from]
}
proc arcs_of { name role } {
  upvar roles roles
  set found {}
  if { [dict exists $roles $name] } {
    foreach arc [dict get $roles $name] {
      if { [lindex $arc 0] eq $role } {
        lappend found [lindex $arc 1]
      }
    }
  }
  return $found
}
set clocks {}
dict for { name direction } $pins {
  if { [llength [arcs_of $name period]] } {
    lappend clocks $name
  }
}
foreach clock { clk_core clk_shadow clk_fabric } {
  if { $clock ni $clocks } {
    lappend faults "$clock is no clock of the model"
  }
}
foreach clock $clocks {
  foreach role { "min clock tree path" "max clock tree path" } {
    if { ![llength [arcs_of $clock $role]] } {
      lappend faults "clock $clock has no $role"
    }
  }
}
# The model is of the functional mode, which holds scan_en low by case
# analysis, so scan_en has no check.
set checked 0
set driven 0
dict for { name direction } $pins {
  if { $name in $clocks || $name eq "scan_en" } {
    continue
  }
  if { $direction eq "input" } {
    foreach role { setup hold } {
      set related [arcs_of $name $role]
      if { ![llength $related] } {
        lappend faults "input $name has no $role check"
      }
      foreach clock $related {
        if { $clock ni $clocks } {
          lappend faults "input $name has a $role check against $clock, which is no clock"
        }
      }
    }
    incr checked
  } else {
    set related [arcs_of $name "Reg Clk to Q"]
    if { ![llength $related] } {
      lappend faults "output $name has no delay from a clock"
    }
    incr driven
  }
}
puts "readback_liberty $corner: [dict size $pins] pins, clocks [join [lsort $clocks] {, }], $checked inputs checked, $driven outputs driven"

foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] } {
  puts "readback_liberty fail $corner: [llength $faults] faults"
  exit 1
}
puts "readback_liberty pass $corner"
