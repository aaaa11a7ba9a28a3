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
# Per-layer values come from the extraction rules that sign-off also uses. For
# each routing layer the wire is of minimum width, between the layers below
# and above, with one neighbour at the track spacing; resistance is the rules'
# own figure for that width. Vias take the technology LEF's resistance per
# cut, which is also what the drop analysis reads.
set rules [split [read_file $stock/rcx_patterns.rules] \n]

proc table_rows { rules heading } {
  set rows {}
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
    if { [regexp {^[0-9.e-]+ [0-9.e-]+ [0-9.e-]+ [0-9.e-]+$} $line] } {
      lappend rows $line
    }
  }
  if { $rows eq "" } {
    error "no table '$heading' in the extraction rules"
  }
  return $rows
}

proc capacitance_at { rows spacing } {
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

set layers { Metal1 Metal2 Metal3 Metal4 Metal5 }
set spacing { Metal1 0.26 Metal2 0.28 Metal3 0.22 Metal4 0.28 Metal5 0.22 }
set table ""
set layer_r {}
set layer_c {}
foreach layer $layers {
  set number [string index $layer end]
  set below [expr { $number - 1 }]
  set above [expr { $number + 1 }]
  if { $number == 1 } {
    set heading "Metal 1 UNDER 2"
  } else {
    set heading "Metal $number OVER $below UNDER $above"
  }
  set c [capacitance_at [table_rows $rules $heading] [dict get $spacing $layer]]
  set r [lindex [lindex [table_rows $rules "Metal $number RESOVER 0"] 0] 3]
  dict set layer_r $layer $r
  dict set layer_c $layer $c
  append table [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" $layer $r $c]
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# Signal wires are taken as spread over Metal2 to Metal5, clock wires over
# Metal3 to Metal5, where the tree builder's non-default rules put them.
set signal { Metal2 Metal3 Metal4 Metal5 }
set clock { Metal3 Metal4 Metal5 }
append table [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" \
  [mean [lmap layer $signal { dict get $layer_r $layer }]] \
  [mean [lmap layer $signal { dict get $layer_c $layer }]]]
append table [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E\n" \
  [mean [lmap layer $clock { dict get $layer_r $layer }]] \
  [mean [lmap layer $clock { dict get $layer_c $layer }]]]

# via resistance from the technology LEF, in kohm per cut
set lef [split [read_file $stock/lef/sg13g2_tech.lef] \n]
set current ""
set cuts {}
set via_r {}
foreach line $lef {
  if { [regexp {^LAYER (\S+)} $line -> name] } {
    set current $name
  } elseif { [regexp {^\s+TYPE\s+CUT} $line] } {
    dict set cuts $current 1
  } elseif { [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $cuts $current] } {
    dict set via_r $current $ohms
  }
}
foreach via { Via1 Via2 Via3 Via4 TopVia1 TopVia2 } {
  if { ![dict exists $via_r $via] } {
    error "no resistance for $via in the technology LEF"
  }
  append table [format "set_layer_rc -via %s -resistance %.5E\n" $via [expr { [dict get $via_r $via] / 1000.0 }]]
}
write_file $out/setRC.tcl $table

# the record of what was made
write_file $out/README [join [list \
  "Generated by flow/make_platform.tcl from $stock and $sram." \
  "Changed from the platform: macro views, cells/, make_tracks.tcl, setRC.tcl." \
  ""] \n]
