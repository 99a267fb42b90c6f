# Clock tree: the register trees with the SRAM clock pins hung on them, then timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage place

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would balance the macros on a tree of their own, which clocks them well
# before their flops. They leave the clock net for the build, and afterwards each macro gets a
# buffer of its own at the level of the register leaves, since its clock pins load 25 fF each.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_clocks [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# Clock wires go on M5, whose resistance is well below the kit's default estimate for clocks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Leaves of the ungated core tree: nets of tree buffers that reach register clock pins and lie
# behind buffers alone up to the clk port.
proc ungated_from_clk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver eq "" || !$registers} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated_from_clk $net]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
if {![llength $leaves]} { error "cts: no ungated leaf of the core tree" }
set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
dict for {name iterms} $macro_clocks {
  set pin [[lindex $iterms 0] getBBox]
  set px [$pin xMin]
  set py [$pin yMin]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  # The macro buffer hangs one level above the leaf, so that its own delay stands in for the
  # leaf buffer's and the macro is clocked with the registers rather than after them.
  set parent $best
  foreach level {1 2} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] ; break }
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[llength [$block getInsts]]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation [expr {$px - 2 * [[$buffer getMaster] getWidth]}] $py
  $buffer setPlacementStatus PLACED
}
global_connect
puts "cts: [dict size $macro_clocks] SRAM macros on their own buffers under [llength $leaves] leaves"

# A derivative may even the tree out again once the macro buffers load their branches.
if {$cts_even_out} {
  estimate_parasitics -placement
  repair_clock_tree -max_skew $cts_max_skew
}

# Ready gates
# The clock gates that drain_ready enables check their enable against their own clock pin, which
# the tree puts ahead of the port registers by the gate and the buffers below it. A derivative
# may hang such gates, whose flops are not port registers, one buffer below their leaf, so
# that their enable gets that buffer's delay while the port registers keep their place.
if {[llength $ready_gate_patterns]} {
  set branch_master [[ord::get_db] findMaster $ready_gate_branch_cell]
  set ready_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $ready_gate_patterns {
      if {[string match $pattern [$inst getName]]} { lappend ready_gates $inst; break }
    }
  }
  if {![llength $ready_gates]} { error "cts: no clock gate matches $ready_gate_patterns" }
  set index 0
  foreach inst $ready_gates {
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    set branch [odb::dbInst_create $block $branch_master "clkbuf_ready_$index"]
    set branch_net [odb::dbNet_create $block "clkbuf_ready_${index}_net"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $leaf
    [$branch findITerm Y] connect $branch_net
    $clock connect $branch_net
    lassign [$inst getLocation] x y
    $branch setLocation [expr {$x - [[$branch getMaster] getWidth]}] $y
    $branch setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement
  puts "cts: [llength $ready_gates] ready gates one buffer below their leaf"
}

# Scan chains in clock leaf order
set scan_by_clock_leaf 1
set scan_record $flow_dir/cts/scan_chains.txt
file mkdir $flow_dir/cts
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timing after the tree
# The constraints are read again so that port budgets count from the built tree's mean arrival.
read_constraints 1
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
repair_hold $hold_margin $hold_options
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew -scenes slow > $flow_dir/cts/skew.txt
report_clock_skew -hold -scenes fast >> $flow_dir/cts/skew.txt
report_clock_latency -scenes slow > $flow_dir/cts/latency.txt
save_stage cts
