# Setup paths of the speed grade at its period, and hold at FF

proc fail {reason} {
  puts "FAIL report-speed-paths: $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  return $::env($name)
}

proc ps {seconds} {
  format %+.1f [expr {$seconds * 1e12}]
}

# Text table, header first, with columns of figures to the right
proc write_table {handle rows} {
  set widths {}
  set figures {}
  set index 0
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set cell [lindex $row $column]
      set width [string length $cell]
      set figure [regexp {^([-+]?[\d.]+|-)$} $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
        lappend figures 1
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      if {$index && !$figure} { lset figures $column 0 }
    }
    incr index
  }
  set rule [join [lmap width $widths { string repeat - $width }] "  "]
  set line 0
  foreach row $rows {
    set cells {}
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [lindex $widths $column]
      lappend cells [format [expr {[lindex $figures $column] ? "%${width}s" : "%-${width}s"}] [lindex $row $column]]
    }
    puts $handle [string trimright [join $cells "  "]]
    if {[incr line] == 1} { puts $handle $rule }
  }
  puts $handle ""
}

# Inputs
set dir [setting PATHS_DIR]
set corner [setting PATHS_CORNER]
set odb [setting PATHS_ODB]
set def [setting PATHS_DEF]
set netlist_file [setting PATHS_NETLIST]
set spef [setting PATHS_SPEF]
set lane_pattern [setting PATHS_LANES]
set ready_ports [setting PATHS_READY]
set risk_groups [list stall [setting PATHS_STALL] broadcast [setting PATHS_BROADCAST]]

set scenes {SS slow FF fast}
if {![dict exists $scenes $corner]} { fail "corner $corner is not one of [dict keys $scenes]" }
set scene [dict get $scenes $corner]
if {[llength [lsearch -all -not [list $odb $def $netlist_file] {}]] != 1} { fail "give one of a layout database, a layout DEF or a netlist" }
foreach file [list $odb $def $netlist_file $spef] {
  if {$file ne "" && ![file readable $file]} { fail "no file $file" }
}
file mkdir $dir
foreach name {summary.txt endpoints.txt loops.txt ready.txt risk.txt hold.txt paths.rpt} {
  file delete $dir/$name
}

# Libraries, design and constraints
source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
if {$odb ne ""} {
  read_db $odb
  set tree_built 1
  set design_name $odb
} elseif {$def ne ""} {
  read_def $def
  set tree_built 1
  set design_name $def
} else {
  read_verilog $netlist_file
  link_design $design_top
  set tree_built 0
  set design_name $netlist_file
}

# Both corners take the file, since the constraints place the port budgets' reference pin
# against the clock arrivals of every corner. Only the named corner is reported.
if {$spef ne ""} {
  read_spef $spef
}

# The constraints carry the project's derates (5% on cells and nets, 10% on the SRAM macros), so
# none is set here.
read_constraints $tree_built
set_wire_values

set period [get_property [get_clocks clk] period]
set summary [list [format "clk %.1f ps at %s, %s, parasitics %s" $period $corner $design_name [expr {$spef eq "" ? "none" : $spef}]]]
set report $dir/paths.rpt

proc finish {} {
  set handle [open $::dir/summary.txt w]
  foreach line $::summary {
    puts "  $line"
    puts $handle $line
  }
  close $handle
  exit 0
}

# Paths of one search, worst first
# The timer frees the path ends of a search at the next one, so each is copied at once into a
# dict of its figures (in seconds) and pins.
proc found_paths {delay args} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -corner $::scene {*}$args] {
    set clock [get_property $end endpoint_clock]
    lappend found [dict create slack [$end slack] margin [$end margin] \
      start [get_property $end startpoint] end [get_property $end endpoint] \
      clock [expr {[llength $clock] ? [get_full_name $clock] : "-"}] clock_pin [get_property $end endpoint_clock_pin]]
  }
  lsort -real -index 1 $found
}

proc path_text {path} {
  return "[get_full_name [dict get $path start]] to [get_full_name [dict get $path end]]"
}

proc report_path {delay path} {
  report_checks -path_delay $delay -corner $::scene -from [dict get $path start] -to [dict get $path end] \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $::report
}

# Hold at the fast corner
# Only the worst hold slack of each capturing clock is reported there.
if {$corner eq "FF"} {
  set paths [found_paths min -group_path_count 1]
  if {![llength $paths]} { fail "no hold path at $corner" }
  set rows [list {Clock Slack Endpoint Startpoint}]
  foreach path $paths {
    lappend rows [list [dict get $path clock] [ps [dict get $path slack]] \
      [get_full_name [dict get $path end]] [get_full_name [dict get $path start]]]
  }
  set handle [open $dir/hold.txt w]
  puts $handle "Worst hold slack by capturing clock at $corner (ps)\n"
  write_table $handle $rows
  close $handle
  set worst [lindex $paths 0]
  report_path min $worst
  lappend summary "hold at $corner: worst [ps [dict get $worst slack]] ps, [path_text $worst]"
  finish
}

# Registers
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc matching {label patterns} {
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[dict exists $::registers [get_full_name $cell]]} { lappend found $cell }
  }
  if {![llength $found]} { fail "$label matches no register ($patterns)" }
  return $found
}

proc data_pins {cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  if {[llength $pins] != [llength $cells]} { fail "[expr {[llength $cells] - [llength $pins]}] registers without a D pin" }
  return $pins
}

proc worst_setup {label args} {
  set paths [found_paths max -group_path_count 1 {*}$args]
  if {![llength $paths]} { fail "no setup path $label" }
  return [lindex $paths 0]
}

proc first_part {name} {
  regexp {^[^./]+} $name part
  return $part
}

# Lanes and their loop registers
# A lane is the instance part of the names before its stage registers (u_lane[3].u_lane).
set lanes {}
foreach {stage base} {w w_register* a2 a2_* a3 a3_*} {
  foreach cell [matching "lane $stage" "$lane_pattern.$base"] {
    set name [regsub {\$_.*$} [get_full_name $cell] {}]
    set lane [string range $name 0 [string last . $name]-1]
    dict lappend lanes $lane $stage $cell
  }
}
set lane_numbers {}
set lane_units {}
dict for {lane members} $lanes {
  set number [expr {[regexp {\[(\d+)\]} $lane -> index] ? $index : $lane}]
  dict set lane_numbers $lane $number
  dict set lane_units [first_part $lane] $number
}
set lane_order [lsort -dictionary -stride 2 -index 1 $lane_numbers]

# Setup endpoints near failing
# The lanes are counted together and one by one. A clock gate is counted by its wrapper and a
# macro or port by its pin.
set near_ps 60
set ends [found_paths max -path_group clk -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [sta::time_sta_ui [expr {$near_ps * 1e-12}]]]

proc tally {table key slack} {
  upvar $table counts
  if {![dict exists $counts $key]} { dict set counts $key [list 0 0 $slack] }
  lassign [dict get $counts $key] failing near worst
  if {$slack < 0} { incr failing } else { incr near }
  dict set counts $key [list $failing $near [expr {min($worst, $slack)}]]
}

set by_unit {}
set by_lane {}
set by_kind {}
set kind_units {}
set listing [list {Slack Endpoint Startpoint Unit Kind}]
foreach end $ends {
  set pin [dict get $end end]
  set slack [dict get $end slack]
  if {[get_property $pin is_port]} {
    set unit ports
    set kind "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  } else {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set unit [first_part $name]
    set parts [split [regsub {\$_.*$} $name {}] .]
    if {[dict exists $registers $name]} {
      set kind [regsub -all {\[\d+\]} [lindex $parts end] {}]
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set kind "[regsub -all {\[\d+\]} [lindex $parts end-1] {}] enable"
    } else {
      set kind "[get_property $cell ref_name]/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
    }
  }
  if {[dict exists $lane_units $unit]} {
    tally by_lane [dict get $lane_units $unit] $slack
    set unit lanes
  }
  tally by_unit $unit $slack
  tally by_kind $kind $slack
  dict set kind_units $kind $unit 1
  lappend listing [list [ps $slack] [get_full_name $pin] [get_full_name [dict get $end start]] $unit $kind]
}

proc count_rows {first counts {order {}}} {
  set rows [list [list $first Failing "0 to $::near_ps ps" "Worst (ps)"]]
  if {![llength $order]} { set order [dict keys [lsort -real -stride 2 -index {1 2} $counts]] }
  foreach key $order {
    if {[dict exists $counts $key]} {
      lassign [dict get $counts $key] failing near worst
      lappend rows [list $key $failing $near [ps $worst]]
    } else {
      lappend rows [list $key 0 0 -]
    }
  }
  return $rows
}

set failing_total 0
set near_total 0
dict for {unit figures} $by_unit {
  incr failing_total [lindex $figures 0]
  incr near_total [lindex $figures 1]
}
set handle [open $dir/endpoints.txt w]
puts $handle "Setup endpoints of clk at $corner with less than $near_ps ps of slack: $failing_total failing, $near_total within $near_ps ps\n"
puts $handle "By unit (the lanes together)\n"
write_table $handle [count_rows Unit $by_unit]
puts $handle "By lane\n"
write_table $handle [count_rows Lane $by_lane [dict values $lane_order]]
puts $handle "By kind (register name without its index, clock gate, or macro pin)\n"
set kind_rows [count_rows Kind $by_kind]
lset kind_rows 0 end+1 Units
for {set row 1} {$row < [llength $kind_rows]} {incr row} {
  lset kind_rows $row end+1 [join [lsort [dict keys [dict get $kind_units [lindex $kind_rows $row 0]]]] " "]
}
write_table $handle $kind_rows
puts $handle "Endpoints\n"
write_table $handle $listing
close $handle

if {[llength $ends]} {
  set worst [lindex $ends 0]
  lappend summary "setup endpoints of clk: $failing_total failing, $near_total within $near_ps ps, worst [ps [dict get $worst slack]] ps, [path_text $worst]"
  report_path max $worst
} else {
  lappend summary "setup endpoints of clk: none within $near_ps ps"
}
set unit_text {}
foreach row [lrange [count_rows Unit $by_unit] 1 end] {
  lassign $row unit failing near worst
  lappend unit_text "$unit $failing/$near ($worst)"
}
if {[llength $unit_text]} {
  lappend summary "failing/near by unit (worst ps): [join $unit_text {, }]"
}

# Adder loops
# Skew moves slack round the loop from W through the operand select, A2 and A3 back to W, so
# the sum of the three worst stages is what sizing must close. The worst path into A2 from any
# start (the issue's forward select, for example) is given beside the loop.
set rows [list {Lane "A1 forward (W to A2)" "A2 to A3" "A3 to W" "Loop sum" "Into A2" "Into A2 from"}]
set worst_lane {}
foreach {lane number} $lane_order {
  set members [dict get $lanes $lane]
  foreach stage {w a2 a3} {
    set stage_cells($stage) [lmap {name cell} $members { if {$name ne $stage} continue; set cell }]
    if {![llength $stage_cells($stage)]} { fail "lane $lane has no $stage registers" }
  }
  set stages {}
  foreach {from to} {w a2 a2 a3 a3 w} {
    lappend stages [worst_setup "from $from to $to in $lane" -from $stage_cells($from) -to [data_pins $stage_cells($to)]]
  }
  set slacks [lmap path $stages { dict get $path slack }]
  set sum [tcl::mathop::+ {*}$slacks]
  set into [worst_setup "into A2 in $lane" -to [data_pins $stage_cells(a2)]]
  lappend rows [list $number {*}[lmap slack $slacks { ps $slack }] [ps $sum] [ps [dict get $into slack]] \
    [regsub {\$_.*$} [get_full_name [dict get $into start]] {}]]
  if {![llength $worst_lane] || $sum < [lindex $worst_lane 1]} {
    set worst_lane [list $number $sum $slacks $stages]
  }
}
set handle [open $dir/loops.txt w]
puts $handle "Worst setup slack of each stage of the adder loop at $corner (ps)\n"
write_table $handle $rows
close $handle
lassign $worst_lane number sum slacks stages
lappend summary "adder loop: worst lane $number, [join [lmap slack $slacks { ps $slack }] { + }] = [ps $sum] ps"
foreach path $stages {
  report_path max $path
}

# Ready ports
# Arrivals are the late rising edge of clk at the clock pin, as timed. The port registers are
# the flops on paths of the core clock's ports, and a gate's lead is their mean less its own
# arrival. A netlist has ideal clocks, and the timer's arrival at its clock pins is not the one
# that it times with, so it is taken as zero.
proc clock_arrival {pin} {
  if {!$::tree_built} { return 0.0 }
  with_output_to_variable text [list report_arrival -scene $::scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { fail "no clk arrival at [get_full_name $pin]" }
  return $late
}

set port_arrivals {}
foreach port [get_ports -quiet {rx_* drain_* cpl_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [dict exists $port_arrivals $name]} continue
    dict set port_arrivals $name [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
  }
}
if {![dict size $port_arrivals]} { fail "no port register on clk" }
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]

set rows [list {Port Endpoint Cell Slack Setup Clock "Lead on mean"}]
set ready_text {}
set gate_lead {}
foreach port_name $ready_ports {
  set port [get_ports -quiet $port_name]
  if {![llength $port]} { fail "no port $port_name" }
  set ends [found_paths max -from $port -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} { fail "no setup path from $port_name" }
  set gates 0
  set failing 0
  foreach end $ends {
    set pin [dict get $end end]
    if {[get_property $pin is_port]} { fail "$port_name reaches the port [get_full_name $pin] unregistered" }
    set cell [get_cells -of_objects $pin]
    set arrival [clock_arrival [dict get $end clock_pin]]
    set lead [expr {$port_mean - $arrival}]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set type "clock gate"
      incr gates
      set gate_lead [expr {[llength $gate_lead] ? max($gate_lead, $lead) : $lead}]
    } else {
      set type register
    }
    if {[dict get $end slack] < 0} { incr failing }
    lappend rows [list $port_name [get_full_name $pin] $type [ps [dict get $end slack]] \
      [format %.1f [expr {[dict get $end margin] * 1e12}]] [format %.1f $arrival] [format %+.1f $lead]]
  }
  set worst [lindex $ends 0]
  lappend ready_text "$port_name [llength $ends] endpoints ($gates clock gates), $failing failing, worst [ps [dict get $worst slack]] ps into [get_full_name [dict get $worst end]]"
  report_path max $worst
}
set handle [open $dir/ready.txt w]
puts $handle [format "Setup endpoints of the ready ports at %s (ps). %d port registers on clk, mean clock arrival %.1f ps.\n" \
  $corner [dict size $port_arrivals] $port_mean]
write_table $handle $rows
close $handle
lappend summary {*}$ready_text
lappend summary [format "port registers' mean clock arrival %.1f ps, ready clock gates up to %s ps ahead" $port_mean \
  [expr {[llength $gate_lead] ? [format %.1f $gate_lead] : "-"}]]

# Stall and broadcast
# A copy that the flow makes of a register keeps its D net, so every register on the D net of a
# matched one joins the group.
set rows [list {Group Registers "From (ps)" "Into (ps)" "Worst (ps)" "Worst path"}]
set risk_text {}
foreach {group patterns} $risk_groups {
  set cells [matching $group $patterns]
  set names [lmap cell $cells { get_full_name $cell }]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [data_pins $cells]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[get_property $load lib_pin_name] eq "D" && [dict exists $registers $name] && $name ni $names} {
      lappend cells $cell
      lappend names $name
    }
  }
  set out [worst_setup "from $group" -from $cells]
  set in [worst_setup "into $group" -to [data_pins $cells]]
  set worst $in
  if {[dict get $out slack] < [dict get $in slack]} { set worst $out }
  lappend rows [list $group [llength $cells] [ps [dict get $out slack]] [ps [dict get $in slack]] \
    [ps [dict get $worst slack]] [path_text $worst]]
  lappend risk_text "$group [ps [dict get $worst slack]]"
  report_path max $worst
}
set handle [open $dir/risk.txt w]
puts $handle "Worst setup slack out of and into the stall and broadcast registers at $corner\n"
write_table $handle $rows
close $handle
lappend summary "worst setup slack (ps): [join $risk_text {, }]"

finish
