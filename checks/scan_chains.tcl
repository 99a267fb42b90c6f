# Scan chains as the layout wires them, traced from each scan_in port to its scan_out port

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
      set port $clock_port_of($name)
      set clock_port_of([$start getName]) $port
      return $port
    }
    foreach bterm [$net getBTerms] {
      set clock_port_of([$start getName]) [$bterm getName]
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set clock_port_of([$start getName]) ""
  return ""
}

# Next stage of a chain from a net: the scan inputs and scan_out ports reached through
# buffers and inverters alone, each with the inversions on its way
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

# Returns a dict by chain index with: state (ok or the fault), flops (instances in shift order),
# inversions (from scan_in to scan_out, the flops' own included) and clocks (ports seen).
proc trace_scan_chains {block count} {
  set chains [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    set record [dict create state ok flops {} inversions 0 clocks {}]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      dict set record state "no net on scan_in\[$chain\]"
      dict set chains $chain $record
      continue
    }
    set net [$in_port getNet]
    set inversions 0
    set flops {}
    set clocks {}
    set state ok
    set seen [dict create]
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] == 0} {
        set state [expr {[llength $flops] ? "ends at [[lindex $flops end] getName]" : "scan_in\[$chain\] drives no scan input"}]
        break
      }
      if {[llength $next] > 1} {
        set state "forks after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]"
        break
      }
      lassign [lindex $next 0] kind target path_inversions
      incr inversions $path_inversions
      if {$kind eq "port"} {
        if {$target ne $out_name} { set state "reaches $target" }
        break
      }
      if {[dict exists $seen [$target getName]]} {
        set state "loops at [$target getName]"
        break
      }
      dict set seen [$target getName] 1
      lappend flops $target
      # The scan flop shifts its scan input out on QN, inverted.
      incr inversions
      set clock [clock_port [[$target findITerm CLK] getNet]]
      if {$clock ni $clocks} { lappend clocks $clock }
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        set state "[$target getName] has no QN net"
        break
      }
    }
    dict set record state $state
    dict set record flops $flops
    dict set record inversions $inversions
    dict set record clocks $clocks
    dict set chains $chain $record
  }
  return $chains
}
