# Revision 1 ECO on the routed 1.0 database: the PARK_PEAK register and its read
#
# The synthesized patch is read into the signed-off layout beside the register block. Every 1.0
# cell is held in place, fillers give way only where a new cell lands, and only the nets whose
# pins changed are routed, with every other wire held as it is and new wire kept inside the
# obstructions of the 1.0 abstract.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] .. checks scan_chains.tcl]

set base_odb $::env(ECO_BASE_ODB)
# Which changed 1.0 nets keep their wire: "gained" (release 1.1.1), every net that only gained
# pins, or "upper" (release 1.1), only those with wire above the ECO's layers.
set kept_rule [expr {[info exists ::env(ECO_KEPT_WIRES)] ? $::env(ECO_KEPT_WIRES) : "gained"}]
if {$kept_rule ni {gained upper}} { error "eco: ECO_KEPT_WIRES is $kept_rule, not gained or upper" }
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
set tech [$db getTech]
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
set lost_pins [dict create]
foreach {bit port} {0 rdata_d[0] 1 rdata_d[1] 2 rdata_d[2] 3 rdata_d[3] 4 rdata_d[4] 5 rdata_d[5] 6 rdata_d[6] 8 rdata8_d} {
  set flop [find_flop "u_regs.core_rdata\[$bit\]$"]
  set data [$flop findITerm D]
  set old [$data getNet]
  if {$old eq "NULL"} { error "eco: [$flop getName] has no D net" }
  set old_port [expr {$port eq "rdata8_d" ? "rdata8_d_old" : "rdata_d_old\[$bit\]"}]
  dict set port_nets $old_port $old
  $data disconnect
  dict set lost_pins [$old getName] 1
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

# Room in the rows
# Cells that reach into the largest square are kept with their boxes, so that the free pieces of
# each row in the square can be counted without another pass over the design.
set square_limit [expr {20 * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set nearby [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  set box [$inst getBBox]
  if {[$box xMax] > $center_x - $square_limit && [$box xMin] < $center_x + $square_limit &&
      [$box yMax] > $center_y - $square_limit && [$box yMin] < $center_y + $square_limit} {
    dict set nearby [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free pieces of the rows that lie wholly inside the square, as lists of start and end
proc free_pieces {half} {
  global block nearby center_x center_y site_width
  set pieces {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $center_y - $half || [$row_box yMax] > $center_y + $half} continue
    set origin [$row_box xMin]
    set left [expr {max([$row_box xMin], $center_x - $half)}]
    set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {min([$row_box xMax], $center_x + $half)}]
    set right [expr {$origin + (($right - $origin) / $site_width) * $site_width}]
    set taken {}
    dict for {name box} $nearby {
      lassign $box x1 y1 x2 y2
      if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < $right && $x2 > $left} {
        lappend taken [list $x1 $x2]
      }
    }
    set here $left
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x1 x2
      if {$x1 > $here} { lappend pieces [list $here $x1] }
      set here [expr {max($here, $x2)}]
    }
    if {$here < $right} { lappend pieces [list $here $right] }
  }
  return $pieces
}

# The new cells, widest first, each take the first piece that holds them. A piece may not be
# left one site long, since the library keeps such gaps out of the rows.
proc cells_fit {pieces} {
  global new_insts site_width
  set widths {}
  foreach inst $new_insts { lappend widths [[$inst getMaster] getWidth] }
  set widths [lsort -integer -decreasing $widths]
  set lengths [lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0]}}]
  foreach width $widths {
    set found 0
    for {set index 0} {$index < [llength $lengths]} {incr index} {
      set rest [expr {[lindex $lengths $index] - $width}]
      if {$rest == 0 || $rest >= 2 * $site_width} {
        lset lengths $index $rest
        set found 1
        break
      }
    }
    if {!$found} { return 0 }
  }
  return 1
}

# Wires around the patch
# Every 1.0 wire stays, so a new pin can only be reached where its M2 track is free. The M2 and
# M3 shapes near the patch are kept by row, from the wires, their vias and the power rails.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set obstacles [dict create]

proc add_obstacle {layer x1 y1 x2 y2} {
  global obstacles row_height m2 m3 center_x center_y square_limit
  if {$layer ne $m2 && $layer ne $m3} return
  if {$x2 < $center_x - 2 * $square_limit || $x1 > $center_x + 2 * $square_limit ||
      $y2 < $center_y - 2 * $square_limit || $y1 > $center_y + 2 * $square_limit} return
  for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
    dict lappend obstacles [list [$layer getName] $row] [list $x1 $y1 $x2 $y2]
  }
}

proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_obstacle [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] > $center_x - 2 * $square_limit && [$box xMin] < $center_x + 2 * $square_limit &&
        [$box yMax] > $center_y - 2 * $square_limit && [$box yMin] < $center_y + 2 * $square_limit} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          add_via $via $x $y
        } else {
          add_obstacle [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        add_via $via $x $y
      } else {
        add_obstacle [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# True if no M2 or M3 shape comes near the box: within the spacing across the layer's direction,
# and within the end-to-end spacing of 31 nm along it.
proc clear_of {layer x1 y1 x2 y2} {
  global obstacles row_height
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set along 32
  if {$layer eq "M2"} {
    lassign [list $along $spacing] margin_x margin_y
  } else {
    lassign [list $spacing $along] margin_x margin_y
  }
  set x1 [expr {$x1 - $margin_x}]
  set y1 [expr {$y1 - $margin_y}]
  set x2 [expr {$x2 + $margin_x}]
  set y2 [expr {$y2 + $margin_y}]
  for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
    if {![dict exists $obstacles [list $layer $row]]} continue
    foreach box [dict get $obstacles [list $layer $row]] {
      lassign $box a1 b1 a2 b2
      if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { return 0 }
    }
  }
  return 1
}

# A pin can be reached where a via from M1 lands on a free piece of an M2 track over it, and that
# piece leads within two M3 tracks to a free place for a via up to M3. The sizes are those of the
# kit's VIA12 and VIA23.
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set m3_pitch [expr {[lindex $m3_tracks 1] - [lindex $m3_tracks 0]}]

proc pin_landings {iterm} {
  global m2_tracks m3_tracks m3_pitch
  set landings {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] ne "M1"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMax] - [$box xMin] > 40} continue
    foreach y $m2_tracks {
      if {$y - 11 < [$box yMin] || $y + 11 > [$box yMax]} continue
      if {![clear_of M2 [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]} continue
      foreach x3 $m3_tracks {
        if {abs($x3 - $x) > 2 * $m3_pitch} continue
        if {[clear_of M2 [expr {min($x, $x3) - 14}] [expr {$y - 9}] [expr {max($x, $x3) + 14}] [expr {$y + 9}]] &&
            [clear_of M3 [expr {$x3 - 9}] [expr {$y - 14}] [expr {$x3 + 9}] [expr {$y + 14}]]} {
          lappend landings [list $x $y]
          break
        }
      }
    }
  }
  return $landings
}

# Pins side by side need landings on different tracks, because two vias on one M2 track closer
# than three M1 pitches break the end-of-line rules. Each pin of a group takes a landing in turn,
# fewest choices first, with backtracking.
proc landings_fit {pins taken} {
  if {![llength $pins]} { return 1 }
  set rest [lassign $pins pin]
  foreach landing [lindex $pin 1] {
    lassign $landing x y
    set free 1
    foreach used $taken {
      lassign $used used_x used_y
      if {$used_y == $y && abs($used_x - $x) < 108} {
        set free 0
        break
      }
    }
    if {$free && [landings_fit $rest [concat $taken [list $landing]]]} { return 1 }
  }
  return 0
}

# A pin on M2, as the scan flops have, is reached by a via up to a free place on an M3 track.
proc m2_pin_reachable {box} {
  global m3_tracks
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach x3 $m3_tracks {
    if {$x3 - 9 < [$box xMin] || $x3 + 9 > [$box xMax]} continue
    if {[clear_of M3 [expr {$x3 - 9}] [expr {$y - 14}] [expr {$x3 + 9}] [expr {$y + 14}]]} { return 1 }
  }
  return 0
}

# M2 shapes of a placed cell, pins and obstructions, in the design's coordinates
proc cell_m2_shapes {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "M2"} { lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set cell [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M2"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    lappend found [list [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}] [expr {[$cell xMin] + $x2}] [expr {[$cell yMin] + $y2}]]
  }
  return $found
}

# New cells whose M2 shapes come near a 1.0 wire, or that have a pin which no free track reaches.
# The end-of-line rules of M2 reach further than its spacing, hence the margin on the cell's shapes.
proc cells_blocked {} {
  global new_insts
  set blocked {}
  set m1_pins {}
  foreach inst $new_insts {
    set ok 1
    foreach box [cell_m2_shapes $inst] {
      lassign $box x1 y1 x2 y2
      if {![clear_of M2 [expr {$x1 - 18}] $y1 [expr {$x2 + 18}] $y2]} {
        set ok 0
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {!$ok} break
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set m2_pin ""
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] eq "M2"} { set m2_pin $box }
      }
      if {$m2_pin ne ""} {
        set ok [m2_pin_reachable $m2_pin]
      } else {
        set landings [pin_landings $iterm]
        set ok [llength $landings]
        lappend m1_pins [list $inst $landings [[$iterm getBBox] xMin] [[$iterm getBBox] xMax] [[$inst getBBox] yMin]]
      }
    }
    if {!$ok} { lappend blocked $inst }
  }
  if {[llength $blocked]} { return $blocked }

  # Groups of pins in one row with less than three M1 pitches between them
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 4 [lsort -integer -index 2 $m1_pins]] {
    lassign $pin inst landings x1 x2 row
    if {[llength $group] && ($row != $group_row || $x1 - $group_right >= 108)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} { set group_row $row }
    lappend group $pin
    set group_right $x2
  }
  if {[llength $group]} { lappend groups $group }
  foreach group $groups {
    set sorted [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $group]
    if {![landings_fit $sorted {}]} { lappend blocked [lindex $sorted 0 0] }
  }
  return [lsort -unique $blocked]
}

# Legalization with every 1.0 cell locked
# The square grows by half a micron until its fillers leave twice the patch's area free and
# every new cell finds a piece of row, up to 20 um. A new cell that 1.0 wires block gets a
# placement blockage over its place and is placed again.
set taken_out {}
set free 0
set half $dbu
set blockages {}
set started 0
while {1} {
  foreach inst [fillers_within $half] {
    set box [$inst getBBox]
    incr free [expr {[$box getDX] * [$box getDY]}]
    lassign [$inst getLocation] x y
    lappend taken_out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getSourceType]]
    dict unset fillers [$inst getName]
    dict unset held [$inst getName]
    dict unset places [$inst getName]
    dict unset nearby [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {$free < 2 * $needed || ![cells_fit [free_pieces $half]]} {
    if {$half >= $square_limit} { error "eco: no room for the patch within 20 um of its place" }
    incr half [expr {$dbu / 2}]
    continue
  }

  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  if {!$started} {
    foreach inst $new_insts {
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
    }
    set started 1
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }

  set shut [cells_blocked]
  if {![llength $shut]} break
  if {[llength $blockages] >= 10 * [llength $new_insts]} { error "eco: new pins still shut in after [llength $blockages] blockages" }
  foreach inst $shut {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blockages $blockage
    dict set nearby "blockage [llength $blockages]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "eco: [$inst getName] placed again, 1.0 wires block it at ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
  }
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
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
dict set lost_pins [[[$to findITerm SI] getNet] getName] 1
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
# Only the nets whose pins changed are routed. Every other net is held as a special net, with its
# wires copied into fixed shapes, because the router otherwise moves neighbours and clock trunks
# to make way. The held nets get their own wires back once the route is done.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set fixed [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $fixed $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $fixed [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held_nets [list $net $wire $fixed]
}

# Changed 1.0 nets
# A 1.0 net that lost a pin loses its wires, which would still reach that pin. A net that only
# gained pins keeps its 1.0 wire, and the router adds the branches to the new pins, so that the
# metal of the abstract stays where it is. The clock leaf is the exception and is routed anew:
# with its wire kept as well, the route of its new branches displaced the upper wire of net280,
# and the abstract lost area on M5 and M7. Under the release 1.1 rule only nets with wire above
# the ECO's layers keep it, and the others are routed anew. A kept net with wire above the
# ECO's layers keeps the whole layer range, since a net with wire above its range is routed anew.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set eco_layers M2-M4
set eco_top [[$tech findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]

proc top_level {wire} {
  global shape shapes
  set level 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

set kept_wires {}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $lost_pins $name] || $net eq $leaf ||
      ($kept_rule eq "upper" && [top_level $wire] <= $eco_top)} {
    odb::dbWire_destroy $wire
  } else {
    lappend kept_wires $name
  }
}
puts "eco: changed 1.0 nets keep their wire under the rule '$kept_rule'"
puts "eco: [llength $held_nets] nets held, [dict size $changed_nets] routed, [llength $kept_wires] of them on their 1.0 wires"
set_net_routing -layers $eco_layers [lmap name [dict keys $changed_nets] {
  if {$name in $kept_wires && [top_level [[$block findNet $name] getWire]] > $eco_top} continue
  set name
}]

# The chip is routed against the 1.0 abstract, so new wire must stay inside what its obstructions
# already cover. Around the changed nets, every piece of a routing layer that the 1.0 abstract
# leaves open gets a routing obstruction for the length of the route.
proc read_abstract_obstructions {name} {
  global dbu
  set found [dict create]
  set layer ""
  set inside 0
  set file [open $name]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "OBS"} {
      set inside 1
    } elseif {$inside && [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
    } elseif {$inside && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
      dict lappend found $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } elseif {$inside && $line eq "END"} {
      break
    }
  }
  close $file
  if {![dict size $found]} { error "eco: no obstructions in $name" }
  return $found
}

# Pieces of the window that no rectangle covers, band by band between the rectangles' edges
proc open_pieces {rects x1 y1 x2 y2} {
  set edges [list $y1 $y2]
  set inside {}
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} continue
    set rect [list [expr {max($a1, $x1)}] [expr {max($b1, $y1)}] [expr {min($a2, $x2)}] [expr {min($b2, $y2)}]]
    lappend inside $rect
    lappend edges [lindex $rect 1] [lindex $rect 3]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach rect $inside {
      lassign $rect a1 b1 a2 b2
      if {$b1 <= $bottom && $b2 >= $top} { lappend spans [list $a1 $a2] }
    }
    set here $x1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a1 a2
      if {$a1 > $here} { lappend pieces [list $here $bottom $a1 $top] }
      set here [expr {max($here, $a2)}]
    }
    if {$here < $x2} { lappend pieces [list $here $bottom $x2 $top] }
  }
  return $pieces
}

set abstract [read_abstract_obstructions $::env(ECO_BASE_LEF)]
set xs {}
set ys {}
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [$iterm getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {5 * $dbu}]
set die [$block getDieArea]
set window [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
# A fence that comes within spacing of a kept net's wire is a violation that the router mends by
# moving that wire, which then leaves part of the abstract open, so the fences keep twice the
# spacing of each layer clear of the kept wires (and of their vias, with the metal's width).
# A wide fence would also bring the wide-metal spacing rules with it, so each fence counts as
# metal of the layer's least width. Release 1.1 had neither.
set clearances [dict create]
foreach name [expr {$kept_rule eq "gained" ? $kept_wires : {}}] {
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set reach [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
        dict lappend clearances [$layer getName] \
          [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      set reach [expr {2 * [$layer getSpacing]}]
      dict lappend clearances [$layer getName] [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}

set fences {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [[$tech findLayer $bottom_layer] getRoutingLevel] ||
      [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} continue
  set rects [expr {[dict exists $abstract [$layer getName]] ? [dict get $abstract [$layer getName]] : {}}]
  if {[dict exists $clearances [$layer getName]]} { lappend rects {*}[dict get $clearances [$layer getName]] }
  set pieces [open_pieces $rects {*}$window]
  foreach piece $pieces {
    set fence [odb::dbObstruction_create $block $layer {*}$piece]
    if {$kept_rule eq "gained"} { $fence setEffectiveWidth [$layer getWidth] }
    lappend fences $fence
  }
  puts "eco: [$layer getName] [llength $pieces] open pieces of the 1.0 abstract fenced off"
}

# The held wires block their own tracks in the global route, so no share of a layer is kept
# back for them. The database keeps the 1.0 global route's congestion markers, which would
# otherwise stand in this route's report.
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
set congestion $dir/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow [report_overflow $congestion $dir/overflow.txt]
puts "eco: global route overflow $overflow tracks"

detailed_route -output_drc $dir/route_markers.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Held 1.0 wire that forms an edge of the abstract touches a fence. Such markers name the fence
# and go once the fences do, so drc.rpt gets only the others.
set file [open $dir/route_markers.rpt]
set report [read $file]
close $file
set violations 0
set at_fences 0
set file [open $dir/drc.rpt w]
foreach marker [lrange [split [regsub -all -line {^\s*violation type:} $report "\x01"] "\x01"] 1 end] {
  if {[regexp {srcs:[^\n]*obstruction:} $marker]} {
    incr at_fences
  } else {
    incr violations
    puts -nonewline $file "violation type:$marker"
  }
}
close $file
puts "eco: router markers $violations, and $at_fences between held wire and a fence"
if {$violations} { error "eco: $violations router DRC violations, see $dir/drc.rpt" }

foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
foreach entry $held_nets {
  lassign $entry net wire fixed
  odb::dbSWire_destroy $fixed
  $net clearSpecial
  $wire attach $net
}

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
  puts $channel "nets_rerouted [dict size $changed_nets] ([llength $kept_wires] on their 1.0 wires: [join $kept_wires {, }])"
  puts $channel "overflow_tracks $overflow"
  puts $channel "router_drc $violations ($at_fences markers of held wire at fences left out)"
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
