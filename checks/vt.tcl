# Threshold mix of the standard cells in a netlist or DEF: tclsh vt.tcl FILE [LIMIT_PCT]

set file_name [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]

if {$file_name eq "" || ![file exists $file_name]} {
  puts "FAIL check-vt: no netlist or layout [expr {$file_name eq "" ? "given" : $file_name}]"
  exit 1
}
set file [open $file_name]
set text [read $file]
close $file

# Cell names
# A DEF lists its cells in COMPONENTS and a netlist instantiates them one to a statement. Taps,
# fillers and decaps switch nothing, so they do not count, and the macros have no flavour.
if {[string match *.def $file_name]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start} {
    puts "FAIL check-vt: no COMPONENTS section in $file_name"
    exit 1
  }
  set masters [regexp -all -inline -line {^\s*- \S+ (\S+)} [string range $text $start $end]]
} else {
  set masters [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text]
}
unset text

set counts [dict create SLVT 0 LVT 0 RVT 0]
foreach {match master} $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  switch -regexp -- $master {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
  }
}
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$cells == 0} {
  puts "FAIL check-vt: no standard cells in $file_name"
  exit 1
}

set shares {}
dict for {flavour count} $counts {
  lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $cells}]
set text "[join $shares {, }] of $cells cells in [file tail [file dirname $file_name]]/[file tail $file_name]"
if {$slvt > $limit} {
  puts "FAIL check-vt: SLVT [format %.1f $slvt]% over $limit%: $text"
  exit 1
}
puts "PASS check-vt: $text, SLVT limit $limit%"
