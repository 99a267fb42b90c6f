# Placed design and layout settings against the floorplan and scan targets

set check_name check-floorplan
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# Bands
# The outline is sized for 66% from the synthesized cells with their scan twins and the macros.
# Taps add under one point and a new netlist can move the cell area by a few percent before the
# outline is frozen, so 60 to 72% still counts as the plan. Outside it the outline no longer
# follows the netlist, either wasting area that every port pays for or leaving too little for
# the 7 to 10 points that the tree and repair add.
# The compact derivative's outline is instead the largest of whole rows and sites whose die
# stays within the specification's 26,560 um2 for it, which puts the revision 1 cells, macros
# and taps at 72.5%. Its band is 70 to 75%. Below it the die could shrink further, and above it
# the 1,000 um2 that the tree and repair may add (3.9 points) would take the routed layout
# beyond 78.9%. The speed grade keeps the derivative's outline and band.
set utilization_bands {
  {} {60.0 72.0}
  compact {70.0 75.0}
  fast {70.0 75.0}
}
set variant [env_or FLOW_VARIANT {}]
if {![dict exists $utilization_bands $variant]} { fail_check "no utilization band for the layout variant $variant" }
set utilization_band [dict get $utilization_bands $variant]

# Rounding to whole rows and sites moves the aspect by well under 1%.
set aspect_band {1.45 1.55}
# The planned channels are 10 um (parking) and about 6 um (banks). A wider gap in front of a pin
# edge holds ordinary rows and needs no blockage.
set channel_reach 15.0
set channel_cover 0.95
set top_signal_level 7
set supply_layer M9

set placed_def [env_or PLACED_DEF $flow_dir/place/$design_top.def]
set floorplan_def [env_or FLOORPLAN_STAGE_DEF $flow_dir/scan_swap/$design_top.def]
set routed_def [env_or ROUTED_DEF $flow_dir/droute/$design_top.def]

set block [read_layout $placed_def]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "  edit  $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
# Cells, taps and macros over the core. The floorplan stage is read after the scan swap, so that
# flops count at the size of their scan twins, as the outline was sized. Its DEF is read as text,
# because one session holds one layout.
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set cells [expr {$cells + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $cells / ([um [$core dx]] * [um [$core dy]])}]
}

proc def_utilization {def} {
  set db [ord::get_db]
  set file [open $def]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set cells 0.0
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  foreach {match master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [string range $text $start $end]] {
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no LEF for $master" }
    set cells [expr {$cells + double([$cell getWidth]) * [$cell getHeight]}]
  }
  set lef_units [[$db getTech] getDbUnitsPerMicron]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach {match x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $count * $step)}]
    set y1 [expr {max($y1, $y)}]
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set core [expr {($x1 - $x0) / double($units) * (($y1 - $y0) / double($units) + double($row_height) / $lef_units)}]
  return [expr {100.0 * $cells / $lef_units / $lef_units / $core}]
}

set placed_utilization [utilization $block]
lassign $utilization_band low high
if {[file exists $floorplan_def]} {
  set floorplan_utilization [def_utilization $floorplan_def]
  item utilization [expr {$floorplan_utilization >= $low && $floorplan_utilization <= $high}] \
    [format "%.1f%% of the core at the floorplan stage, %.1f%% placed (band %.0f to %.0f%%)" $floorplan_utilization $placed_utilization $low $high]
} else {
  item utilization 0 "no floorplan-stage layout $floorplan_def"
}

# Settings
set setting_faults {}
lassign $utilization_band low high
if {$core_utilization * 100 < $low || $core_utilization * 100 > $high} {
  lappend setting_faults "core_utilization $core_utilization"
}
if {abs($core_aspect - 1.5) > 0.05} { lappend setting_faults "core_aspect $core_aspect" }
if {$scan_chains != 16} { lappend setting_faults "scan_chains $scan_chains" }
if {$macro_halo <= 0} { lappend setting_faults "macro_halo $macro_halo" }
item settings [expr {![llength $setting_faults]}] \
  [expr {[llength $setting_faults] ? "out of plan: [join $setting_faults {, }]" : "utilization $core_utilization, aspect $core_aspect, $scan_chains chains, halo $macro_halo um"}]

# Outline
set core_aspect_measured [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
lassign $aspect_band low high
item aspect [expr {$die_aspect >= $low && $die_aspect <= $high && $core_aspect_measured >= $low && $core_aspect_measured <= $high}] \
  [format "die %.2f x %.2f um (%.3f), core %.3f (band %.2f to %.2f)" [um [$die dx]] [um [$die dy]] $die_aspect $core_aspect_measured $low $high]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set expected_macros [expr {16 + 2 + 1}]
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
if {$grid <= 0} { set grid 1 }
set outside {}
set off_grid {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend off_grid [$inst getName] }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
}
item macros [expr {[llength $macros] == $expected_macros && ![llength $outside]}] \
  [expr {[llength $outside] ? "outside the core: [lrange $outside 0 3]" : "[llength $macros] of $expected_macros inside the core"}]
item grid [expr {![llength $off_grid] && ![llength $loose]}] \
  [expr {[llength $off_grid] ? "off the manufacturing grid: [lrange $off_grid 0 3]" : [llength $loose] ? "not fixed: [lrange $loose 0 3]" : "every macro fixed on the [um $grid] um grid"}]

# Pin edge of a macro: the side that its signal pins lie on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set count [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set distance [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr count $side
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Free room in front of a pin edge: {distance channel_box}, with channel_box empty where the
# room reaches the core edge or is wider than a channel
proc front_room {inst side macros core reach} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [box_um $core] cx0 cy0 cx1 cy1
  set horizontal [expr {$side in {west east}}]
  set best [expr {$side eq "west" ? $x0 - $cx0 : $side eq "east" ? $cx1 - $x1 : $side eq "south" ? $y0 - $cy0 : $cy1 - $y1}]
  set channel {}
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$horizontal} {
      set low [expr {max($y0, $oy0)}]
      set high [expr {min($y1, $oy1)}]
    } else {
      set low [expr {max($x0, $ox0)}]
      set high [expr {min($x1, $ox1)}]
    }
    if {$high <= $low} continue
    switch $side {
      west { set gap [expr {$x0 - $ox1}]; set box [list $ox1 $low $x0 $high] }
      east { set gap [expr {$ox0 - $x1}]; set box [list $x1 $low $ox0 $high] }
      south { set gap [expr {$y0 - $oy1}]; set box [list $low $oy1 $high $y0] }
      north { set gap [expr {$oy0 - $y1}]; set box [list $low $y1 $high $oy0] }
    }
    if {$gap < 0} continue
    if {$gap < $best} {
      set best $gap
      set channel [expr {$gap <= $reach ? $box : {}}]
    }
  }
  return [list $best $channel]
}

proc soft_cover {block box} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {$area <= 0} { return 1.0 }
  set covered 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dx > 0 && $dy > 0} { set covered [expr {$covered + $dx * $dy}] }
  }
  return [expr {$covered / $area}]
}

# Channels and blockages
set narrow {}
set bare {}
set channel_count 0
set edges [dict create]
foreach inst $macros {
  set side [pin_edge $inst]
  dict set edges [$inst getName] $side
  lassign [front_room $inst $side $macros $core $channel_reach] room channel
  if {$room < $bank_channel_least - 1e-6} {
    lappend narrow "[$inst getName] [format %.2f $room] um"
  }
  if {[llength $channel]} {
    incr channel_count
    # Where the settings block only a strip of each bank channel, the strip in front of the
    # pins is what must be covered.
    if {$bank_channel_blockage ne "" && [[$inst getMaster] getName] in $stage_macros && $side eq "west"} {
      lset channel 0 [expr {max([lindex $channel 0], [lindex $channel 2] - $bank_channel_blockage)}]
    }
    set cover [soft_cover $block $channel]
    if {$cover < $channel_cover} { lappend bare "[$inst getName] [format %.0f%% [expr {100 * $cover}]]" }
  }
}
item pin-room [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? "pin edges with under $bank_channel_least um in front: [lrange $narrow 0 3]" : "every pin edge has $bank_channel_least um or more in front"}]
item channels [expr {$channel_count > 0 && ![llength $bare]}] \
  [expr {[llength $bare] ? "channels short of soft blockage: [lrange $bare 0 3]" : "$channel_count channels under soft blockages"}]

# Keep-out
# No standard cell may stand within the halo of a macro.
set halo_dbu [expr {int(round($macro_halo * [$block getDbUnitsPerMicron]))}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1 name
    if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
      lappend intruders "[$inst getName] at $name"
      break
    }
  }
}
item halo [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um of a macro: [lrange $intruders 0 1]" : "no cell within $macro_halo um of a macro"}]

# Orientation
# The parking data macros both face east, the first across a channel to the back of the second.
# The staging macros all stand alike.
proc macros_named {macros master} {
  lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}
}
set parking [macros_named $macros $parking_data_macro]
set parking_ok 0
set parking_text "[llength $parking] parking data macros, 2 planned"
if {[llength $parking] == 2} {
  set parking [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $parking]
  lassign $parking west_macro east_macro
  set west_side [dict get $edges [$west_macro getName]]
  set east_side [dict get $edges [$east_macro getName]]
  set gap [um [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]]
  set orientations [list [$west_macro getOrient] [$east_macro getOrient]]
  set parking_ok [expr {$west_side eq "east" && $east_side eq "east" && $gap >= $bank_channel_least && $gap <= $channel_reach \
    && [lindex $orientations 0] eq [lindex $orientations 1]}]
  set parking_text [format "pins %s and %s across %.2f um, orientations %s" $west_side $east_side $gap $orientations]
}
item parking $parking_ok $parking_text

set staging [macros_named $macros [lindex $stage_macros 0]]
set staging_sides [lsort -unique [lmap inst $staging {dict get $edges [$inst getName]}]]
set staging_orients [lsort -unique [lmap inst $staging {$inst getOrient}]]
item staging [expr {[llength $staging] == 16 && [llength $staging_sides] == 1 && [llength $staging_orients] == 1}] \
  "[llength $staging] macros, pin edges $staging_sides, orientations $staging_orients"

# Pin sides
set side_rules {
  west {rx_*}
  east {drain_* cpl_*}
  north {cfg_* scan_* clk rst_n reg_clk reg_rst_n}
}
proc planned_side {name rules} {
  foreach {side patterns} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return ""
}
set misplaced {}
set unplanned {}
set signal_pins 0
set supply_faults {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {$supply} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne [list $supply_layer]} { lappend supply_faults "$name on [expr {[llength $layers] ? $layers : {no layer}}]" }
    continue
  }
  incr signal_pins
  set side [planned_side $name $side_rules]
  if {$side eq ""} {
    lappend unplanned $name
    continue
  }
  if {![llength $boxes]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    set level [routing_level [[$box getTechLayer] getName]]
    if {$level < 1 || $level > $top_signal_level} { lappend high_pins "$name on [[$box getTechLayer] getName]" }
  }
  set box [lindex $boxes 0]
  set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$actual ne $side} { lappend misplaced "$name $actual" }
}
item pin-sides [expr {![llength $misplaced] && ![llength $unplanned]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge: [lrange $misplaced 0 3]" : [llength $unplanned] ? "ports with no planned edge: [lrange $unplanned 0 3]" : "$signal_pins signal pins on their planned edges"}]

# Routing layers
proc level_range {text} {
  lassign [split $text -] low high
  list [routing_level $low] [routing_level $high]
}
set layer_faults {}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [level_range $value] low high
  if {$low < 1 || $high > $top_signal_level || $high < $low} { lappend layer_faults "$name $value" }
}
set layer_faults [concat $layer_faults [lrange $high_pins 0 3] $supply_faults]

set routed_text "no routed layout from this placement yet"
if {[file exists $routed_def] && [file mtime $routed_def] >= [file mtime $placed_def]} {
  set file [open $routed_def]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    lappend layer_faults "no NETS section in $routed_def"
  } else {
    set counts [dict create]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\w+)} [string range $text $start $end]] {
      dict incr counts $layer
    }
    set above {}
    dict for {layer count} $counts {
      if {[routing_level $layer] > $top_signal_level} { lappend above "$count on $layer" }
    }
    if {[llength $above]} { lappend layer_faults "signal wires above M$top_signal_level: $above" }
    set routed_text "[dict size $counts] layers in the routed layout"
  }
  unset text
}
item layers [expr {![llength $layer_faults]}] \
  [expr {[llength $layer_faults] ? [join $layer_faults {, }] : "signals $signal_layers, clocks $clock_layers, supply pins on $supply_layer, $routed_text"}]

# Scan chains
set chains [trace_scan_chains $block $scan_chains]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flops }
}
set broken {}
set mixed {}
set first_stages {}
set chained 0
dict for {chain record} $chains {
  if {[dict get $record state] ne "ok"} {
    lappend broken "$chain [dict get $record state]"
    continue
  }
  incr chained [llength [dict get $record flops]]
  set clocks [dict get $record clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk reg_clk}} { lappend mixed "$chain on [join $clocks {, }]" }
  foreach inst [dict get $record flops] {
    if {[string match *first_stage* [$inst getName]]} { lappend first_stages "$chain [$inst getName]" }
  }
}
if {[llength $broken] == $scan_chains} {
  item chains 0 "chains not stitched: [join [lrange [lindex $broken 0] 1 end]]"
} else {
  item chains [expr {![llength $broken] && $chained == $scan_flops}] \
    [expr {[llength $broken] ? "[llength $broken] of $scan_chains chains broken: [lrange $broken 0 2]" : "$scan_chains chains hold $chained of $scan_flops scan flops"}]
  item chain-clocks [expr {![llength $mixed]}] \
    [expr {[llength $mixed] ? "chains off one clock: [lrange $mixed 0 3]" : "every chain on one clock"}]
  item chain-sync [expr {![llength $first_stages]}] \
    [expr {[llength $first_stages] ? "synchronizer first stages in chains: [lrange $first_stages 0 3]" : "no synchronizer first stage in a chain"}]
}

finish [format "utilization %.1f%% at the floorplan, %.1f%% placed, aspect %.2f, %d macros, %d of %d chains stitched" \
  [expr {[info exists floorplan_utilization] ? $floorplan_utilization : 0}] $placed_utilization $die_aspect [llength $macros] \
  [expr {$scan_chains - [llength $broken]}] $scan_chains]
