# A layer that carries at least a hundredth of the wire must lie within 5%
# of the table, and its values must be solved to within 2% (one standard
# error), or it is undecided and fails.
set limit 0.05
set least_share 0.01
set largest_error 0.02

proc value_or { values key default } {
  if { [dict exists $values $key] } {
    return [dict get $values $key]
  }
  return $default
}

proc stop { message } {
  puts "rc_correlation: $message"
  exit 2
}

# layer RC table
# The table is read as Tcl in an interpreter of its own that records each
# value, so it may be written in any form that the flow can source.
proc read_table { file_name } {
  set table [interp create]
  $table eval {
    set values {}

    # every corner that the table names is read
    namespace eval sta {
      proc find_scene { name } {
        return $name
      }
    }

    proc set_layer_rc { args } {
      set corner ""
      set name ""
      set kind layer
      set resistance ""
      set capacitance ""
      foreach { option value } $args {
        switch -- $option {
          -layer { set name $value }
          -via {
            set name $value
            set kind via
          }
          -resistance { set resistance $value }
          -capacitance { set capacitance $value }
          -corner { set corner $value }
          default { error "set_layer_rc $option is not understood" }
        }
      }
      if { $resistance ne "" } {
        dict set ::values $corner $kind $name resistance $resistance
      }
      if { $capacitance ne "" } {
        dict set ::values $corner $kind $name capacitance $capacitance
      }
    }
    proc set_wire_rc { args } {
      set corner ""
      set kind ""
      set values {}
      for { set index 0 } { $index < [llength $args] } { incr index } {
        switch -- [lindex $args $index] {
          -signal { set kind signal }
          -clock { set kind clock }
          -corner { set corner [lindex $args [incr index]] }
          -resistance { dict set values resistance [lindex $args [incr index]] }
          -capacitance { dict set values capacitance [lindex $args [incr index]] }
          default { error "set_wire_rc [lindex $args $index] is not understood" }
        }
      }
      if { $kind eq "" } {
        set kinds { signal clock }
      } else {
        set kinds $kind
      }
      foreach kind $kinds {
        dict for { quantity value } $values {
          dict set ::values $corner wire $kind $quantity $value
        }
      }
    }
  }
  set channel [open $file_name r]
  set text [read $channel]
  close $channel
  if { [catch { $table eval $text } message] } {
    stop "the layer RC table $file_name cannot be read: $message"
  }
  set values [$table eval { set values }]
  interp delete $table
  return $values
}

# A corner's own value wins over the table's common one.
proc table_value { table corner kind name quantity } {
  foreach key [list $corner ""] {
    if { [dict exists $table $key $kind $name $quantity] } {
      return [dict get $table $key $kind $name $quantity]
    }
  }
  return ""
}

# routed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# parasitics at the sign-off's corners
# Extraction with the set-up's rules in openroad gives the sign-off's own
# nominal parasitics. The sign-off times its slow and fast corners with every
# capacitance scaled by a factor (CORNER_SCALES), and a copy of the file with
# its capacitance unit scaled gives each corner's. Only the extraction is
# run where EXTRACT_ONLY is set, for timing the routed design.
proc write_corners { nominal } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set files {}
  foreach { corner scale } $::env(CORNER_SCALES) {
    set path "[file rootname $nominal]_$corner.spef"
    set input [open $nominal r]
    set output [open $path w]
    set found 0
    while { [gets $input line] >= 0 } {
      if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> count unit] } {
        puts $output "*C_UNIT [expr { $count * $scale }] $unit"
        set found 1
        break
      }
      puts $output $line
    }
    if { !$found } {
      stop "$nominal gives no capacitance unit"
    }
    fcopy $input $output
    close $input
    close $output
    lappend files $corner $path
  }
  return $files
}
if { [info exists ::env(EXTRACT_ONLY)] } {
  foreach { corner path } [write_corners $::env(EXTRACTED_SPEF)] {
    puts "rc_correlation: parasitics of the $corner corner in $path"
  }
  exit 0
}

# Liberty units
# The table is written in the units of the timing libraries, per um of wire.
set channel [open $::env(LIBERTY_FILE) r]
set header [read $channel 200000]
close $channel
if { ![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(ff|pf)"?\s*\)} $header -> count unit] } {
  stop "no capacitance unit in $::env(LIBERTY_FILE)"
}
set farad [expr { $count * ($unit eq "pf" ? 1e-12 : 1e-15) }]
if { ![regexp {pulling_resistance_unit\s*:\s*"([0-9.]+)(ohm|kohm)"} $header -> count unit] } {
  stop "no resistance unit in $::env(LIBERTY_FILE)"
}
set ohm [expr { $count * ($unit eq "kohm" ? 1e3 : 1.0) }]
set table [read_table $::env(RC_TABLE)]

# routed length by layer and vias by layer pair
# Clock nets and nets on a non-default rule are left out, since the tree's
# wider spacing is no part of the signal table. Patches add no length. Names
# are kept without escapes, as the SPEF escapes more characters. Every piece
# of metal, supply and clock wires too, is kept by layer for the occupancy
# below.
set routing_layers {}
set direction {}
set default_width {}
set pitch {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
    dict set direction [$layer getName] [$layer getDirection]
    dict set default_width [$layer getName] [$layer getWidth]
    dict set pitch [$layer getName] [$layer getPitch]
  }
}

# A piece that runs along its layer is kept under its track, the coordinate
# across the layer, as its start and end, and a supply piece with its width.
set tracks {}
proc keep_piece { layer x1 y1 x2 y2 { width "" } } {
  if { [dict get $::direction $layer] eq "VERTICAL" } {
    if { $x1 != $x2 } {
      return 0
    }
    set key "$layer $x1"
    set start [expr { min($y1, $y2) }]
    set end [expr { max($y1, $y2) }]
  } else {
    if { $y1 != $y2 } {
      return 0
    }
    set key "$layer $y1"
    set start [expr { min($x1, $x2) }]
    set end [expr { max($x1, $x2) }]
  }
  if { ![info exists ::pieces($key)] && ![info exists ::supply($key)] } {
    dict lappend ::tracks $layer [lindex $key 1]
  }
  if { $width eq "" } {
    lappend ::pieces($key) $start $end
  } else {
    lappend ::supply($key) $start $end $width
  }
  return 1
}

set decoder [odb::dbWireDecoder]
set nets {}
set skipped {}
set clock_length {}
set across_length {}
set piece_count {}
set victims {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type in { POWER GROUND } } {
    dict incr skipped "[string tolower $type] nets"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || ![dict exists $direction [[$box getTechLayer] getName]] } {
          continue
        }
        set name [[$box getTechLayer] getName]
        set dx [expr { [$box xMax] - [$box xMin] }]
        set dy [expr { [$box yMax] - [$box yMin] }]
        if { $dy > $dx } {
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          keep_piece $name $x [$box yMin] $x [$box yMax] $dx
        } else {
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          keep_piece $name [$box xMin] $y [$box xMax] $y $dy
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    dict incr skipped "[string tolower $type] nets without wire"
    continue
  }
  set judged 1
  set rule [expr { [$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne "" }]
  set clock [expr { $type eq "CLOCK" || $rule }]
  if { $type ne "SIGNAL" } {
    dict incr skipped "[string tolower $type] nets"
    set judged 0
  } elseif { $rule } {
    dict incr skipped "nets on a non-default rule"
    set judged 0
  }
  set lengths {}
  set vias {}
  set across {}
  set count {}
  set along {}
  set layer ""
  set previous {}
  $decoder begin $wire
  while { 1 } {
    set code [$decoder next]
    if { $code == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch -- $code \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if { [llength $previous] == 2 && $point ne $previous } {
          lassign $previous x1 y1
          lassign $point x2 y2
          set step [expr { (abs($x2 - $x1) + abs($y2 - $y1)) / $micron }]
          dict set lengths $layer [expr { [value_or $lengths $layer 0] + $step }]
          dict incr count $layer
          if { [keep_piece $layer $x1 $y1 $x2 $y2] } {
            lappend along [list $layer $x1 $y1 $x2 $y2]
          } else {
            dict set across $layer [expr { [value_or $across $layer 0] + $step }]
          }
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        dict incr vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        stop "[$net getName] has a junction in its wire, which this count does not follow"
      }
  }
  if { $clock } {
    dict for { name length } $lengths {
      dict set clock_length $name [expr { [value_or $clock_length $name 0] + $length }]
    }
  }
  if { !$judged } {
    continue
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if { $total < 1.0 } {
    dict incr skipped "nets under 1 um"
    continue
  }
  dict set nets [string map {\\ ""} [$net getName]] [list $lengths $vias $total]
  dict for { name length } $across {
    dict set across_length $name [expr { [value_or $across_length $name 0] + $length }]
  }
  dict for { name number } $count {
    dict incr piece_count $name $number
  }
  foreach piece $along {
    lappend victims $piece
  }
}
if { [dict size $nets] < 100 } {
  stop "only [dict size $nets] routed signal nets to compare"
}

# routed occupancy
# The figures that the layer RC table's model takes, measured on one signal
# piece in twenty of those that run along their layer: the share of each
# side whose nearest other wire lies one to six tracks away, and the shares
# of the length with metal crossing below only, above only and on both sides.
# A crossing wire counts over its own pitch to each side of its centre, and a
# supply wire over its width and 0.2 um more to each side, which is how far
# extraction of single crossings with the kit's rules felt them.
set sample 20
set nearest_tracks 6
proc merged { flat } {
  set starts {}
  set ends {}
  foreach { start end } [lsort -integer -stride 2 -index 0 $flat] {
    if { [llength $ends] && $start <= [lindex $ends end] } {
      if { $end > [lindex $ends end] } {
        lset ends end $end
      }
    } else {
      lappend starts $start
      lappend ends $end
    }
  }
  return [list $starts $ends]
}
proc union_length { flat } {
  lassign [merged $flat] starts ends
  return [expr { [tcl::mathop::+ 0 {*}$ends] - [tcl::mathop::+ 0 {*}$starts] }]
}
foreach key [array names pieces] {
  set pieces($key) [merged $pieces($key)]
}
set widest 0
foreach key [array names supply] {
  foreach { from to width } $supply($key) {
    set widest [expr { max($widest, $width) }]
  }
}
dict for { layer keys } $tracks {
  dict set tracks $layer [lsort -integer -unique $keys]
}

# tracks of a layer from low to high, both ends included
proc tracks_between { layer low high } {
  if { ![dict exists $::tracks $layer] } {
    return {}
  }
  set keys [dict get $::tracks $layer]
  set first [expr { [lsearch -sorted -integer -bisect $keys [expr { $low - 1 }]] + 1 }]
  set last [lsearch -sorted -integer -bisect $keys $high]
  return [lrange $keys $first $last]
}

# parts of a track's wires between start and end, each with the wire's width
proc parts_along { layer track start end } {
  set parts {}
  set key "$layer $track"
  if { [info exists ::pieces($key)] } {
    lassign $::pieces($key) starts ends
    set width [dict get $::default_width $layer]
    for { set index [lsearch -sorted -integer -bisect $starts $end] } { $index >= 0 } { incr index -1 } {
      set to [lindex $ends $index]
      if { $to <= $start } {
        break
      }
      set from [lindex $starts $index]
      if { $from < $end } {
        lappend parts [expr { max($from, $start) }] [expr { min($to, $end) }] $width
      }
    }
  }
  if { [info exists ::supply($key)] } {
    foreach { from to width } $::supply($key) {
      if { $from < $end && $to > $start } {
        lappend parts [expr { max($from, $start) }] [expr { min($to, $end) }] $width
      }
    }
  }
  return $parts
}

# parts of start to end that wires of another layer cover where they cross
# the track
proc crossed { layer track start end } {
  set width [dict get $::default_width $layer]
  set reach [dict get $::pitch $layer]
  set widest [expr { max($reach, $::widest / 2 + int(0.2 * $::micron)) }]
  set covered {}
  foreach other [tracks_between $layer [expr { $start - $widest }] [expr { $end + $widest }]] {
    set key "$layer $other"
    if { [info exists ::pieces($key)] && $other >= $start - $reach && $other <= $end + $reach } {
      lassign $::pieces($key) starts ends
      set index [lsearch -sorted -integer -bisect $starts [expr { $track + $width / 2 }]]
      if { $index >= 0 && [lindex $ends $index] >= $track - $width / 2 } {
        lappend covered [expr { max($start, $other - $reach) }] [expr { min($end, $other + $reach) }]
      }
    }
    if { [info exists ::supply($key)] } {
      foreach { from to supply_width } $::supply($key) {
        set half [expr { $supply_width / 2 + int(0.2 * $::micron) }]
        if { $from - $supply_width / 2 <= $track && $to + $supply_width / 2 >= $track } {
          set low [expr { max($start, $other - $half) }]
          set high [expr { min($end, $other + $half) }]
          if { $high > $low } {
            lappend covered $low $high
          }
        }
      }
    }
  }
  return $covered
}

proc overlap_length { first second } {
  lassign [merged $first] first_starts first_ends
  lassign [merged $second] second_starts second_ends
  set total 0
  set i 0
  set j 0
  while { $i < [llength $first_starts] && $j < [llength $second_starts] } {
    set low [expr { max([lindex $first_starts $i], [lindex $second_starts $j]) }]
    set high [expr { min([lindex $first_ends $i], [lindex $second_ends $j]) }]
    if { $high > $low } {
      incr total [expr { $high - $low }]
    }
    if { [lindex $first_ends $i] < [lindex $second_ends $j] } {
      incr i
    } else {
      incr j
    }
  }
  return $total
}

array set tally {}
set index 0
foreach victim $victims {
  if { [incr index] % $sample } {
    continue
  }
  lassign $victim layer x1 y1 x2 y2
  if { [dict get $direction $layer] eq "VERTICAL" } {
    set track $x1
    set start [expr { min($y1, $y2) }]
    set end [expr { max($y1, $y2) }]
  } else {
    set track $y1
    set start [expr { min($x1, $x2) }]
    set end [expr { max($x1, $x2) }]
  }
  set length [expr { $end - $start }]
  set width [dict get $default_width $layer]
  set step [dict get $pitch $layer]
  set tally($layer,length) [expr { [value_or [array get tally $layer,length] $layer,length 0] + $length }]

  # nearest wire on each side, by tracks
  foreach side { 1 -1 } {
    set low [expr { $side > 0 ? $track + 1 : $track - $nearest_tracks * $step - $widest }]
    set high [expr { $side > 0 ? $track + $nearest_tracks * $step + $widest : $track - 1 }]
    set by_track {}
    foreach other [tracks_between $layer $low $high] {
      foreach { from to other_width } [parts_along $layer $other $start $end] {
        set gap [expr { abs($other - $track) - $width / 2 - $other_width / 2 }]
        set away [expr { max(1, round(double($gap + $width) / $step)) }]
        if { $gap > 0 && $away <= $nearest_tracks } {
          dict lappend by_track $away $from $to
        }
      }
    }
    set flat {}
    set before 0
    for { set away 1 } { $away <= $nearest_tracks } { incr away } {
      lappend flat {*}[value_or $by_track $away {}]
      set now [union_length $flat]
      set tally($layer,side,$away) [expr { [value_or [array get tally $layer,side,$away] $layer,side,$away 0] + $now - $before }]
      set before $now
    }
  }

  # metal crossing below and above
  set number [lsearch -exact $routing_layers $layer]
  set below [expr { $number > 0 ? [crossed [lindex $routing_layers $number-1] $track $start $end] : {} }]
  set above [expr { $number + 1 < [llength $routing_layers] ? [crossed [lindex $routing_layers $number+1] $track $start $end] : {} }]
  set both [overlap_length $below $above]
  foreach { context amount } [list below [expr { [union_length $below] - $both }] above [expr { [union_length $above] - $both }] both $both] {
    set tally($layer,$context) [expr { [value_or [array get tally $layer,$context] $layer,$context 0] + $amount }]
  }
}

set wire_length [tcl::mathop::+ 0 {*}[lmap { name entry } $nets { lindex $entry 2 }]]
set clock_total [tcl::mathop::+ 0 {*}[dict values $clock_length]]
puts ""
puts "occupancy of the routed wires, as the layer RC table's model takes it (one signal piece in $sample)"
foreach layer $routing_layers {
  if { ![info exists tally($layer,length)] } {
    continue
  }
  set length $tally($layer,length)
  set sides {}
  for { set away 1 } { $away <= $nearest_tracks } { incr away } {
    lappend sides [format %.3f [expr { [value_or [array get tally $layer,side,$away] $layer,side,$away 0] / (2.0 * $length) }]]
  }
  set crossing [lmap context { below above both } {
    format %.3f [expr { [value_or [array get tally $layer,$context] $layer,$context 0] / double($length) }]
  }]
  set layer_total 0.0
  dict for { name entry } $nets {
    set layer_total [expr { $layer_total + [value_or [lindex $entry 0] $layer 0] }]
  }
  puts [format "occupancy %s { sides { %s } crossed { %s } across %.3f piece %.3f signal %.3f clock %.3f }" $layer \
    $sides $crossing [expr { [value_or $across_length $layer 0] / $layer_total }] \
    [expr { $layer_total / [dict get $piece_count $layer] }] [expr { $layer_total / $wire_length }] \
    [expr { $clock_total > 0 ? [value_or $clock_length $layer 0] / $clock_total : 0 }]]
}

# parasitics
# Those given by corner (the sign-off's, say), or else the extraction's at
# the sign-off's corners. Extraction rewrites the wires, so they are measured
# before it.
set sources {}
if { [info exists ::env(SPEF_FILES)] && $::env(SPEF_FILES) ne "" } {
  foreach entry $::env(SPEF_FILES) {
    if { ![regexp {^([a-z]+)=(.+)$} $entry -> corner path] || ![file readable $path] } {
      stop "parasitics '$entry' are not a readable CORNER=FILE"
    }
    lappend sources $corner $path
  }
} else {
  set sources [write_corners $::env(EXTRACTED_SPEF)]
}

# SPEF totals
# The D_NET line gives the total capacitance, couplings included, and the
# resistors of the net add up to its wire and via resistance.
proc read_spef { path } {
  set channel [open $path r]
  set names {}
  set totals {}
  set section ""
  set net ""
  set capacitance_scale ""
  set resistance_scale ""
  while { [gets $channel line] >= 0 } {
    set first [lindex [split $line " "] 0]
    switch -- $first {
      *C_UNIT {
        lassign $line -> count unit
        set capacitance_scale [expr { $count * [dict get { PF 1e-12 FF 1e-15 } [string toupper $unit]] }]
      }
      *R_UNIT {
        lassign $line -> count unit
        set resistance_scale [expr { $count * [dict get { OHM 1.0 KOHM 1e3 } [string toupper $unit]] }]
      }
      *NAME_MAP {
        set section names
      }
      *PORTS {
        set section ""
      }
      *D_NET {
        lassign $line -> index capacitance
        set net [value_or $names $index $index]
        set resistance 0.0
        set section ""
      }
      *RES {
        set section resistors
      }
      *CAP - *CONN {
        set section ""
      }
      *END {
        dict set totals $net [list $capacitance $resistance]
        set section ""
      }
      default {
        if { $section eq "resistors" } {
          set resistance [expr { $resistance + [lindex $line 3] }]
        } elseif { $section eq "names" && [llength $line] == 2 } {
          dict set names [lindex $line 0] [string map {\\ ""} [lindex $line 1]]
        }
      }
    }
  }
  close $channel
  if { $capacitance_scale eq "" || $resistance_scale eq "" } {
    stop "$path gives no capacitance or resistance unit"
  }
  return [list $totals $capacitance_scale $resistance_scale]
}

# weighted least squares
# Each net's extracted total is set against its length on each layer and its
# vias, and the solution over all nets gives the extracted value per um of
# each layer. The total varies about in proportion to the length, so each
# net is weighted by the inverse of its length. The solution comes from the
# normal equations, and its standard errors from their inverse.
proc solve { rows values weights } {
  set size [llength [lindex $rows 0]]
  set count [llength $rows]
  set matrix [lrepeat $size [lrepeat [expr { 2 * $size }] 0.0]]
  set vector [lrepeat $size 0.0]
  foreach row $rows value $values weight $weights {
    for { set i 0 } { $i < $size } { incr i } {
      set xi [lindex $row $i]
      if { $xi == 0 } {
        continue
      }
      lset vector $i [expr { [lindex $vector $i] + $weight * $xi * $value }]
      for { set j 0 } { $j < $size } { incr j } {
        lset matrix $i $j [expr { [lindex $matrix $i $j] + $weight * $xi * [lindex $row $j] }]
      }
    }
  }
  for { set i 0 } { $i < $size } { incr i } {
    lset matrix $i [expr { $size + $i }] 1.0
  }
  for { set column 0 } { $column < $size } { incr column } {
    set pivot $column
    for { set i $column } { $i < $size } { incr i } {
      if { abs([lindex $matrix $i $column]) > abs([lindex $matrix $pivot $column]) } {
        set pivot $i
      }
    }
    if { abs([lindex $matrix $pivot $column]) < 1e-30 } {
      stop "the lengths and via counts do not determine every value"
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $swap
    set lead [lindex $matrix $column $column]
    lset matrix $column [lmap entry [lindex $matrix $column] { expr { $entry / $lead } }]
    for { set i 0 } { $i < $size } { incr i } {
      if { $i == $column } {
        continue
      }
      set factor [lindex $matrix $i $column]
      if { $factor == 0 } {
        continue
      }
      lset matrix $i [lmap entry [lindex $matrix $i] top [lindex $matrix $column] { expr { $entry - $factor * $top } }]
    }
  }
  set inverse [lmap row $matrix { lrange $row $size end }]
  set solution {}
  for { set i 0 } { $i < $size } { incr i } {
    set sum 0.0
    for { set j 0 } { $j < $size } { incr j } {
      set sum [expr { $sum + [lindex $inverse $i $j] * [lindex $vector $j] }]
    }
    lappend solution $sum
  }
  set residual 0.0
  foreach row $rows value $values weight $weights {
    set fitted 0.0
    foreach x $row coefficient $solution {
      set fitted [expr { $fitted + $x * $coefficient }]
    }
    set residual [expr { $residual + $weight * ($value - $fitted) ** 2 }]
  }
  set variance [expr { $residual / max(1, $count - $size) }]
  set errors {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend errors [expr { sqrt(max(0.0, $variance * [lindex $inverse $i $i])) }]
  }
  return [list $solution $errors]
}

# columns of the fit
# A layer with under a hundredth of the wire, or a via layer with under a
# hundredth of the vias, is too thin a column to solve for: its share of
# each net is taken off at the table's values and it is not judged.
# Capacitance is solved over the layers alone, as the estimates give vias
# none, so whatever extraction puts at vias and pins counts to the wire.
set layer_length {}
set via_count {}
dict for { name entry } $nets {
  lassign $entry lengths vias
  dict for { layer length } $lengths {
    dict set layer_length $layer [expr { [value_or $layer_length $layer 0] + $length }]
  }
  dict for { pair number } $vias {
    dict incr via_count $pair $number
  }
}
set wire_total [tcl::mathop::+ {*}[dict values $layer_length]]
set via_total [tcl::mathop::+ {*}[dict values $via_count]]
set layers [lmap layer $routing_layers { expr { [dict exists $layer_length $layer] ? $layer : [continue] } }]
set pairs [lsort [dict keys $via_count]]
set cut_layers {}
foreach pair $pairs {
  lassign [split $pair -] lower upper
  set cut ""
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "CUT" && [[$layer getUpperLayer] getName] eq $upper && [[$layer getLowerLayer] getName] eq $lower } {
      set cut [$layer getName]
    }
  }
  if { $cut eq "" } {
    stop "no cut layer between $lower and $upper"
  }
  dict set cut_layers $pair $cut
}
set columns {}
set fixed {}
foreach layer $layers {
  if { [dict get $layer_length $layer] >= $least_share * $wire_total } {
    lappend columns layer $layer
  } else {
    lappend fixed layer $layer
  }
}
set layer_columns [lmap { kind name } $columns { set name }]
foreach pair $pairs {
  if { [dict get $via_count $pair] >= $least_share * $via_total } {
    lappend columns via $pair
  } else {
    lappend fixed via $pair
  }
}
puts [format "rc_correlation: %d routed signal nets, %.0f um of wire, %d vias, %s" [dict size $nets] $wire_total $via_total \
  [join [lmap { reason number } $skipped { set reason "$number $reason left out" }] ", "]]

# A column's table value, per um of a layer or for one via. Vias have no
# capacitance in the table.
proc column_value { kind name corner quantity } {
  if { $kind eq "via" } {
    if { $quantity eq "capacitance" } {
      return 0.0
    }
    set name [dict get $::cut_layers $name]
  }
  return [table_value $::table $corner $kind $name $quantity]
}

proc column_amount { kind name lengths vias } {
  if { $kind eq "layer" } {
    return [value_or $lengths $name 0.0]
  }
  return [value_or $vias $name 0]
}

# comparison for each source of parasitics
set failed 0
set verdicts {}
foreach { corner path } $sources {
  foreach { kind name } [concat $columns $fixed] {
    foreach quantity { resistance capacitance } {
      if { [column_value $kind $name $corner $quantity] eq "" } {
        stop "the table gives no $quantity for [expr { $kind eq "via" ? [dict get $cut_layers $name] : $name }]"
      }
    }
  }
  lassign [read_spef $path] totals capacitance_scale resistance_scale
  set rows {}
  set layer_rows {}
  set resistances {}
  set capacitances {}
  set weights {}
  set missing {}
  set extracted_r 0.0
  set extracted_c 0.0
  dict for { name entry } $nets {
    if { ![dict exists $totals $name] } {
      lappend missing $name
      continue
    }
    lassign $entry lengths vias total
    lassign [dict get $totals $name] capacitance resistance
    set capacitance [expr { $capacitance * $capacitance_scale / $farad }]
    set resistance [expr { $resistance * $resistance_scale / $ohm }]
    set extracted_r [expr { $extracted_r + $resistance }]
    set extracted_c [expr { $extracted_c + $capacitance }]
    foreach { kind column } $fixed {
      set amount [column_amount $kind $column $lengths $vias]
      set resistance [expr { $resistance - $amount * [column_value $kind $column $corner resistance] }]
      set capacitance [expr { $capacitance - $amount * [column_value $kind $column $corner capacitance] }]
    }
    set row [lmap { kind column } $columns { column_amount $kind $column $lengths $vias }]
    lappend rows $row
    lappend layer_rows [lrange $row 0 [llength $layer_columns]-1]
    lappend resistances $resistance
    lappend capacitances $capacitance
    lappend weights [expr { 1.0 / $total }]
  }
  if { [llength $missing] } {
    stop "$path lacks [llength $missing] routed nets, such as [lindex $missing 0], so it is not of this layout"
  }
  lassign [solve $rows $resistances $weights] resistance_fit resistance_error
  lassign [solve $layer_rows $capacitances $weights] capacitance_fit capacitance_error

  puts ""
  puts "parasitics of $corner: $path"
  puts "per um of wire or per via, in the table's units"
  puts [format "%-7s %9s %7s   %11s %11s %6s %5s   %11s %11s %6s %5s   %s" layer amount share \
    "R table" "R extracted" ratio error "C table" "C extracted" ratio error verdict]
  set index 0
  foreach { kind name } [concat $columns $fixed] {
    if { $kind eq "layer" } {
      set label $name
      set amount [format "%.0f um" [dict get $layer_length $name]]
      set share [expr { [dict get $layer_length $name] / $wire_total }]
    } else {
      set label [dict get $cut_layers $name]
      set amount [dict get $via_count $name]
      set share [expr { double([dict get $via_count $name]) / $via_total }]
    }
    set resistance_table [column_value $kind $name $corner resistance]
    set capacitance_table [column_value $kind $name $corner capacitance]
    if { $index >= [llength $columns] / 2 } {
      puts [format "%-7s %9s %6.2f%%   %11.4e %11s %6s %5s   %11.4e %11s %6s %5s   not judged, too little to solve" \
        $label $amount [expr { 100 * $share }] $resistance_table - - - $capacitance_table - - -]
      continue
    }
    set r [lindex $resistance_fit $index]
    set r_error [expr { 100 * [lindex $resistance_error $index] / max(abs($r), 1e-30) }]
    set r_ratio [expr { $r / $resistance_table }]
    if { $kind eq "layer" } {
      set c [lindex $capacitance_fit $index]
      set c_error [expr { 100 * [lindex $capacitance_error $index] / max(abs($c), 1e-30) }]
      set c_ratio [expr { $c / $capacitance_table }]
      if { abs($r_ratio - 1) > $limit || abs($c_ratio - 1) > $limit } {
        set verdict fail
      } elseif { max($r_error, $c_error) > 100 * $largest_error } {
        set verdict "fail, undecided"
      } else {
        set verdict pass
      }
      if { $verdict ne "pass" } {
        incr failed
      }
      lappend verdicts [format "%s %s R %.3f C %.3f" $corner $name $r_ratio $c_ratio]
      puts [format "%-7s %9s %6.2f%%   %11.4e %11.4e %6.3f %4.1f%%   %11.4e %11.4e %6.3f %4.1f%%   %s" \
        $label $amount [expr { 100 * $share }] $resistance_table $r $r_ratio $r_error $capacitance_table $c $c_ratio $c_error $verdict]
    } else {
      puts [format "%-7s %9s %6.2f%%   %11.4e %11.4e %6.3f %4.1f%%   %11s %11s %6s %5s   via, not judged" \
        $label $amount [expr { 100 * $share }] $resistance_table $r $r_ratio $r_error - - - -]
    }
    incr index
  }

  # extracted values in the table's form
  # Layers and vias that are not solved keep the table's values.
  set index 0
  foreach { kind name } [concat $columns $fixed] {
    set solved [expr { $index < [llength $columns] / 2 }]
    set r [expr { $solved ? [lindex $resistance_fit $index] : [column_value $kind $name $corner resistance] }]
    if { $kind eq "layer" } {
      set c [expr { $solved ? [lindex $capacitance_fit $index] : [column_value $kind $name $corner capacitance] }]
      puts [format "extracted_rc %s set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $corner $name $r $c]
    } else {
      puts [format "extracted_rc %s set_layer_rc -via %s -resistance %.5E" $corner [dict get $cut_layers $name] $r]
    }
    incr index
  }

  # the same wires as the estimates see them
  set estimated_r 0.0
  set estimated_c 0.0
  foreach { kind name } [concat $columns $fixed] {
    set amount [expr { $kind eq "layer" ? [dict get $layer_length $name] : [dict get $via_count $name] }]
    set estimated_r [expr { $estimated_r + $amount * [column_value $kind $name $corner resistance] }]
    set estimated_c [expr { $estimated_c + $amount * [column_value $kind $name $corner capacitance] }]
  }
  puts [format "all nets: extracted over the table's estimate of the same wires and vias, R %.3f, C %.3f" \
    [expr { $extracted_r / $estimated_r }] [expr { $extracted_c / $estimated_c }]]

  # The placement estimate takes one value per um for signal wires. Its
  # resistance is set against that of the solved layers, without vias.
  set signal_r [table_value $table $corner wire signal resistance]
  set signal_c [table_value $table $corner wire signal capacitance]
  if { $signal_r ne "" && $signal_c ne "" } {
    set wire_r 0.0
    set solved_length 0.0
    foreach { kind name } $columns fitted $resistance_fit {
      if { $kind eq "layer" } {
        set wire_r [expr { $wire_r + $fitted * [dict get $layer_length $name] }]
        set solved_length [expr { $solved_length + [dict get $layer_length $name] }]
      }
    }
    puts [format "all nets: extracted per um of wire over the signal wire values, R %.3f, C %.3f" \
      [expr { $wire_r / $solved_length / $signal_r }] [expr { $extracted_c / $wire_total / $signal_c }]]
  }
}

if { [llength $verdicts] == 0 } {
  stop "no layer carries enough wire to be judged"
}
puts [format "rc_correlation %s %d of %d judged layers fail the %.0f%% limit: %s" [expr { $failed ? "fail" : "pass" }] \
  $failed [llength $verdicts] [expr { 100 * $limit }] [join $verdicts {, }]]
exit [expr { $failed > 0 }]
