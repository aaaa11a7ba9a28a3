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

# routed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# routed length by layer and vias by layer pair
# Clock nets and nets on a non-default rule are left out, since the tree's
# wider spacing is no part of the signal table. Patches add no length. Names
# are kept without escapes, as the SPEF escapes more characters.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
set decoder [odb::dbWireDecoder]
set nets {}
set skipped {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" } {
    dict incr skipped "[string tolower $type] nets"
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    dict incr skipped "signal nets without wire"
    continue
  }
  if { [$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne "" } {
    dict incr skipped "nets on a non-default rule"
    continue
  }
  set lengths {}
  set vias {}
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
        if { [llength $previous] == 2 } {
          set step [expr { abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
          dict set lengths $layer [expr { [value_or $lengths $layer 0] + $step / $micron }]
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
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if { $total < 1.0 } {
    dict incr skipped "nets under 1 um"
    continue
  }
  dict set nets [string map {\\ ""} [$net getName]] [list $lengths $vias $total]
}
if { [dict size $nets] < 100 } {
  stop "only [dict size $nets] routed signal nets to compare"
}

# parasitics
# Extraction with the set-up's rules, unless parasitics are given by corner
# (the sign-off's, say). Extraction rewrites the wires, so they are measured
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
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(EXTRACTED_SPEF)
  lappend sources nominal $::env(EXTRACTED_SPEF)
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
