set separator [lsearch -exact $argv --]
set keys [lrange $argv 1 $separator-1]
set command [lrange $argv $separator+1 end]
if { $separator < 2 || [llength $command] == 0 || [lsearch -glob $keys *:*] >= 0 } {
  puts "usage: pending.tcl PENDING_FILE KEY... -- COMMAND..., with keys without a colon"
  exit 2
}
set pending_file [lindex $argv 0]

# rows of the pending list, by their first word
set rows {}
if { [file exists $pending_file] } {
  set channel [open $pending_file r]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key figure] } {
      dict set rows $key $figure
    }
  }
  close $channel
}

# the check
# A line "KEY pass|fail|n/a FIGURE" gives a key's verdict. A check of one key
# that prints none is judged by its exit status.
set verdicts {}
set channel [open |[concat $command [list 2>@1]] r]
while { [gets $channel line] >= 0 } {
  puts $line
  if { [regexp {^(\S+) (pass|fail|n/a)(?: |$)} $line -> key verdict] && $key in $keys } {
    dict set verdicts $key $verdict
  }
}
set status 0
if { [catch { close $channel } message options] } {
  set code [dict get $options -errorcode]
  set status [expr { [lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1 }]
}
if { [llength $keys] == 1 && [dict size $verdicts] == 0 } {
  dict set verdicts [lindex $keys 0] [expr { $status == 0 ? "pass" : "fail" }]
} elseif { $status ni { 0 1 } || [dict size $verdicts] != [llength $keys] } {
  set missing {}
  foreach key $keys {
    if { ![dict exists $verdicts $key] } {
      lappend missing $key
    }
  }
  puts "pending: the check ended with status $status and no verdict for [join $missing {, }]; a check that did not run is never pending"
  exit 1
}

# verdicts against the list
set failed 0
foreach key $keys {
  set listed [dict exists $rows $key]
  if { [dict get $verdicts $key] eq "fail" } {
    if { !$listed } {
      puts "pending: $key fails and $pending_file does not list it"
      incr failed
    } elseif { [dict get $rows $key] eq "" } {
      puts "pending: $key fails and its row in $pending_file gives no figure"
      incr failed
    } else {
      puts "pending: $key fails as listed: $key [dict get $rows $key]"
    }
  } elseif { $listed } {
    set state [expr { [dict get $verdicts $key] eq "n/a" ? "has nothing to judge" : "passes" }]
    puts "pending: $key $state, so its row must be removed from $pending_file: $key [dict get $rows $key]"
    incr failed
  }
}
if { $failed } {
  puts "pending: $failed of [llength $keys] keys fail CI"
  exit 1
}
puts "pending: every key passes or is listed"
