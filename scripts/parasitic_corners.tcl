# A nominal parasitics file is read at the slow and the fast corner as the
# sign-off reads its own nominal extraction, with every capacitance scaled
# by 1.12 and by 0.88. The file gives every capacitance in its unit, so a
# scaled copy changes only that line.
proc read_parasitic_corners { spef } {
  foreach { corner scale } { slow 1.12 fast 0.88 } {
    set scaled [file rootname $spef]_$corner.spef
    set input [open $spef r]
    set output [open $scaled w]
    set found 0
    while { !$found && [gets $input line] >= 0 } {
      if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> count unit] } {
        set line "*C_UNIT [expr { $count * $scale }] $unit"
        set found 1
      }
      puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if { !$found } {
      file delete $scaled
      error "$spef gives no capacitance unit"
    }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}
