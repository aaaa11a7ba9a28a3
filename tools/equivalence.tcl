set options [dict create -parameters {} -threads 4 -budget 1800 {*}$argv]
foreach key { -netlist -work -stages -top -libraries -rtl } {
  if { ![dict exists $options $key] } {
    puts stderr "equivalence: $key is missing"
    exit 4
  }
}

# A missing input ends the check with the exit code of a refused job, never 1.
foreach name [list [dict get $options -netlist] [dict get $options -stages] {*}[dict get $options -libraries] {*}[dict get $options -rtl]] {
  if { ![file exists $name] } {
    puts stderr "equivalence: $name is missing"
    exit 4
  }
}
if { ![llength [dict get $options -rtl]] } {
  puts stderr "equivalence: no RTL files"
  exit 4
}

proc read_text { name } {
  set channel [open $name r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text { name text } {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# working folder
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the resolved folder with its inputs one level below.
file mkdir [dict get $options -work]
set work [exec realpath [dict get $options -work]]
file delete -force $work/in
file mkdir $work/in
foreach name { job.yaml eqcheck.log report.json run.log } {
  file delete -force $work/$name
}
set top [dict get $options -top]

# reference
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them. scan_en is held low in the job.
set parameters {}
foreach { name value } [dict get $options -parameters] {
  lappend parameters -G $name=$value
}
set reference_command [list gatesyn ref --top $top {*}$parameters \
  {*}[concat {*}[lmap library [dict get $options -libraries] { list --lib $library }]] \
  --remove-port scan_out --findings $work/reference_findings.txt -o $work/in/reference.v \
  {*}[dict get $options -rtl]]
if { [catch { exec {*}$reference_command > $work/reference.log 2>@1 }] } {
  puts stderr [read_text $work/reference.log]
  puts stderr "equivalence: the reference could not be written"
  exit 4
}

# An x in the reference (a case without default, a read past an end) lets the
# netlist take any value there, and the job must say so.
set golden_x free
set x_findings {}
foreach line [split [read_text $work/reference_findings.txt] \n] {
  set kind [lindex [split $line] 0]
  if { $kind eq "stop" } {
    puts stderr "equivalence: reference stopped: $line"
    exit 4
  }
  if { $kind in { x z undriven full_case parallel_case } } {
    set golden_x dont_care
    lappend x_findings $line
  }
}

# netlist without the scan outputs
set text [read_text [dict get $options -netlist]]
set header_pattern "(module\\s+$top\\s*)\\((\[^)\]*)\\)(\\s*;)"
if { ![regexp -indices $header_pattern $text header] || ![regexp $header_pattern $text -> head ports tail] } {
  puts stderr "equivalence: no module $top in [dict get $options -netlist]"
  exit 4
}
set ports [lmap port [split $ports ,] { string trim $port }]
if { "scan_out" ni $ports } {
  puts stderr "equivalence: $top has no port scan_out"
  exit 4
}
set ports [lsearch -all -inline -not -exact $ports scan_out]
set text [string replace $text {*}$header "$head\([join $ports ",\n    "]\)$tail"]
if { [regsub {\moutput(\s*\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text] != 1 } {
  puts stderr "equivalence: no single declaration of the output scan_out"
  exit 4
}
write_text $work/in/netlist.v $text
file copy [dict get $options -stages] $work/in/stages

# job
set libraries [join [lmap library [dict get $options -libraries] { string cat ' [exec realpath $library] ' }] ", "]
set job [list \
  "input_paths:" \
  "  - \['in/reference.v', 'in/reference.v.boxes'\]" \
  "  - \['in/netlist.v', 'in/reference.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[$libraries\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['clk_core', 'clk_shadow', 'clk_fabric'\]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: \['in/stages'\]" \
  "threads: [dict get $options -threads]" \
  "budget_wall_s: [dict get $options -budget]" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]
write_text $work/job.yaml "[join $job \n]\n"

# proof
# Only exit 0 is a pass. Exit 2 (no answer within the budget) fails as well.
cd $work
set status [catch { exec eqcheck --config job.yaml > run.log 2>@1 } message result]
set code 0
if { $status } {
  set code 5
  set error_code [dict get $result -errorcode]
  if { [lindex $error_code 0] eq "CHILDSTATUS" } {
    set code [lindex $error_code 2]
  }
}
foreach line [split [read_text run.log] \n] {
  if { [regexp {(Found difference for|diagnosis|Verdict):} $line] } {
    puts [regsub {^\[[^]]*\] \[[^]]*\] \[[^]]*\] } $line {}]
  }
}
if { [llength $x_findings] } {
  puts "golden_x: dont_care, because the reference holds x: [join [lrange $x_findings 0 4] {; }]"
}
puts "equivalence of [dict get $options -netlist]: exit $code, job and log in $work"
exit $code
