# Revision 1 ECO on the routed 1.0 database: the PARK_PEAK register and its read
#
# The synthesized patch is read into the signed-off layout beside the register block. Every 1.0
# cell is held in place, fillers give way only where a new cell lands, and only the nets whose
# pins changed are routed again.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] .. checks scan_chains.tcl]

set base_odb $::env(ECO_BASE_ODB)
set base_record $::env(ECO_BASE_RECORD)
set patch_netlist $::env(ECO_PATCH_NETLIST)
set spef_dir $::env(ECO_SPEF_DIR)
set dir $flow_dir/final
file mkdir $dir

read_libraries
read_db $base_odb
read_constraints 1
set_wire_values
set_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics
# The sign-off extraction of the 1.0 layout is used where a sign-off run has left it. Without
# one (as in CI) the routed wires are extracted here with the flow's rules, as the 1.0 ECO stage
# does, and the slack then reads a few ps away from sign-off's.
set spef_slow $spef_dir/SS.spef
set spef_fast $spef_dir/FF.spef
set signoff_parasitics [expr {[file exists $spef_slow] && [file exists $spef_fast]}]

proc read_parasitics {} {
  global signoff_parasitics spef_slow spef_fast platform
  if {$signoff_parasitics} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
}

read_parasitics
set parasitics [expr {$signoff_parasitics ? "sign-off SPEF from $spef_dir" : "extracted here, no sign-off SPEF in $spef_dir"}]
set before [dict create \
  setup_slow [worst_slack -max -scene slow] hold_slow [worst_slack -min -scene slow] \
  setup_fast [worst_slack -max -scene fast] hold_fast [worst_slack -min -scene fast]]
puts "eco: 1.0 layout, parasitics $parasitics"
puts [format "eco: 1.0 slack setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
  [dict get $before setup_slow] [dict get $before hold_fast] [dict get $before hold_slow]]

# Routing session
# The incremental session opens before the first edit, so that it sees every net that changes.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental

# Nets of the 1.0 netlist
# Flops are found by the register name of synthesis, without the escapes that the database
# keeps before brackets.
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

proc find_flop {register} {
  set found {}
  dict for {name inst} $::flops_by_name {
    if {[string equal -length [string length $register] $register $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: $register matches [llength $found] flops" }
  return [lindex $found 0]
}

proc flop_output {register} {
  set net [[[find_flop $register] findITerm QN] getNet]
  if {$net eq "NULL"} { error "eco: $register has no QN net" }
  return $net
}

set port_nets [dict create]
dict set port_nets reset_qn [flop_output u_core_reset.second_stage$]
dict set port_nets clear_qn [flop_output u_regs.clear$]
dict set port_nets request_sync_qn [flop_output u_regs.u_request_sync.second_stage$]
dict set port_nets port_alive_qn [flop_output u_regs.u_port_alive_sync.second_stage$]
dict set port_nets acknowledge_level_qn [flop_output u_regs.acknowledge_level$]
dict set port_nets command_write_qn [flop_output u_regs.command_write$]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set port_nets "parked_count_qn\[$bit\]" [flop_output "u_parking.parked_count\[$bit\]$"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set port_nets "command_index_qn\[$bit\]" [flop_output "u_regs.command_index\[$bit\]$"]
}

# Read data bits whose next value changes: the patch takes the old D net and drives a new one.
set read_bits [dict create]
foreach {bit port} {0 rdata_d[0] 1 rdata_d[1] 2 rdata_d[2] 3 rdata_d[3] 4 rdata_d[4] 5 rdata_d[5] 6 rdata_d[6] 8 rdata8_d} {
  set flop [find_flop "u_regs.core_rdata\[$bit\]$"]
  set data [$flop findITerm D]
  set old [$data getNet]
  if {$old eq "NULL"} { error "eco: [$flop getName] has no D net" }
  set old_port [expr {$port eq "rdata8_d" ? "rdata8_d_old" : "rdata_d_old\[$bit\]"}]
  dict set port_nets $old_port $old
  $data disconnect
  set new [odb::dbNet_create $block "u_regs.park_peak_read_$bit"]
  $data connect $new
  dict set port_nets $port $new
}

# Patch netlist
# The synthesized patch is one flat module of library cells joined by name. Any other statement
# stops the ECO.
set file [open $patch_netlist]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set patch_cells {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule" || [regexp {^(module|input|output|wire)\M} $statement]} continue
  if {![regexp {^([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body] || $master eq "assign"} {
    error "eco: unparsed statement in $patch_netlist: [string range $statement 0 80]"
  }
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    lappend pins $pin $net
  }
  lappend patch_cells [list $master [string trimleft $name \\] $pins]
}
if {![llength $patch_cells]} { error "eco: no cell in $patch_netlist" }

# New cells
# Flops become their scan twins under the register names of the full synthesis, and the other
# cells and nets take the prefix u_regs.park_peak_.
set scan_enable [[[find_flop {u_regs.core_rdata[0]$}] findITerm SE] getNet]
set new_insts {}
set new_flops {}
set changed_nets [dict create]
dict for {port net} $port_nets { dict set changed_nets [$net getName] $net }
set clock_pins {}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
    set master SDFHx${size}_ASAP7_75t_$vt
    set inst_name [string map {[ \\[ ] \\]} "u_regs.$name"]
  } else {
    set inst_name "u_regs.park_peak_[string trim $name _]"
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "eco: no library cell $master" }
  set inst [odb::dbInst_create $block $library_cell $inst_name]
  if {$inst eq "NULL"} { error "eco: cell $inst_name exists already" }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      lappend clock_pins [$inst findITerm CLK]
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[regexp {^_[0-9]+_$} $net_name]} {
      set full "u_regs.park_peak_net_[string trim $net_name _]"
      set net [$block findNet $full]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
      dict set changed_nets $full $net
    } else {
      error "eco: patch net $net_name is no port that the ECO maps"
    }
    [$inst findITerm $pin] connect $net
  }
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
}
dict set changed_nets [$scan_enable getName] $scan_enable
puts "eco: [llength $new_insts] patch cells, [llength $new_flops] of them scan flops"

# Place of the patch
# The new cells start at the median place of the 1.0 flops and gates that they connect to, and
# fillers are taken out of a square around it until twice their area is free.
proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

set xs {}
set ys {}
dict for {port net} $port_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $new_insts || !([$iterm isOutputSignal] || [string match u_regs.core_rdata* [$inst getName]])} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set center_x [median $xs]
set center_y [median $ys]

set needed 0
foreach inst $new_insts {
  set master [$inst getMaster]
  incr needed [expr {[$master getWidth] * [$master getHeight]}]
}

set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} { dict set fillers [$inst getName] $inst }
}

# Fillers wholly inside a square of half width half around the patch's place
proc fillers_within {half} {
  global fillers center_x center_y
  set found {}
  dict for {name inst} $fillers {
    set box [$inst getBBox]
    if {[$box xMin] >= $center_x - $half && [$box xMax] <= $center_x + $half &&
        [$box yMin] >= $center_y - $half && [$box yMax] <= $center_y + $half} {
      lappend found $inst
    }
  }
  return $found
}

set held [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  dict set places [$inst getName] [$inst getLocation]
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} { dict set held [$inst getName] $status }
}

# Legalization with every 1.0 cell locked
# The free pieces of rows can be too short for a flop, so the square grows by half a micron
# after a failed legalization, up to 20 um.
set taken_out {}
set free 0
set half $dbu
while {1} {
  foreach inst [fillers_within $half] {
    set box [$inst getBBox]
    incr free [expr {[$box getDX] * [$box getDY]}]
    lassign [$inst getLocation] x y
    lappend taken_out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getSourceType]]
    dict unset fillers [$inst getName]
    dict unset held [$inst getName]
    dict unset places [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {$free >= 2 * $needed} {
    dict for {name status} $held {
      [$block findInst $name] setPlacementStatus LOCKED
    }
    foreach inst $new_insts {
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
    }
    set failed [catch {detailed_placement} message]
    dict for {name status} $held {
      [$block findInst $name] setPlacementStatus $status
    }
    if {!$failed} break
    puts "eco: legalization failed within [expr {double($half) / $dbu}] um ($message)"
  }
  if {$half >= 20 * $dbu} { error "eco: no room for the patch within 20 um of its place" }
  incr half [expr {$dbu / 2}]
}
puts [format "eco: %d fillers taken out within %.1f um of (%.2f, %.2f)" [llength $taken_out] \
  [expr {double($half) / $dbu}] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]

set moved {}
dict for {name place} $places {
  if {[[$block findInst $name] getLocation] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "eco: 1.0 cells moved: [lrange $moved 0 9]" }

# Legalization leaves the timer on placement estimates, so the parasitics are read again. Nets
# whose pins changed get estimates.
read_parasitics

# Clock
# The new flops join the leaf net of the register block's flop nearest to them, so the tree keeps
# its buffers and wires up to that leaf.
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set nearest ""
dict for {name inst} $flops_by_name {
  if {![string match u_regs.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
  if {$nearest eq "" || [distance $inst $flops_x $flops_y] < [distance $nearest $flops_x $flops_y]} {
    set nearest $inst
  }
}
set leaf [[$nearest findITerm CLK] getNet]
foreach iterm $clock_pins {
  $iterm connect $leaf
}
dict set changed_nets [$leaf getName] $leaf
puts "eco: new flops clocked by [$leaf getName], the leaf of [$nearest getName]"

# Scan chain
# The new flops go into a chain between two flops of the same leaf, where the chain steps from
# one flop's QN straight to the next one's SI, so the step needs no hold buffer. Each new flop
# inverts like every other, and the shift test takes the inversions from the layout.
proc chain_through {start flops} {
  set order {}
  set left $flops
  set here $start
  set length 0
  while {[llength $left]} {
    lassign [$here getLocation] x y
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $inst $x $y] < [distance $best $x $y]} { set best $inst }
    }
    lassign [$best getLocation] best_x best_y
    incr length [distance $here $best_x $best_y]
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }
  return [list $order $length]
}

set best_cost ""
foreach iterm [$leaf getITerms] {
  set from [$iterm getInst]
  if {![string match SDFH* [[$from getMaster] getName]] || $from in $new_flops} continue
  set output [[$from findITerm QN] getNet]
  foreach load [$output getITerms] {
    set to [$load getInst]
    if {[[$load getMTerm] getName] ne "SI" || $to in $new_flops} continue
    if {[[$to findITerm CLK] getNet] ne $leaf} continue
    lassign [chain_through $from $new_flops] order length
    lassign [[lindex $order end] getLocation] last_x last_y
    set cost [expr {$length + [distance $to $last_x $last_y]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set link [list $from $to $order]
    }
  }
}
if {$best_cost eq ""} { error "eco: no chain step between two flops of [$leaf getName]" }
lassign $link from to order
set previous [[$from findITerm QN] getNet]
dict set changed_nets [$previous getName] $previous
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
[$to findITerm SI] disconnect
[$to findITerm SI] connect $previous
puts "eco: new flops stitched between [$from getName] and [$to getName]"

# Chain record: the 1.0 record with the lengths traced in the new layout
set chains [trace_scan_chains $block $scan_chains]
set file [open $base_record]
set header [gets $file]
set record [open $dir/scan_chains.txt w]
puts $record $header
set grown 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line \t] chain clock length first last
  set traced [dict get $chains $chain]
  if {[dict get $traced state] ne "ok"} { error "eco: chain $chain [dict get $traced state]" }
  set count [llength [dict get $traced flops]]
  if {$count != $length} {
    if {$count != $length + [llength $new_flops]} { error "eco: chain $chain holds $count flops, $length before" }
    puts "eco: chain $chain grows from $length to $count flops"
    incr grown
  }
  puts $record [join [list $chain $clock $count $first $last] \t]
}
close $file
close $record
if {$grown != 1} { error "eco: $grown chains changed length, one expected" }

# Timing of the new paths
# The new nets have no wires yet, so this look before routing counts pin loads alone on them.
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [get_pins "[$inst getName]/D"]
}
foreach bit {0 1 2 3 4 5 6 8} {
  lappend endpoints [get_pins "[[find_flop "u_regs.core_rdata\[$bit\]$"] getName]/D"]
}

proc new_path_slack {endpoints} {
  set worst [dict create]
  foreach {key side scene} {setup_slow max slow hold_slow min slow hold_fast min fast} {
    set paths [find_timing_paths -path_delay $side -scene $scene -to $endpoints -group_path_count 1]
    dict set worst $key [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return $worst
}

set placed_slack [new_path_slack $endpoints]
puts "eco: new paths before routing [lmap {key value} $placed_slack {format "%s %.1f ps" $key $value}]"
if {[dict get $placed_slack hold_fast] < 0 || [dict get $placed_slack hold_slow] < 0} {
  error "eco: a new path misses hold before routing"
}

# Routing
# Each net whose pins changed loses its wires and is routed again. All other wires stay.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set file [open $dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations} { error "eco: $violations router DRC violations, see $dir/drc.rpt" }

# Fill
# A filler that was taken out and lies clear of every new cell goes back under its own name and
# place, and the gaps left around the new cells get new fillers.
set restored 0
set removed {}
foreach entry $taken_out {
  lassign $entry name master x y orient source
  set cell [$db findMaster $master]

  set overlap ""
  foreach inst $new_insts {
    set new_box [$inst getBBox]
    if {$x < [$new_box xMax] && $x + [$cell getWidth] > [$new_box xMin] &&
        $y < [$new_box yMax] && $y + [$cell getHeight] > [$new_box yMin]} {
      set overlap [$inst getName]
      break
    }
  }
  if {$overlap ne ""} {
    lappend removed [list $name $master $overlap]
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType $source
  $inst setPlacementStatus PLACED
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $filler_cells
set added_fillers [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlists, written before extraction, which drops the router's patches
write_def $dir/$design_top.def
write_db $dir/$design_top.odb
write_verilog $dir/$design_top.v
write_verilog -remove_cells [concat $filler_cells $tap_cell] $dir/${design_top}_logic.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/$design_top.spef
read_spef $dir/$design_top.spef
report_stage final

# Summary
set routed_slack [new_path_slack $endpoints]
set after [dict create \
  setup_slow [worst_slack -max -scene slow] hold_slow [worst_slack -min -scene slow] \
  setup_fast [worst_slack -max -scene fast] hold_fast [worst_slack -min -scene fast]]
set summary [open $dir/eco_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "cells_added [expr {[llength $new_insts] + $added_fillers}] ([llength $new_insts] patch cells, $added_fillers fillers)"
  puts $channel "cells_removed [llength $removed] (fillers under new cells)"
  puts $channel "cells_moved 0"
  puts $channel "fillers_restored $restored"
  puts $channel "nets_rerouted [dict size $changed_nets]"
  puts $channel "router_drc $violations"
  puts $channel "parasitics_before $parasitics"
  foreach key {setup_slow hold_slow setup_fast hold_fast} {
    puts $channel [format "slack %-10s 1.0 %7.1f ps  eco %7.1f ps  new paths %s" $key \
      [dict get $before $key] [dict get $after $key] \
      [expr {[dict exists $routed_slack $key] ? [format %.1f [dict get $routed_slack $key]] : "-"}]]
  }
  foreach entry $removed {
    lassign $entry name master overlap
    puts $channel "removed $name $master under $overlap"
  }
  foreach inst $new_insts {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
  dict for {name net} $changed_nets {
    puts $channel "rerouted $name"
  }
}
close $summary
