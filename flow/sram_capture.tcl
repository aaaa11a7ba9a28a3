set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_HALO) * $micron) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# capture cones
# The read path of every SRAM binds, since the macro's clock to output takes
# most of the period. Each data output is traced forward through at most two
# logic levels, buffers and inverters not counted, to the registers that
# capture it. An output with no load, or whose cone reaches more than four
# registers or goes deeper, is left where placement put it.
set depth_limit 2
set register_limit 4

proc trace_cone { net depth_limit } {
  set gates {}
  set registers {}
  set buffers {}
  set pending [list [list $net 0]]
  set seen {}
  while { [llength $pending] } {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if { [dict exists $seen $inst] } {
        continue
      }
      dict set seen $inst 1
      if { [$master isBlock] } {
        return ""
      }
      if { [$master isSequential] } {
        if { [[$term getMTerm] getName] ne "D" } {
          return ""
        }
        lappend registers $inst
        continue
      }
      set cell [$master getName]
      if { [regexp {^sg13g2_buf_} $cell] && $depth == 0 } {
        lappend buffers $inst
        set next $depth
      } elseif { [regexp {^sg13g2_(buf|inv)_} $cell] } {
        lappend gates $inst
        set next $depth
      } else {
        lappend gates $inst
        set next [expr { $depth + 1 }]
      }
      if { $next > $depth_limit } {
        return ""
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return [list $gates $registers $buffers]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  error "no macro found"
}

# buffers on the output nets
# A buffer that placement put straight on a data output only adds its delay,
# once the capture cells stand beside the pin, so it goes.
set pin_buffers {}
foreach macro $macros {
  foreach term [$macro getITerms] {
    if { ![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL" } {
      continue
    }
    set cone [trace_cone [$term getNet] $depth_limit]
    if { $cone ne "" && [llength [lindex $cone 1]] <= $register_limit } {
      lappend pin_buffers {*}[lindex $cone 2]
    }
  }
}
set pin_buffers [lsort -unique $pin_buffers]
if { [llength $pin_buffers] } {
  set names [lmap inst $pin_buffers { $inst getName }]
  set cells [get_cells [lmap name $names { string map { [ \\[ ] \\] } $name }]]
  if { [llength $cells] != [llength $names] } {
    error "found [llength $cells] of [llength $names] buffers on the SRAM outputs"
  }
  remove_buffers $cells
}

# placement against the pins
# The cells of each cone are stacked outward from the pin, just outside the
# macro's halo, in the order of the path (gates first, then the registers),
# and detailed placement legalizes them later.
set report {}
set moved_registers 0
set moved_gates 0
set left_pins 0
foreach macro $macros {
  set outline [$macro getBBox]
  set traced 0
  set unused 0
  set wide 0
  set registers_here 0
  foreach term [$macro getITerms] {
    if { ![string match A_DOUT* [[$term getMTerm] getName]] } {
      continue
    }
    if { [$term getNet] eq "NULL" } {
      incr unused
      continue
    }
    set cone [trace_cone [$term getNet] $depth_limit]
    if { $cone eq "" || [llength [lindex $cone 1]] > $register_limit } {
      incr wide
      continue
    }
    lassign $cone gates registers
    if { [llength $registers] == 0 } {
      incr unused
      continue
    }
    incr traced

    set box [$term getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distances [list \
      [expr { $y - [$outline yMin] }] [expr { [$outline yMax] - $y }] \
      [expr { $x - [$outline xMin] }] [expr { [$outline xMax] - $x }]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]

    set offset 0
    set step 0
    foreach inst [concat $gates $registers] {
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      switch $edge {
        0 {
          set cell_x [expr { $x - $width / 2 }]
          set cell_y [expr { [$outline yMin] - $halo - ($step + 1) * $row_height }]
        }
        1 {
          set cell_x [expr { $x - $width / 2 }]
          set cell_y [expr { [$outline yMax] + $halo + $step * $row_height }]
        }
        2 {
          set cell_x [expr { [$outline xMin] - $halo - $offset - $width }]
          set cell_y [expr { $y - $height / 2 }]
        }
        3 {
          set cell_x [expr { [$outline xMax] + $halo + $offset }]
          set cell_y [expr { $y - $height / 2 }]
        }
      }
      $inst setLocation [expr { round($cell_x) }] [expr { round($cell_y) }]
      $inst setPlacementStatus PLACED
      incr step
      incr offset $width
    }
    incr moved_gates [llength $gates]
    incr moved_registers [llength $registers]
    incr registers_here [llength $registers]
  }
  incr left_pins $wide
  lappend report [format "%-60s %3d outputs placed against, %3d registers, %3d unused, %3d left (wider cones)" \
    [$macro getName] $traced $registers_here $unused $wide]
}
lappend report "SRAM capture: [llength $pin_buffers] buffers taken off the outputs, $moved_registers registers and $moved_gates gates moved to the pins, $left_pins outputs left"

set channel [open $::env(REPORTS_DIR)/sram_capture.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
