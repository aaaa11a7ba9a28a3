set platform $::env(PLATFORM_DIR)

proc cell_list { name } {
  set channel [open $name r]
  set cells [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
  close $channel
  return $cells
}

# routed design at both corners
define_corners slow fast
foreach { corner cells macro_corner } {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/${macro}_$macro_corner.lib
  }
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set hold_only [cell_list $platform/cells/hold_only.txt]
set_dont_use [concat [cell_list $platform/cells/dont_use.txt] $hold_only]

# parasitics
# Sign-off's own extraction is read where a sign-off run has left it, since
# the repair then aims at the figures that sign-off judges. Otherwise the
# routed wires are extracted with the kit's rules at nominal, and each
# corner reads that file with its capacitance scaled as the sign-off scales
# its own. Extracted wires reach the timer only through a parasitics file,
# so they are written and read back.
define_process_corner -ext_model_index 0 X
set slow_spef $::env(ECO_SPEF)
set fast_spef [string map { slow_1p08V_125C fast_1p32V_m40C } $slow_spef]
if { $slow_spef ne "" && [file exists $slow_spef] && [file exists $fast_spef] } {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set source "sign-off parasitics"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [file dirname $::env(ECO_DB)] eco_extracted.spef]
  write_spef $spef
  source $::env(PROJECT_DIR)/scripts/parasitic_corners.tcl
  read_parasitic_corners $spef
  set source "extraction with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast"
}

proc figures { label } {
  return [format "%-7s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
set report [list "parasitics: $source" [figures before]]

# the design as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" } {
      dict lappend nets_before [$inst getName] [[$term getNet] getName]
    }
  }
}

# repair
# Slew, capacitance and fanout first, then hold, each to the flow's margins.
# A step runs only where something misses, since the design repair also
# buffers nets that break no limit (445 of them on a routed design without a
# miss).
remove_fillers
global_route -start_incremental
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] }]
lappend report "$electrical slew, capacitance and fanout misses"
if { $electrical > 0 } {
  repair_design
}
# Setup is not repaired here. On the routed designs of flow_run8 to
# flow_run12 the setup repair made no setup move, and in flow_run12 it put
# in eleven hold buffers on its own that cost 0.16 ns of setup. Setup is
# repaired at placement and behind the clock tree, on estimates from the
# layer RC table.
# Hold is mended by the hold padding of the clock tree stage alone, one
# delay cell at a pin or on a short branch for each round, where setup
# keeps room for it. The design's parasitics stay the extracted ones: a
# new cell stands beside the pin that it drives. The general hold repair is
# not run here: on the extracted design it took a new net for a wire of
# none, and put a delay cell of drive 1 on a net of 0.48 pF (flow_run12).
if { [worst_slack -min] < $::env(HOLD_SLACK_MARGIN) } {
  set ::shadow_hold_rounds 2
  set ::shadow_branch_rounds 8
  set ::shadow_hold_routed 1
  source $::env(PROJECT_DIR)/flow/shadow_hold.tcl
}
detailed_placement
check_placement -verbose

# nets whose pins were added, removed, resized or moved
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] eq "NULL" } {
    incr changed_cells
    foreach net_name [dict get $nets_before $name] {
      dict set touched $net_name 1
    }
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
lappend report "$changed_cells cells added, removed, resized or moved; $rewired nets unrouted for routing again"

# routing again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# antennas
# Nets routed again can break the antenna rules again, so diodes and the
# detailed routing are repeated while any is left, three times at most.
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
lappend report "[check_antennas] nets break the antenna rules after $round rounds of repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB)
lappend report "slack after the ECO is read from the written design in fresh sessions (make eco-timing)"

set channel [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
