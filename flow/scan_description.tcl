# Scan chain description of the hand-off netlist, for the chip's pattern generation

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. checks scan_chains.tcl]

# Messages give instance names as the netlist writes them, without the escapes.
proc stop {reason} {
  puts "Error: scan description: [string map {\\ {}} $reason]"
  exit 1
}

set netlist_file $::env(SCAN_NETLIST)
set description $::env(SCAN_DESCRIPTION)
if {![file isfile $netlist_file]} { stop "no netlist $netlist_file" }
file delete -force $description

# Libraries
# One corner is enough, since only the cells' arcs are read.
read_corner_libraries SS

read_verilog $netlist_file
link_design $design_top
set block [ord::get_db_block]

# Arcs of a library cell
# For each output, the one input with a combinational arc to it and whether the arc inverts,
# and for a flop the edge of its clock pin that launches QN.
set cell_arcs [dict create]

proc cell_arcs {master} {
  global cell_arcs
  if {[dict exists $cell_arcs $master]} { return [dict get $cell_arcs $master] }
  set arcs [dict create]
  set cell [lindex [get_lib_cells $master] 0]
  if {$cell ne ""} {
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      set edges {}
      foreach arc [$arc_set timing_arcs] { lappend edges [$arc from_edge_name]-[$arc to_edge_name] }
      switch -- [$arc_set role] {
        combinational {
          set senses {}
          foreach edge $edges {
            lappend senses [expr {$edge in {rise-rise fall-fall} ? "positive" : ($edge in {rise-fall fall-rise} ? "negative" : "none")}]
          }
          dict lappend arcs $to [list $from {*}[lsort -unique $senses]]
        }
        "Reg Clk to Q" {
          dict set arcs launch $to [lsort -unique [lmap edge $edges { lindex [split $edge -] 0 }]]
        }
      }
    }
  }
  dict set cell_arcs $master $arcs
  return $arcs
}

# Port that drives a net through cells of one input each, and the inversions on the way
# Clock gates count as such a cell, since their enable has no arc to the gated clock.
set port_of [dict create]

proc driving_port {net} {
  global port_of
  set path {}
  set found ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[dict exists $port_of $name]} {
      set found [dict get $port_of $name]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set found [list [[lindex $bterms 0] getName] 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" "net $name has no driver"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    set inputs {}
    if {[dict exists [cell_arcs $master] $output]} { set inputs [dict get [cell_arcs $master] $output] }
    set from [lsort -unique [lmap input $inputs { lindex $input 0 }]]
    set senses [lsort -unique [concat {*}[lmap input $inputs { lrange $input 1 end }]]]
    if {[llength $from] != 1 || [llength $senses] != 1 || $senses eq "none"} {
      return [list "" "[$inst getName] ($master) is not a buffer, inverter or clock gate"]
    }
    lappend path [list $name [expr {$senses eq "negative"}]]
    set net [[$inst findITerm $from] getNet]
    if {$net eq "NULL"} { return [list "" "[$inst getName] has no net on $from"] }
  }
  if {$found eq ""} { return [list "" "no port within 64 cells of [$net getName]"] }

  # Every net on the way takes the port and its own inversions.
  lassign $found port inversions
  foreach step [lreverse $path] {
    lassign $step name inverts
    incr inversions $inverts
    dict set port_of $name [list $port $inversions]
  }
  return [list $port $inversions]
}

# Chains
set chains [trace_scan_chains $block $scan_chains]
dict for {chain record} $chains {
  if {[dict get $record state] ne "ok"} { stop "chain $chain [dict get $record state]" }
}

# Scan enable
# Every scan flop of a chain must take its enable from one port. The kit's scan flops shift
# with SE high, so the port's active level follows from the inversions on the way.
set enable_port ""
dict for {chain record} $chains {
  foreach flop [dict get $record flops] {
    lassign [driving_port [[$flop findITerm SE] getNet]] port inversions
    if {$port eq ""} { stop "scan enable of [$flop getName]: $inversions" }
    set level [expr {$inversions % 2 ? "low" : "high"}]
    if {$enable_port eq ""} {
      set enable_port $port
      set enable_level $level
      set enable_flop [$flop getName]
    } elseif {$port ne $enable_port || $level ne $enable_level} {
      stop "scan enable of [$flop getName] is $port active $level, of $enable_flop $enable_port active $enable_level"
    }
  }
}

# Shift order, parity and clock of each chain
# The parity of a cell counts the inversions from scan_in to its SI pin, every flop before it
# included, since a scan flop shifts out on QN.
set lines {}
set total 0
dict for {chain record} $chains {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set parity 0
  set clock ""
  set cells {}
  set position 0
  foreach flop [dict get $record flops] {
    set next [scan_successors $net]
    lassign [lindex $next 0] kind target inversions
    if {[llength $next] != 1 || $target ne $flop} { stop "chain $chain changed between two traces at [$flop getName]" }
    set parity [expr {($parity + $inversions) % 2}]

    set master [[$flop getMaster] getName]
    set launch {}
    if {[dict exists [cell_arcs $master] launch QN]} { set launch [dict get [cell_arcs $master] launch QN] }
    if {[llength $launch] != 1} { stop "no single clock edge launches QN of $master ([$flop getName])" }
    lassign [driving_port [[$flop findITerm CLK] getNet]] port inversions
    if {$port eq ""} { stop "clock of [$flop getName]: $inversions" }
    set edge [expr {$inversions % 2 ? ($launch eq "rise" ? "fall" : "rise") : $launch}]
    if {$clock eq ""} {
      set clock [list $port $edge]
      set first_flop [$flop getName]
    } elseif {$clock ne [list $port $edge]} {
      stop "chain $chain mixes clocks: [$flop getName] on $port $edge, $first_flop on [join $clock { }]"
    }

    lappend cells [list $chain $position $parity $master [string map {\\ {}} [$flop getName]]]
    incr position
    set parity [expr {1 - $parity}]
    set net [[$flop findITerm QN] getNet]
  }
  set next [scan_successors $net]
  lassign [lindex $next 0] kind target inversions
  if {[llength $next] != 1 || $target ne $out_port} { stop "chain $chain changed between two traces at its end" }
  set parity [expr {($parity + $inversions) % 2}]
  if {$parity != [dict get $record inversions] % 2} { stop "chain $chain parity $parity against [dict get $record inversions] inversions" }

  lappend lines [list chain $chain $in_port $out_port {*}$clock [llength $cells] $parity]
  foreach cell $cells { lappend lines [list cell {*}$cell] }
  incr total [llength $cells]
  puts [format "chain %2d %s %s %d cells parity %d" $chain {*}$clock [llength $cells] $parity]
}

# Description
# Written under another name and moved into place, so that a failed run leaves no file.
if {[catch {exec sha256sum $netlist_file} sum]} { stop "no checksum of $netlist_file: $sum" }
set file [open $description.next w]
set target [expr {[info exists ::env(VIEWS_TARGET)] ? $::env(VIEWS_TARGET) : "views"}]
set layout [expr {[info exists ::env(VIEWS_LAYOUT)] ? ", $::env(VIEWS_LAYOUT)," : ""}]
puts $file "# Generated by make $target (flow/scan_description.tcl) from the netlist below. Do not edit."
puts $file "# Scan chains of $design_top$layout in shift order, position 0 next to scan_in."
puts $file "# The format is given in the integration notes, section Scan chain description."
puts $file "design $design_top"
puts $file "netlist [file tail $netlist_file] sha256 [lindex $sum 0]"
puts $file "scan_enable $enable_port $enable_level"
puts $file "chains [dict size $chains]"
foreach line $lines {
  puts $file [join $line " "]
}
close $file
file rename -force $description.next $description
puts "scan description: [dict size $chains] chains, $total cells, $enable_port active $enable_level, $description"
