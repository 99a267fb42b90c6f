# The router's own checks on a routed layout, as counts for the flow gate: placement, supplies
# and wiring. Run as laypnr -exit tools/layout_checks.tcl with LAYOUT_DEF and LAYOUT_REPORT.

source [file join [file dirname [info script]] .. checks layout.tcl]

set def $::env(LAYOUT_DEF)
set report_file $::env(LAYOUT_REPORT)
file mkdir [file dirname $report_file]
set block [read_layout $def]
set counts [dict create]

# Placement
set placement_report [file rootname $report_file]_placement.rpt
file delete -force $placement_report
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts "check_placement: $message"
  set placement_faults 1
  if {[file exists $placement_report]} {
    set file [open $placement_report]
    set placement_faults [expr {max(1, [llength [split [string trim [read $file]] \n]])}]
    close $file
  }
}
dict set counts placement_faults $placement_faults

# Supplies
# check_power_grid follows the shapes of each supply net, and the pins of cells added after the
# last global_connect show up only as pins without a net.
foreach net {VDD VSS} {
  dict set counts power_grid_$net [expr {[catch {check_power_grid -net $net} message] ? 1 : 0}]
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
dict set counts unconnected_supply_pins $unconnected

# Wiring
# check_wiring counts opens, dead ends, rings and joints by metal. A net with pins and no wire at
# all is an unrouted net, counted on its own.
dict set counts wiring_faults [check_wiring]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
dict set counts unrouted_nets $unrouted

set file [open $report_file w]
puts $file "# $def"
dict for {name value} $counts { puts $file "$name $value" }
close $file
puts "layout checks: $counts"
