set out [file normalize [lindex $argv 0]]
set stock $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc write_file { name text } {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

proc read_file { name } {
  set channel [open $name r]
  set text [read $channel]
  close $channel
  return $text
}

# stock platform
file delete -force $out
file mkdir [file dirname $out]
file copy $stock $out

# macro views
# The platform carries the 512x64 and 64x64 macros but not the 512x16 check
# macro, so all three are taken from the kit's SRAM library for consistency.
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach macro $macros {
  file copy -force $sram/lef/$macro.lef $out/lef/$macro.lef
  file copy -force $sram/gds/$macro.gds $out/gds/$macro.gds
  file copy -force $sram/verilog/$macro.v $out/verilog/$macro.v
  file copy -force $sram/cdl/$macro.cdl $out/cdl/$macro.cdl
  foreach corner { slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C } {
    file copy -force $sram/lib/${macro}_$corner.lib $out/lib/${macro}_$corner.lib
  }
}

# cell lists
file mkdir $out/cells
write_file $out/cells/dont_use.txt [join {
  "# clock gate without a test enable; every gate is sg13g2_slgcp_1 behind the clock_gate wrapper"
  sg13g2_lgcp_1
  "# the test-enabled clock gate is placed only where the RTL instantiates it"
  sg13g2_slgcp_1
  "# bus keeper, the design has no three-state bus"
  sg13g2_sighold
  sg13g2_ebufn_2
  sg13g2_ebufn_4
  sg13g2_ebufn_8
  sg13g2_einvn_2
  sg13g2_einvn_4
  sg13g2_einvn_8
  "# latches have no scan twin, and every register must be on a chain"
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
  "# barred by the flow's own platform for this kit, so kept barred"
  sg13g2_dfrbp_2
  ""
} \n]
write_file $out/cells/hold_only.txt [join {
  "# delay cells, for hold repair only: they would slow setup paths and hide hold padding"
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  ""
} \n]
write_file $out/cells/scan_only.txt [join {
  "# scan flops are put in by the swap after the floorplan, so synthesis maps to their plain twins"
  "# sg13g2_sdfbbp_1 stays free: it is the only flop with a set, and the swap connects its scan pins"
  sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
  ""
} \n]
write_file $out/cells/clock.txt [join {
  "# the only cells allowed on clock nets: the test-enabled gate and drive 4 and up"
  sg13g2_slgcp_1
  sg13g2_buf_4
  sg13g2_buf_8
  sg13g2_buf_16
  sg13g2_inv_4
  sg13g2_inv_8
  sg13g2_inv_16
  ""
} \n]

# routing tracks
# The cells sit on a 0.48 um site and 3.78 um rows (nine 0.42 um steps), so
# Metal1 to Metal5 get both pitches on that grid. The top metals keep the
# platform's pitches, since signals never route there.
set tracks ""
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  append tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}
append tracks "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n"
append tracks "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0\n"
write_file $out/make_tracks.tcl $tracks

# layer RC table
# Resistance is the extraction rules' figure for a wire of the layer's
# width, and each via takes the technology LEF's resistance per cut, which
# is also what the drop analysis reads. Capacitance is the rules' figure for
# such a wire, taken side by side and averaged over the surroundings that
# routed signal wires have: on each side the nearest other wire one to six
# tracks away or none, and metal crossing the wire below it, above it, on
# both sides or on neither. Wire that runs across the layer's direction has
# no neighbour along it. Extraction draws every routed piece half a width
# longer at each end, so the value per um of routed length is raised by the
# width over the mean length of a piece.
set rules [split [read_file $stock/rcx_patterns.rules] \n]

# routed occupancy
# Measured on the routed signal wires of flow_run28 by the RC correlation
# check, which prints these figures for every routed design it reads (the
# CI run of commit 110fa7f). For each layer: the share of each side of a
# wire whose nearest other wire lies one, two and up to six tracks away, the
# shares of its length with metal crossing below only, above only and on
# both sides, the share of its length that runs across the layer's
# direction, the mean length of a routed piece in um, and the layer's shares
# of all signal wire and of all clock wire. Metal1 carries no routed wire and
# takes the figures of Metal2. The figures measured on flow_run15 put a
# neighbour on the next track beside 27% of Metal3's sides where the later
# designs have 19%, and the table's Metal3 capacitance then read 0.954 of
# extraction on flow_run28 and 0.948 on flow_run34.
set occupancy {
  Metal2 { sides { 0.190 0.262 0.157 0.103 0.067 0.052 } crossed { 0.076 0.559 0.141 } across 0.068 piece 2.538 signal 0.199 clock 0.229 }
  Metal3 { sides { 0.189 0.427 0.166 0.092 0.042 0.026 } crossed { 0.145 0.251 0.378 } across 0.011 piece 6.323 signal 0.298 clock 0.375 }
  Metal4 { sides { 0.276 0.430 0.118 0.040 0.020 0.030 } crossed { 0.287 0.131 0.397 } across 0.008 piece 13.471 signal 0.259 clock 0.280 }
  Metal5 { sides { 0.129 0.416 0.154 0.106 0.051 0.024 } crossed { 0.598 0.141 0.030 } across 0.008 piece 21.607 signal 0.244 clock 0.116 }
}
dict set occupancy Metal1 [dict get $occupancy Metal2]

# parasitic corners
# The sign-off extracts at nominal and times its slow corner with 1.12 times
# every capacitance and its fast corner with 0.88 times, with the same
# resistance at all three. The table's common values are the nominal ones,
# which the typical corner and a session without named corners take, and the
# flow's slow and fast corners get the sign-off's scaled ones.
set corners { slow 1.12 fast 0.88 }

proc table_rows { rules heading } {
  set rows {}
  set width ""
  set inside 0
  foreach line $rules {
    if { $line eq $heading } {
      set inside 1
      continue
    }
    if { !$inside } {
      continue
    }
    if { [string match "END DIST*" $line] } {
      break
    }
    if { [regexp {^DIST count [0-9]+ width ([0-9.]+)} $line -> width] } {
      continue
    }
    if { [regexp {^[0-9.e-]+ [0-9.e-]+ [0-9.e-]+ [0-9.e-]+$} $line] } {
      lappend rows $line
    }
  }
  if { $rows eq "" } {
    error "no table '$heading' in the extraction rules"
  }
  return [list $width $rows]
}

# per side, coupling and fringe, linear between the rules' distances
proc side_capacitance { rows spacing } {
  set previous {}
  foreach row $rows {
    lassign $row distance coupling fringe
    set total [expr { $coupling + $fringe }]
    if { $distance >= $spacing } {
      if { $previous eq "" } {
        return $total
      }
      lassign $previous lower_distance lower_total
      set share [expr { ($spacing - $lower_distance) / ($distance - $lower_distance) }]
      return [expr { $lower_total + $share * ($total - $lower_total) }]
    }
    set previous [list $distance $total]
  }
  return [lindex $previous 1]
}

# A clock wire's nearest neighbour is at least two tracks away, since the
# tree's non-default rule doubles the spacing.
proc layer_capacitance { rules number pitch width figures { nearest 1 } } {
  set above [expr { $number + 1 }]
  set below [expr { $number - 1 }]
  set headings [list none "Metal $number OVER 0" above "Metal $number UNDER $above"]
  if { $number > 1 } {
    lappend headings below "Metal $number OVER $below" both "Metal $number OVER $below UNDER $above"
  } else {
    lappend headings below "Metal $number OVER 0" both "Metal $number UNDER $above"
  }
  set tables {}
  foreach { context heading } $headings {
    lassign [table_rows $rules $heading] rule_width rows
    if { abs($rule_width - $width) > 1e-6 } {
      error "the rules give '$heading' for a width of $rule_width um, and the layer's wires are $width um wide"
    }
    dict set tables $context $rows
  }

  set sides [dict get $figures sides]
  for { set track 1 } { $track < $nearest } { incr track } {
    lset sides $nearest-1 [expr { [lindex $sides $nearest-1] + [lindex $sides $track-1] }]
    lset sides $track-1 0.0
  }
  lassign [dict get $figures crossed] below_share above_share both_share
  set none_share [expr { 1.0 - $below_share - $above_share - $both_share }]
  set along 0.0
  set open 0.0
  foreach context { none below above both } share [list $none_share $below_share $above_share $both_share] {
    set rows [dict get $tables $context]
    set far [side_capacitance $rows 1e9]
    set side 0.0
    set rest 1.0
    set track 0
    foreach fraction $sides {
      incr track
      set side [expr { $side + $fraction * [side_capacitance $rows [expr { $track * $pitch - $width }]] }]
      set rest [expr { $rest - $fraction }]
    }
    set side [expr { $side + $rest * $far }]
    set along [expr { $along + 2.0 * $share * $side }]
    set open [expr { $open + 2.0 * $share * $far }]
  }
  set across [dict get $figures across]
  set ends [expr { 1.0 + $width / [dict get $figures piece] }]
  return [expr { ((1.0 - $across) * $along + $across * $open) * $ends }]
}

# layer width, pitch and via resistance from the technology LEF
set lef [split [read_file $stock/lef/sg13g2_tech.lef] \n]
set current ""
set cuts {}
set via_r {}
set layer_width {}
set layer_pitch {}
foreach line $lef {
  if { [regexp {^LAYER (\S+)} $line -> name] } {
    set current $name
  } elseif { [regexp {^\s+TYPE\s+CUT} $line] } {
    dict set cuts $current 1
  } elseif { [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $cuts $current] } {
    dict set via_r $current $ohms
  } elseif { [regexp {^\s+WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![dict exists $layer_width $current] } {
    dict set layer_width $current $value
  } elseif { [regexp {^\s+PITCH\s+([0-9.]+)\s*;} $line -> value] } {
    dict set layer_pitch $current $value
  }
}

set layers { Metal1 Metal2 Metal3 Metal4 Metal5 }
set layer_r {}
set layer_c {}
set clock_c {}
foreach layer $layers {
  set number [string index $layer end]
  set figures [dict get $occupancy $layer]
  set width [dict get $layer_width $layer]
  set pitch [dict get $layer_pitch $layer]
  dict set layer_r $layer [lindex [lindex [table_rows $rules "Metal $number RESOVER 0"] 1 0] 3]
  dict set layer_c $layer [layer_capacitance $rules $number $pitch $width $figures]
  dict set clock_c $layer [layer_capacitance $rules $number $pitch $width $figures 2]
}

# Placement estimates take one value per um for a whole net, the layers'
# values weighted by their shares of signal or of clock wire.
proc weighted { values kind } {
  set sum 0.0
  set weight 0.0
  dict for { layer figures } $::occupancy {
    if { $layer eq "Metal1" } {
      continue
    }
    set share [dict get $figures $kind]
    set sum [expr { $sum + $share * [dict get $values $layer] }]
    set weight [expr { $weight + $share }]
  }
  return [expr { $sum / $weight }]
}

proc table_lines { scale corner indent } {
  set option [expr { $corner eq "" ? "" : "-corner $corner " }]
  set lines ""
  foreach layer $::layers {
    append lines [format "%sset_layer_rc %s-layer %s -resistance %.5E -capacitance %.5E\n" $indent $option $layer \
      [dict get $::layer_r $layer] [expr { $scale * [dict get $::layer_c $layer] }]]
  }
  append lines [format "%sset_wire_rc %s-signal -resistance %.5E -capacitance %.5E\n" $indent $option \
    [weighted $::layer_r signal] [expr { $scale * [weighted $::layer_c signal] }]]
  append lines [format "%sset_wire_rc %s-clock -resistance %.5E -capacitance %.5E\n" $indent $option \
    [weighted $::layer_r clock] [expr { $scale * [weighted $::clock_c clock] }]]
  return $lines
}

set table "# nominal extraction, the typical corner\n"
append table [table_lines 1.0 "" ""]
foreach via { Via1 Via2 Via3 Via4 TopVia1 TopVia2 } {
  if { ![dict exists $via_r $via] } {
    error "no resistance for $via in the technology LEF"
  }
  append table [format "set_layer_rc -via %s -resistance %.5E\n" $via [expr { [dict get $via_r $via] / 1000.0 }]]
}
foreach { corner scale } $corners {
  append table "\n# the sign-off's $corner corner, capacitance $scale times nominal, where the session names it\n"
  append table "if \{ \[sta::find_scene $corner\] ne \"NULL\" \} \{\n"
  append table [table_lines $scale $corner "  "]
  append table "\}\n"
}
write_file $out/setRC.tcl $table

# the record of what was made
write_file $out/README [join [list \
  "Generated by flow/make_platform.tcl from $stock and $sram." \
  "Changed from the platform: macro views, cells/, make_tracks.tcl, setRC.tcl." \
  ""] \n]
