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

# In gate mode an optional pattern names registers: the gate changed is then
# the first one whose output drives the D pin of such a register, so that the
# change reaches a port within a cycle.
set feeds {}
if { $mode eq "gate" && [llength $argv] > 5 } {
  set register_pattern [lindex $argv 5]
  foreach statement $statements {
    if { [regexp $instance_pattern $statement -> indent cell space raw_name rest]
         && [string match $register_pattern [instance_name $raw_name]]
         && [regexp {\.D\s*\(([^()]*)\)} $rest -> net] } {
      dict set feeds [string trim $net] 1
    }
  }
  if { ![dict size $feeds] } {
    error "gate: no register matches $register_pattern"
  }
}

set index 0
foreach statement $statements {
  if { [regexp $instance_pattern $statement -> indent cell space raw_name rest] } {
    set name [instance_name $raw_name]
    switch $mode {
      gate {
        # A gate whose inputs come from the copies of a triplicated register
        # is left alone: in a majority voter a NAND turned into a NOR gives
        # the same output while the copies agree, as they do from reset on,
        # so the changed netlist would still be equivalent.
        lassign [lrange $argv 3 end] from to
        set gate_output ""
        regexp {\.Y\s*\(([^()]*)\)} $rest -> gate_output
        if { $cell eq $from && ![llength $changed] && ![string match {*copy*} $rest]
             && (![dict size $feeds] || [dict exists $feeds [string trim $gate_output]]) } {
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
      copy {
        # the enable of the first clock gate copy that the layout made, tied
        # high, so that the copy no longer equals its original
        if { $cell eq "sg13g2_slgcp_1" && [string match {*_part1} $name] && ![llength $changed] } {
          lset statements $index [edit $statement GATE 1'b1]
          lappend changed "$name (GATE tied high)"
        }
      }
      default {
        error "unknown fault $mode: gate, reset, cut or copy"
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
