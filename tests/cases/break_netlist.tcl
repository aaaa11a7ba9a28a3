lassign $argv mode input output
set channel [open $input r]
set statements [split [read $channel] ";"]
close $channel

proc instance_name { name } {
  return [string map {\\ ""} [string trim $name]]
}

proc edit { statement pin value } {
  set pattern "\\.$pin\\s*\\(\[^()\]*\\)"
  if { [regsub $pattern $statement ".$pin\($value\)" statement] != 1 } {
    error "no pin $pin in: [string trim $statement]"
  }
  return $statement
}

set instance_pattern {^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$}
set changed {}

# register to cut
if { $mode eq "cut" } {
  lassign [lrange $argv 3 end] chain_list chain
  set channel [open $chain_list r]
  set members {}
  foreach line [split [read $channel] \n] {
    if { [regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> number position name] && $number == $chain } {
      lappend members [instance_name $name]
    }
  }
  close $channel
  if { [llength $members] < 3 } {
    error "chain $chain has [llength $members] registers in $chain_list"
  }
  set target [lindex $members [expr { [llength $members] / 2 }]]
}

set index 0
foreach statement $statements {
  if { [regexp $instance_pattern $statement -> indent cell space raw_name rest] } {
    set name [instance_name $raw_name]
    switch $mode {
      gate {
        lassign [lrange $argv 3 end] from to
        if { $cell eq $from && ![llength $changed] } {
          lset statements $index "$indent$to$space$raw_name$rest"
          lappend changed "$name ($from to $to)"
        }
      }
      reset {
        if { [string match [lindex $argv 3] $name] } {
          lset statements $index [edit $statement RESET_B 1'b1]
          lappend changed "$name (RESET_B tied high)"
        }
      }
      cut {
        if { $name eq $target } {
          lset statements $index [edit $statement SCD 1'b0]
          lappend changed "$name (SCD tied low, chain $chain)"
        }
      }
      default {
        error "unknown fault $mode: gate, reset or cut"
      }
    }
  }
  incr index
}

if { ![llength $changed] } {
  error "$mode: nothing in $input to change"
}
set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "[llength $changed] changed in $output: [join [lrange $changed 0 3] {, }][expr { [llength $changed] > 4 ? ", ..." : "" }]"
