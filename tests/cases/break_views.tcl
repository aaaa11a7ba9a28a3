lassign $argv mode input output name

# A DEF whose first instance of the cell named has a cell that no library
# holds, streamed since the file is large.
if { $mode eq "def_cell" } {
  set source [open $input r]
  set target [open $output w]
  set changed ""
  while { [gets $source line] >= 0 } {
    if { $changed eq "" && [regexp "^(\\s+- \\S+ )${name}( .*)$" $line -> head tail] } {
      set line "$head${name}_missing$tail"
      set changed [lindex $line 1]
    }
    puts $target $line
  }
  close $source
  close $target
  if { $changed eq "" } {
    error "no instance of $name in $input"
  }
  puts "$output: $changed made a ${name}_missing"
  exit 0
}

# parasitics without the first net's, streamed since the file is large
if { $mode eq "spef_net" } {
  set source [open $input r]
  set target [open $output w]
  set state before
  set net ""
  while { [gets $source line] >= 0 } {
    if { $state eq "before" && [regexp {^\*D_NET (\S+)} $line -> net] } {
      set state inside
    }
    if { $state ne "inside" } {
      puts $target $line
    } elseif { $line eq "*END" } {
      set state after
    }
  }
  close $source
  close $target
  if { $state ne "after" } {
    error "no net in $input"
  }
  puts "$output: parasitics of net $net removed"
  exit 0
}

set channel [open $input r]
set text [read $channel]
close $channel

# the group that opens on a line and ends at its matching brace
proc cut_group { text opening } {
  set start [string first $opening $text]
  if { $start < 0 } {
    error "no '$opening'"
  }
  set start [string last \n $text $start]
  set depth 0
  for { set index [string first "\{" $text $start] } { $index < [string length $text] } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          break
        }
      }
    }
  }
  return [string replace $text $start $index]
}

switch $mode {
  lef_pin {
    set start [string first "\n  PIN $name\n" $text]
    set end [string first "\n  END $name\n" $text]
    if { $start < 0 || $end < 0 } {
      error "no pin $name in $input"
    }
    set text [string replace $text $start [expr { $end + [string length "\n  END $name"] - 1 }]]
    set change "pin $name removed"
  }
  liberty_pin {
    set text [cut_group $text "pin(\"$name\")"]
    set change "pin $name removed"
  }
  netlist_cell {
    # the first instance of the cell named becomes an instance of a cell that
    # no library holds
    set pattern "\n(\\s+)${name}(\\s+\\S+\\s*\\()"
    if { ![regsub $pattern $text "\n\\1${name}_missing\\2" text] } {
      error "no instance of $name in $input"
    }
    set change "one $name made a ${name}_missing"
  }
  sdc_port {
    set count [regsub -all "\\m$name\\M" $text "${name}_missing" text]
    if { !$count } {
      error "no $name in $input"
    }
    set change "$count mentions of $name renamed ${name}_missing"
  }
  default {
    error "unknown fault $mode: lef_pin, liberty_pin, netlist_cell, sdc_port, spef_net or def_cell"
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "$output: $change"
