lassign $argv def_file config_file
set lef_files [lrange $argv 2 end]
set misses {}

proc miss { text } {
  lappend ::misses $text
}

proc read_lines { name } {
  set channel [open $name r]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# flow settings
set settings {}
foreach line [read_lines $config_file] {
  if { [regexp {^export\s+([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
foreach name { MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO FLOORPLAN_ASPECT PLACED_UTILIZATION_LIMIT CORE_REGION_REACH } {
  if { ![dict exists $settings $name] } {
    puts "check_floorplan: $config_file sets no $name"
    exit 1
  }
}
set layers { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 }
if { [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]] > [lsearch $layers Metal5] } {
  miss "signals may route on [dict get $settings MAX_ROUTING_LAYER], above Metal5"
}
if { [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]] < 0 } {
  miss "unknown lowest routing layer [dict get $settings MIN_ROUTING_LAYER]"
}
set halo [dict get $settings MACRO_HALO]
set limit [dict get $settings PLACED_UTILIZATION_LIMIT]
set region_reach [dict get $settings CORE_REGION_REACH]

# cell and site sizes
set sizes {}
set sites {}
set current ""
foreach name $lef_files {
  foreach line [read_lines $name] {
    if { [regexp {^MACRO\s+(\S+)} $line -> master] } {
      set current $master
      set kind sizes
    } elseif { [regexp {^SITE\s+(\S+)} $line -> site] } {
      set current $site
      set kind sites
    } elseif { $current ne "" && [regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] } {
      dict set $kind $current [list $width $height]
    }
  }
}

# placed design
set section ""
set components {}
set pins {}
set nets {}
set regions {}
set groups {}
set rows {}
set specials {}
set statement ""
# Names lose their escapes, which the sections of a DEF don't write alike.
foreach line [read_lines $def_file] {
  set line [string map {\\ ""} [string trim $line]]
  if { [regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> micron] } {
    continue
  }
  if { [regexp {^DIEAREA \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $line -> die_x0 die_y0 die_x1 die_y1] } {
    continue
  }
  if { [regexp {^ROW \S+ (\S+) ([-0-9]+) ([-0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $line -> site x y count_x count_y step_x step_y] } {
    if { $count_y != 1 } {
      puts "check_floorplan: row at $x $y is $count_y rows high, which the check does not read"
      exit 1
    }
    lappend rows [list $x $y [expr { $x + $count_x * $step_x }] $site]
    continue
  }
  if { [regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS) [0-9]+ ;} $line -> section] } {
    continue
  }
  if { [regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS)} $line] } {
    set section ""
    continue
  }
  if { $section eq "" } {
    continue
  }
  if { $section eq "SPECIALNETS" } {
    if { [regexp {(?:ROUTED|NEW) (\S+) } $line -> layer] } {
      dict set specials $layer 1
    }
    continue
  }
  append statement " " $line
  if { ![string match "*;" $line] } {
    continue
  }
  set item [string trim $statement]
  set statement ""
  switch $section {
    COMPONENTS {
      if { [regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( ([-0-9]+) ([-0-9]+) \) (\S+)} $item -> name master x y orientation] } {
        dict set components $name [list $master $x $y $orientation]
      } elseif { [regexp {^- (\S+) (\S+)} $item -> name master] } {
        dict set components $name [list $master "" "" ""]
      }
    }
    PINS {
      if { [regexp {^- (\S+) } $item -> name] } {
        set layer ""
        set x ""
        set y ""
        regexp {\+ LAYER (\S+)} $item -> layer
        regexp {\+ (?:PLACED|FIXED|COVER) \( ([-0-9]+) ([-0-9]+) \)} $item -> x y
        dict set pins $name [list $layer $x $y]
      }
    }
    NETS {
      if { [regexp {^- (\S+)} $item -> name] } {
        set connections {}
        foreach { all instance pin } [regexp -all -inline {\( (\S+) (\S+) \)} $item] {
          lappend connections $instance $pin
        }
        dict set nets $name $connections
      }
    }
    REGIONS {
      if { [regexp {^- (\S+) \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $item -> name x0 y0 x1 y1] } {
        dict set regions $name [list $x0 $y0 $x1 $y1]
      }
    }
    GROUPS {
      set words [regexp -all -inline {\S+} $item]
      set plus [lsearch -exact $words +]
      if { [lindex $words 0] eq "-" && $plus > 1 && [lindex $words $plus+1] eq "REGION" } {
        dict set groups [lindex $words 1] [list [lindex $words $plus+2] [lrange $words 2 $plus-1]]
      }
    }
  }
}
foreach { what found } [list DIEAREA [info exists die_x1] UNITS [info exists micron] ROW [llength $rows] COMPONENTS [dict size $components] PINS [dict size $pins]] {
  if { !$found } {
    puts "check_floorplan: $def_file has no $what"
    exit 1
  }
}

proc um { value } {
  expr { $value / double($::micron) }
}

proc size_of { master } {
  if { ![dict exists $::sizes $master] } {
    puts "check_floorplan: no LEF gives the size of $master"
    exit 1
  }
  dict get $::sizes $master
}

# outline of an instance in um, turned by its orientation
proc outline { name } {
  lassign [dict get $::components $name] master x y orientation
  lassign [size_of $master] width height
  if { $orientation in { E W FE FW } } {
    lassign [list $height $width] width height
  }
  list [um $x] [um $y] [expr { [um $x] + $width }] [expr { [um $y] + $height }]
}

proc core_of { name } {
  if { [regexp {^(?:g_core\[([0-9]+)\]\.u_core|u_core\[?([0-9]+))[]./]} $name -> first second] } {
    return "$first$second"
  }
  return ""
}

# outline
set die_width [um [expr { $die_x1 - $die_x0 }]]
set die_height [um [expr { $die_y1 - $die_y0 }]]
set aspect [expr { $die_width / $die_height }]
if { abs($aspect - [dict get $settings FLOORPLAN_ASPECT]) > 0.01 } {
  miss [format "die is %.2f x %.2f um, %.3f:1, not %s:1 with its long side east to west" $die_width $die_height $aspect [dict get $settings FLOORPLAN_ASPECT]]
}
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { um [lindex $row 0] }]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { um [lindex $row 2] }]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { um [lindex $row 1] }]]
set core_y1 [expr { [tcl::mathfunc::max {*}[lmap row $rows { um [lindex $row 1] }]] + 3.78 }]

# macros
set macros {}
set cells {}
dict for { name record } $components {
  set master [lindex $record 0]
  if { [lindex $record 1] eq "" } {
    miss "$name is not placed"
    continue
  }
  if { [string match RM_IHPSG13_* $master] } {
    lappend macros $name
  } else {
    lappend cells $name
  }
}
foreach name $macros {
  lassign [outline $name] x0 y0 x1 y1
  set core_x0 [expr { min($core_x0, $x0) }]
  set core_y0 [expr { min($core_y0, $y0) }]
  set core_x1 [expr { max($core_x1, $x1) }]
  set core_y1 [expr { max($core_y1, $y1) }]
}
if { [llength $macros] != 12 } {
  miss "[llength $macros] macros, not 12"
}
set centre [expr { ($core_x0 + $core_x1) / 2 }]
foreach name $macros {
  lassign [dict get $components $name] master x y orientation
  lassign [outline $name] x0 y0 x1 y1
  set core [core_of $name]
  set west [expr { $core eq "0" }]
  if { $core eq "" || [regexp {instruction_cache|icache} $name] == [regexp {data_cache|dcache} $name] } {
    miss "$name belongs to no core and cache"
    continue
  }
  set north [regexp {instruction_cache|icache} $name]
  if { [string match *64x64* $master] } {
    set want [expr { $west ? "W" : "E" }]
    set at_edge [expr { $west ? abs($x0 - $core_x0) < 0.5 : abs($x1 - $core_x1) < 0.5 }]
    set at_end [expr { $north ? abs($y1 - $core_y1) < 0.5 : abs($y0 - $core_y0) < 0.5 }]
    set where "the [expr { $west ? "west" : "east" }] edge, [expr { $north ? "north" : "south" }] end"
  } else {
    set want [expr { $north ? "N" : "FS" }]
    set at_edge [expr { $north ? abs($y1 - $core_y1) < 0.5 : abs($y0 - $core_y0) < 0.5 }]
    set at_end [expr { $west ? $x1 < $centre : $x0 > $centre }]
    set where "the [expr { $north ? "north" : "south" }] edge of the [expr { $west ? "west" : "east" }] half"
  }
  if { $orientation ne $want } {
    miss "$name is turned $orientation, not $want"
  }
  if { !$at_edge || !$at_end } {
    miss [format "%s at (%.2f %.2f) is not on %s" $name $x0 $y0 $where]
  }
}

# The data macro stands between the tag column and the check macro, so each
# cache's data and tag macros meet at one corner.
foreach core { 0 1 } {
  foreach cache { instruction_cache|icache data_cache|dcache } {
    set found {}
    foreach name $macros {
      if { [core_of $name] eq $core && [regexp $cache $name] } {
        dict set found [lindex [dict get $components $name] 0] [outline $name]
      }
    }
    if { [dict size $found] != 3 } {
      miss "core $core $cache has [dict size $found] macros"
      continue
    }
    set tag [lindex [dict get $found RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
    set data [lindex [dict get $found RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
    set check [lindex [dict get $found RM_IHPSG13_1P_512x16_c2_bm_bist] 0]
    if { !(($tag < $data && $data < $check) || ($tag > $data && $data > $check)) } {
      miss "core $core $cache: the data macro is not between the tag and the check macro"
    }
  }
}

# keep-outs
foreach name $cells {
  set box($name) [outline $name]
}
set area 0.0
set core_area [dict create 0 0.0 1 0.0]
foreach name $cells {
  lassign $box($name) x0 y0 x1 y1
  set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
  set core [core_of $name]
  if { $core ne "" } {
    dict set core_area $core [expr { [dict get $core_area $core] + ($x1 - $x0) * ($y1 - $y0) }]
  }
}
set macro_area 0.0
foreach macro $macros {
  lassign [outline $macro] mx0 my0 mx1 my1
  set macro_area [expr { $macro_area + ($mx1 - $mx0) * ($my1 - $my0) }]
  set reach [expr { $halo - 0.01 }]
  foreach name $cells {
    lassign $box($name) x0 y0 x1 y1
    if { $x1 > $mx0 - $reach && $x0 < $mx1 + $reach && $y1 > $my0 - $reach && $y0 < $my1 + $reach } {
      miss "$name stands within the $halo um halo of $macro"
    }
  }
}

# utilization
# The bound is on standard cells over the rows that they may stand in, since
# the tree, the repairs and the hold padding add standard cells alone (the
# plan, Floorplan, Placement utilization bound). The share of the core box
# that cells and macros take together is printed beside it.
proc row_area { x_min x_max } {
  set total 0.0
  foreach row $::rows {
    lassign $row x0 y x1 site
    if { ![dict exists $::sites $site] } {
      puts "check_floorplan: no LEF gives the size of site $site"
      exit 1
    }
    set overlap [expr { min([um $x1], $x_max) - max([um $x0], $x_min) }]
    if { $overlap > 0 } {
      set total [expr { $total + $overlap * [lindex [dict get $::sites $site] 1] }]
    }
  }
  return $total
}
set core_box [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set core_rows [row_area $core_x0 $core_x1]
set overall [expr { $area / $core_rows }]
puts [format "utilization %.1f%% of the rows (cells %.0f um2 in %.0f um2 of rows); cells and macros (%.0f um2) fill %.1f%% of the core" \
  [expr { 100 * $overall }] $area $core_rows $macro_area [expr { 100 * ($area + $macro_area) / $core_box }]]
if { $overall > $limit } {
  miss [format "utilization %.1f%% is over %.0f%%" [expr { 100 * $overall }] [expr { 100 * $limit }]]
}

# regions
# The cores' regions hold each core's cells in its half during global
# placement and are dissolved before any buffer is added, so the placed
# design has none. Each half is taken again from the macros, as the
# floorplan makes it: from the core's outer edge to the inner edge of the
# core's check macros and CORE_REGION_REACH beyond. Its cells must lie
# inside it, and its rows may be no fuller than the limit.
foreach core { 0 1 } {
  set edges {}
  foreach macro $macros {
    if { [core_of $macro] ne $core || ![string match RM_IHPSG13_1P_512x16_* [lindex [dict get $components $macro] 0]] } {
      continue
    }
    lassign [outline $macro] mx0 my0 mx1 my1
    lappend edges [expr { $core == 0 ? $mx1 : $mx0 }]
  }
  if { [llength $edges] == 0 } {
    miss "core $core has no check macro to bound its half"
    continue
  }
  if { $core == 0 } {
    lassign [list $core_x0 [expr { [tcl::mathfunc::max {*}$edges] + $region_reach }]] rx0 rx1
  } else {
    lassign [list [expr { [tcl::mathfunc::min {*}$edges] - $region_reach }] $core_x1] rx0 rx1
  }
  lassign [list $core_y0 $core_y1] ry0 ry1
  set free [row_area $rx0 $rx1]
  set inside 0.0
  set outside {}
  foreach name $cells {
    lassign $box($name) x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    set within [expr { $x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1 }]
    if { $within } {
      set inside [expr { $inside + ($x1 - $x0) * ($y1 - $y0) }]
    }
    if { [core_of $name] eq $core && !$within } {
      lappend outside $name
    }
  }
  if { $free <= 0 } {
    miss "the half of core $core has no rows"
    continue
  }
  set used [expr { $inside / $free }]
  puts [format "half of core %s (%.1f to %.1f um): cells %.0f um2 in %.0f um2 of rows, %.1f%%" $core $rx0 $rx1 $inside $free [expr { 100 * $used }]]
  if { $used > $limit } {
    miss [format "the half of core %s is %.1f%% full, over %.0f%%" $core [expr { 100 * $used }] [expr { 100 * $limit }]]
  }
  if { [llength $outside] } {
    miss "[llength $outside] cells of core $core lie outside its half, such as [lindex $outside 0]"
  }
}

# pin sides
# Memory link and core clocks on the north edge, interrupts, reset and scan
# on the south edge, both in the strip between the cores' check macros; the
# pass-through enters on the west edge and leaves on the east edge on Metal5.
set strip [list $centre $centre]
foreach name $macros {
  if { [string match *512x16* [lindex [dict get $components $name] 0]] } {
    lassign [outline $name] x0 y0 x1 y1
    if { $x1 < $centre } {
      lset strip 0 [expr { min([lindex $strip 0], $x1) }]
    } else {
      lset strip 1 [expr { max([lindex $strip 1], $x0) }]
    }
  }
}
set sides {
  {^(mem_|clk_core$|clk_shadow$)} north
  {^(irq_|rst_core_n$|scan_)} south
  {^(fabric_in|clk_fabric$)} west
  {^fabric_out} east
}
dict for { name record } $pins {
  lassign $record layer x y
  if { [regexp {^(VDD|VSS)} $name] } {
    continue
  }
  set side ""
  foreach { pattern edge } $sides {
    if { [regexp $pattern $name] } {
      set side $edge
    }
  }
  if { $side eq "" } {
    miss "port $name has no side in the plan"
    continue
  }
  if { $x eq "" } {
    miss "port $name is not placed"
    continue
  }
  set x [um $x]
  set y [um $y]
  switch $side {
    north { set on [expr { abs($y - [um $die_y1]) < 2.0 && $x > [lindex $strip 0] && $x < [lindex $strip 1] }] }
    south { set on [expr { abs($y - [um $die_y0]) < 2.0 && $x > [lindex $strip 0] && $x < [lindex $strip 1] }] }
    west { set on [expr { abs($x - [um $die_x0]) < 2.0 && $layer eq "Metal5" }] }
    east { set on [expr { abs($x - [um $die_x1]) < 2.0 && $layer eq "Metal5" }] }
  }
  if { !$on } {
    miss [format "port %s at (%.2f %.2f) on %s is not on the %s side as planned" $name $x $y $layer $side]
  }
  if { [lsearch $layers $layer] > [lsearch $layers Metal5] } {
    miss "port $name is on $layer, above Metal5"
  }
}
if { [dict exists $specials TopMetal2] } {
  miss "the power grid uses TopMetal2, which belongs to the chip"
}
if { ![dict exists $specials TopMetal1] || ![dict exists $specials Metal5] } {
  miss "the power grid has no TopMetal1 or no Metal5 straps"
}

# scan
# Every register is a scan flop, and every scan enable pin (flops and clock
# gates) is reached from the port scan_en through buffers and an even number
# of inverters.
set drivers {}
dict for { net connections } $nets {
  foreach { instance pin } $connections {
    if { $instance eq "PIN" } {
      continue
    }
    set master [lindex [dict get $components $instance] 0]
    if { [regexp {^sg13g2_(buf|inv)_} $master] && $pin in { X Y } } {
      dict lappend drivers $instance $net
    }
  }
}
set reached {}
set open [list scan_en 0]
while { [llength $open] } {
  set open [lassign $open net inverted]
  if { ![dict exists $nets $net] } {
    continue
  }
  foreach { instance pin } [dict get $nets $net] {
    if { $instance eq "PIN" } {
      continue
    }
    set master [lindex [dict get $components $instance] 0]
    if { $pin eq "SCE" } {
      dict set reached $instance $inverted
    } elseif { $pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master] } {
      if { [dict exists $drivers $instance] } {
        foreach out_net [dict get $drivers $instance] {
          lappend open $out_net [expr { $inverted ^ [string match sg13g2_inv_* $master] }]
        }
      }
    }
  }
}
set flops 0
foreach name $cells {
  set master [lindex [dict get $components $name] 0]
  if { [regexp {^sg13g2_(dfrbp|dfrbpq|dlh|dll)} $master] } {
    miss "$name ($master) is a register without scan"
  }
  if { [regexp {^sg13g2_(sdf|slgcp)} $master] } {
    incr flops
    if { ![dict exists $reached $name] } {
      miss "$name ($master) has no scan enable from scan_en"
    } elseif { [dict get $reached $name] } {
      miss "$name ($master) takes scan_en inverted"
    }
  }
}
puts "scan: $flops scan flops and clock gates, [dict size $reached] reached from scan_en"

if { [llength $misses] } {
  foreach text [lrange $misses 0 49] {
    puts "MISS $text"
  }
  if { [llength $misses] > 50 } {
    puts "MISS and [expr { [llength $misses] - 50 }] more"
  }
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
