# Scan chains by location, after global placement, and again after the clock tree
#
# The core flops form the chains of core_chains in vertical strips from west to east, each
# running south along the western half of its strip and back north along the eastern half, so
# that both ends lie near the scan pins on the north edge. The register port flops form their
# own chain, so no chain mixes the two clocks. Synchronizer flops have no scan twin and stay out.
# Behind the tree each chain keeps its flops but takes those of one clock leaf in a row, since a
# step between leaves needs a hold buffer and a step within one needs none.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The port a clock pin is fed from, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    reg_clk { lappend port_flops $entry }
    default { error "scan_stitch: [$inst getName] has no clock from a port" }
  }
}

set core_chain_ids {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $scan_port_chains} { lappend core_chain_ids $chain }
}

# Strips of equal flop count, each in a U from its north end
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $by_x $half end]]
  set order [concat $down $up]
  if {![info exists ::scan_by_clock_leaf] || !$::scan_by_clock_leaf} { return $order }
  set leaves [dict create]
  foreach entry $order {
    dict lappend leaves [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  return [concat {*}[dict values $leaves]]
}

set chains [dict create]
set by_x [lsort -real -index 1 $core_flops]
set strips [llength $core_chain_ids]
set count [llength $by_x]
set index 0
foreach chain $core_chain_ids {
  set first [expr {$index * $count / $strips}]
  set last [expr {($index + 1) * $count / $strips - 1}]
  dict set chains $chain [chain_order [lrange $by_x $first $last]]
  incr index
}
dict set chains [lindex $scan_port_chains 0] [chain_order $port_flops]

# Stitching
# SDFH has only QN, so each stage shifts the inverse of the one before; the shift test reads the
# chain with that in mind.
# A port buffer stays between the chain and its port: the chain starts behind the buffer of its
# scan input and ends on the input of its scan output's buffer.
proc port_buffer {net side} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$side eq "input" && [$iterm isInputSignal]} { lappend buffers $inst }
    if {$side eq "output" && [$iterm isOutputSignal]} { lappend buffers $inst }
  }
  if {[llength [$net getITerms]] == 1 && [llength $buffers] == 1} { return [lindex $buffers 0] }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  set buffer [port_buffer $net input]
  if {$buffer ne ""} { return [[$buffer findITerm Y] getNet] }
  return $net
}

set record [open $scan_record w]
puts $record "chain\tclock\tflops\tfirst\tlast"
dict for {chain flops} $chains {
  if {![llength $flops]} { error "scan_stitch: chain $chain is empty" }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $flops {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  set buffer [expr {$tied eq "NULL" ? "" : [port_buffer $tied output]}]
  if {$buffer ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
  } else {
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  set clock [expr {$chain in $scan_port_chains ? "reg_clk" : "clk"}]
  puts $record "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0 0] getName]\t[[lindex $flops end 0] getName]"
}
close $record
# Buffers left on the old scan nets now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "scan_stitch: [llength $core_flops] core flops in [llength $core_chain_ids] chains, [llength $port_flops] port flops in one, $removed idle buffers removed"
