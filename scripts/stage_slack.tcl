proc stop { message } {
  puts "stage_slack: $message"
  exit 2
}

# stage reports against the extracted design
# Each report gives lines "STAGE CORNER CHECK WNS TNS". Setup is judged at
# the slow corner, where it is signed off, and hold at both. A margin is one
# number for both corners or one for each ({ slow 0.26 fast 0.16 }), and "-"
# means the stage does not predict that check.
if { [info exists ::env(STAGE_REPORTS)] } {
  set margins $::env(STAGE_MARGINS)
  set final_stage $::env(FINAL_STAGE)
  set results {}
  foreach report $::env(STAGE_REPORTS) {
    if { ![file readable $report] } {
      stop "no report $report"
    }
    set channel [open $report r]
    set found 0
    foreach line [split [read $channel] \n] {
      if { [regexp {^stage_slack: (\S+) (slow|fast) (setup|hold) WNS (\S+) ns TNS (\S+) ns} $line -> stage corner check worst total] } {
        if { ![string is double -strict $worst] || ![string is double -strict $total] } {
          stop "$report gives no number in: $line"
        }
        dict set results $stage $corner $check [list $worst $total]
        incr found
      }
    }
    close $channel
    if { $found != 4 } {
      stop "$report gives $found of the 4 slacks"
    }
  }
  if { ![dict exists $results $final_stage] } {
    stop "no report of the extracted design $final_stage"
  }

  set failed 0
  set judged {}
  puts [format "%-8s %-6s %-5s %10s %10s %10s %8s   %s" stage corner check "WNS ns" "extracted" difference margin verdict]
  dict for { stage margin } $margins {
    if { ![dict exists $results $stage] } {
      stop "no report of stage $stage"
    }
    foreach { corner check } { slow setup slow hold fast hold fast setup } {
      set predicted [lindex [dict get $results $stage $corner $check] 0]
      set extracted [lindex [dict get $results $final_stage $corner $check] 0]
      set difference [expr { $predicted - $extracted }]
      set allowed [dict get $margin $check]
      if { [llength $allowed] > 1 } {
        if { [llength $allowed] % 2 || ![dict exists $allowed $corner] } {
          stop "the $check margin of $stage gives no figure for the $corner corner: '$allowed'"
        }
        set allowed [dict get $allowed $corner]
      }
      if { $corner eq "fast" && $check eq "setup" } {
        set verdict "not judged, setup is signed off at the slow corner"
      } elseif { $allowed eq "-" } {
        set verdict "not predicted at this stage"
      } elseif { ![string is double -strict $allowed] || $allowed < 0 } {
        stop "the $check margin of $stage is '$allowed'"
      } elseif { abs($difference) <= $allowed } {
        set verdict pass
        lappend judged [format "%s %s %s %+.3f" $stage $corner $check $difference]
      } else {
        set verdict fail
        incr failed
        lappend judged [format "%s %s %s %+.3f beyond %.3f" $stage $corner $check $difference $allowed]
      }
      puts [format "%-8s %-6s %-5s %10.3f %10.3f %+10.3f %8s   %s" $stage $corner $check $predicted $extracted \
        $difference $allowed $verdict]
    }
  }
  if { [llength $judged] == 0 } {
    stop "no stage predicts any check"
  }
  puts [format "stage_slack %s %d of %d predictions outside their margins: %s" [expr { $failed ? "fail" : "pass" }] \
    $failed [llength $judged] [join $judged {, }]]
  exit [expr { $failed > 0 }]
}

# one stage's database, timed as that stage saw it
if { ![info exists ::env(ODB_FILE)] } {
  stop "neither a database nor reports to compare are given"
}

# stage of the database
# The stage number leads the flow's database names. Placement is timed with
# ideal clocks, later stages with the built tree.
set database $::env(ODB_FILE)
set stage [file rootname [file tail $database]]
if { ![regexp {^([3-6])_} $stage -> number] } {
  stop "cannot tell the flow stage of $database"
}
set clocked [expr { $number >= 4 }]

# both corners, macros included
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $database

# parasitics
# The extracted design reads its parasitics before the constraints, so that
# the port budgets are taken from the mean clock arrival with its wires.
# Estimates need the clocks to tell clock nets from signal nets, so they
# follow the constraints.
set extracted [expr { $number == 6 || ($number == 5 && ![string match 5_1_* $stage]) }]
if { $extracted } {
  foreach corner { slow fast } {
    set spef $::env([string toupper $corner]_SPEF)
    if { ![file readable $spef] } {
      stop "no parasitics $spef for the $corner corner"
    }
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built $clocked
read_sdc $::env(SDC_FILE)
if { $clocked } {
  set_propagated_clock [all_clocks]
}
# The global-route stage is timed on its global routes, the others on
# Steiner trees, all at the table's values.
if { !$extracted } {
  source $::env(RC_TABLE)
  if { $number == 5 } {
    if { [catch { estimate_parasitics -global_routing } message] } {
      stop "$stage has no global routes to estimate from: $message"
    }
    set parasitics "global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "placement"
  }
} else {
  set parasitics "extraction ($::env(SLOW_SPEF), $::env(FAST_SPEF))"
}
puts "stage_slack: $stage timed with [expr { $clocked ? "propagated" : "ideal" }] clocks and wires from $parasitics"

# slack
foreach corner { slow fast } {
  foreach { check side } { setup max hold min } {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    if { abs($worst) > 1e6 } {
      stop "no $check path is timed at the $corner corner"
    }
    puts [format "stage_slack: %s %s %s WNS %.3f ns TNS %.2f ns" $stage $corner $check $worst $total]
  }
}

# worst paths
foreach { corner side } { slow max slow min fast min } {
  report_checks -path_delay $side -corner $corner -group_path_count 3 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -corner slow -fields { cap slew } -digits 3
