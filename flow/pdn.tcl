# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps over the tag columns
# Turned upright, a tag macro's Metal4 supply pins run east to west: VSS! and
# four VDD! pins across its whole width, the other VDD! pins and VDDARRAY!
# over parts of it. TopMetal1 is the only layer above that crosses them, so
# the core's TopMetal1 straps are set at a pitch and offset that put a VDD
# strap over the VDDARRAY! pins and a VSS strap over every tag macro. The
# offset is that of the first strap's centre line.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr { [[$block getCoreArea] xMin] / double($micron) }]
set pitch 30.24
set width 2.2
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    continue
  }
  set array [[$inst findITerm VDDARRAY!] getBBox]
  set outline [$inst getBBox]
  lappend spans [list [$array xMin] [$array xMax] [$outline xMin] [$outline xMax]]
}

proc covered { offset } {
  upvar spans spans pitch pitch width width core_left core_left micron micron
  foreach span $spans {
    lassign [lmap value $span { expr { $value / double($micron) - $core_left } }] array_left array_right left right
    set vdd 0
    set vss 0
    for { set centre $offset } { $centre < $right + $pitch } { set centre [expr { $centre + $pitch }] } {
      if { $centre - $width / 2 >= $array_left && $centre + $width / 2 <= $array_right } {
        set vdd 1
      }
      set other [expr { $centre + $pitch / 2 }]
      if { $other - $width / 2 >= $left && $other + $width / 2 <= $right } {
        set vss 1
      }
    }
    if { !$vdd || !$vss } {
      return 0
    }
  }
  return 1
}

set strap_offset ""
for { set step 0 } { $step * 0.24 < $pitch } { incr step } {
  if { [covered [expr { $step * 0.24 }]] } {
    set strap_offset [expr { $step * 0.24 }]
    break
  }
}
if { $strap_offset eq "" } {
  error "no TopMetal1 offset puts straps over every tag macro's supply pins"
}

# core grid
# Metal1 rails along the rows and TopMetal1 straps north to south. TopMetal1
# is the block's supply pin layer: the chip's TopMetal2 straps feed it where
# they cross, and TopMetal2 stays free. Metal5 carries no core straps, since
# one over a rail of the other net cuts that rail's vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros in rows
# Their supply pins run north to south on Metal4 (VDD! near the pin edge,
# VDDARRAY! over the array, VSS! over the whole height), so close Metal5
# straps cross all three and the core's TopMetal1 straps join them.
define_pdn_grid -name macro_rows -macro -cells {RM_IHPSG13_1P_512x.*} -orient {R0 MX R180 MY} \
  -grid_over_pg_pins -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macro_rows -layer Metal5 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_connect -grid macro_rows -layers {Metal4 Metal5}
add_pdn_connect -grid macro_rows -layers {Metal5 TopMetal1}

# tag macros in the columns
# The core's TopMetal1 straps cross their pins directly, which leaves Metal5
# over the columns free for the pass-through bus.
define_pdn_grid -name macro_columns -macro -cells {RM_IHPSG13_1P_64x64.*} -orient {R90 R270 MXR90 MYR90} \
  -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid macro_columns -layers {Metal4 TopMetal1}
