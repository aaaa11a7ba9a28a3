# A message of the DEF's read is a fault, and so is an instance of the
# netlist that the DEF lacks.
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

foreach lef $::env(LEF_FILES) {
  read_quietly [file tail $lef] [list read_lef $lef]
}
read_quietly DEF [list read_def $::env(DEF)]
set block [ord::get_db_block]
if { $block eq "NULL" } {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "readback_def fail: no design read"
  exit 1
}

# outline
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(DIE_SIZE) die_width die_height
set width [expr { ([$die xMax] - [$die xMin]) / double($micron) }]
set height [expr { ([$die yMax] - [$die yMin]) / double($micron) }]
if { [$block getName] ne "monywa_cluster" } {
  lappend faults "design [$block getName], not monywa_cluster"
}
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  lappend faults "die $width by $height um, not the frozen $die_width by $die_height um"
}

# instances
# The DEF escapes the brackets in a flat name, and the netlist writes the
# name as an escaped identifier.
set instances {}
set fill 0
foreach instance [$block getInsts] {
  if { [[$instance getMaster] getName] in $::env(FILL_CELLS) } {
    incr fill
  } else {
    dict set instances [string map {\\ ""} [$instance getName]] 1
  }
}
set channel [open $::env(NETLIST) r]
set missing 0
set listed 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]
       && ![regexp {^\s*(module|input|output|inout|wire)\M} $line] } {
    set name [string trimleft $name \\]
    incr listed
    if { ![dict exists $instances $name] } {
      incr missing
      if { $missing <= 10 } {
        lappend faults "instance $name of the netlist is not in the DEF"
      }
    }
  }
}
close $channel
if { $missing > 10 } {
  lappend faults "[expr { $missing - 10 }] more instances of the netlist are not in the DEF"
}
if { $listed != [dict size $instances] } {
  lappend faults "the DEF holds [dict size $instances] instances besides fill cells, the netlist $listed"
}
puts "readback_def: [dict size $instances] instances and $fill fill cells, [llength [$block getNets]] nets, die $width by $height um"

foreach fault $faults {
  puts "  $fault"
}
if { [llength $faults] } {
  puts "readback_def fail: [llength $faults] faults"
  exit 1
}
puts "readback_def pass"
