# Floorplan: outline, macros, rows, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design_top
read_sdc $func_sdc
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# The rows and sites are the frozen outline. The cell and macro area is reported against it, with
# flops at the size of the scan twins that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_rows * $row_height * $core_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the core of %d rows x %d sites" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_rows $core_sites]
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_space -site $site
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro pins sit on the M4 tracks by place_macro. Across, each pin edge is put a fixed way off
# the M5 tracks, so that the router lands its V4 cut just outside the pin edge and keeps the
# pin's wire clear of the macro's M4 supply bars, which start 0.048 um inside the edge.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {double($m5_origin) / $dbu}]
set m5_step [expr {double($m5_step) / $dbu}]

# A pin edge facing west lies the offset east of a track, one facing east the offset west of it.
# Edges move towards the macro, so no macro leaves the core.
proc pin_edge_on_track {edge side} {
  global m5_origin m5_step macro_pin_track_offset
  if {$side eq "west"} {
    set tracks [expr {floor(($edge - $m5_origin - $macro_pin_track_offset) / $m5_step)}]
    set offset $macro_pin_track_offset
  } else {
    set tracks [expr {ceil(($edge - $m5_origin + $macro_pin_track_offset) / $m5_step)}]
    set offset [expr {-$macro_pin_track_offset}]
  }
  expr {$m5_origin + $tracks * $m5_step + $offset}
}

# A macro on the north edge that its M4 snap lifts past the core goes down by one M4 pitch.
proc put_macro {inst x y orientation} {
  global core_y1
  lassign [macro_size $inst] width height
  if {$orientation eq "MY"} {
    set x [expr {[pin_edge_on_track [expr {$x + $width}] east] - $width}]
  } else {
    set x [pin_edge_on_track $x west]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set dbu [[ord::get_db_block] getDefUnits]
  if {double([[$inst getBBox] yMax]) / $dbu > $core_y1 + 1e-6} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

# Staging banks
# Bank 0 runs along the north edge and bank 1 along the south edge, eight macros each, with
# their pin edges facing west into a channel. Lane pair k works in the column between macro k
# of the two banks.
set banks {{} {}}
foreach inst [macros_of [lindex $stage_macros 0]] {
  if {![regexp {bank\D*([01])} [$inst getName] -> bank]} {
    error "floorplan: [$inst getName] names no bank"
  }
  lset banks $bank [concat [lindex $banks $bank] [list $inst]]
}
lassign [macro_size [lindex $banks 0 0]] stage_width stage_height
# The pitch is a whole number of macro_grid steps, so every macro stands alike to the tracks of
# M3 and M5 and to the sites, which keeps the pin access of all sixteen the same.
# Release 1.0 gives the west zone's width and spreads the banks over the rest. A derivative gives
# none, and the east zone is then eight of the least pitches from the core's east edge, so the
# west zone keeps whatever its outline leaves.
if {$west_zone_width ne ""} {
  set east_width [expr {$core_width - $west_zone_width}]
  set stage_pitch [expr {floor($east_width / 8 / $macro_grid) * $macro_grid}]
} else {
  set stage_pitch [expr {ceil(($stage_width + $bank_channel_least) / $macro_grid) * $macro_grid}]
}
set bank_channel [expr {$stage_pitch - $stage_width}]
set east_x0 [expr {$core_x1 - 8 * $stage_pitch}]
if {[llength [lindex $banks 0]] != 8 || [llength [lindex $banks 1]] != 8} {
  error "floorplan: expected 8 macros in each bank"
}
if {$bank_channel < $bank_channel_least} {
  error "floorplan: bank channels of [format %.2f $bank_channel] um, under $bank_channel_least"
}
# Release 1.0 keeps the whole bank channel free of the placer's logic. A derivative may keep only
# a strip in front of the pins, for their wires and the hold cells on the SRAM inputs, and give
# the rest of the channel to the rows.
set blocked_channel [expr {$bank_channel_blockage eq "" ? $bank_channel : $bank_channel_blockage}]
set channels {}
foreach bank {0 1} y [list [expr {$core_y1 - $stage_height}] $core_y0] {
  for {set k 0} {$k < 8} {incr k} {
    set x [expr {$east_x0 + $k * $stage_pitch + $bank_channel}]
    put_macro [lindex $banks $bank $k] $x $y R0
    lappend channels [list [expr {$x - $blocked_channel}] $y $x [expr {$y + $stage_height}]]
  }
}

# Parking buffer
# The two data macros sit on the south edge of the west zone, both mirrored so that their pin
# edges face east. The first faces a channel that opens north towards the scoreboard, and the
# second faces the open rows between it and the first bank, where the issue's data register
# and the lanes take its read data. The tag macro stands on the west edge above the first data
# macro, mirrored so that its pins face the scoreboard.
set parking [macros_of $parking_data_macro]
lassign [macro_size [lindex $parking 0]] park_width park_height
set park_right [expr {$core_x0 + $park_width + $parking_channel}]
put_macro [lindex $parking 0] $core_x0 $core_y0 MY
put_macro [lindex $parking 1] $park_right $core_y0 MY
lappend channels [list [expr {$core_x0 + $park_width}] $core_y0 $park_right [expr {$core_y0 + $park_height}]]
set tag [lindex [macros_of $parking_tag_macro] 0]
put_macro $tag $core_x0 [expr {$core_y0 + $park_height + $tag_gap}] MY
lassign [macro_size $tag] tag_width tag_height
set west_pins_from [expr {$core_y0 + $park_height + $tag_gap + $tag_height + $pin_edge_margin}]

# Rows and taps
# Taps stand at the kit's distance well inside sign-off's 30 um, and every row piece left
# between macros gets its own.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels stay free of the placer's logic and keep room for hold and repair buffers.
foreach box $channels {
  create_blockage -region $box -soft
}

# Parking mouths
# The data wires of both parking macros come out of the rows in front of their pins and turn
# east just above the macros, towards the scoreboard's data register and the issue. A soft
# blockage along the top of both macros, from the channel to past the second macro's pin edge,
# keeps those rows for the wires.
set park_top [expr {$core_y0 + $park_height}]
set east_pin_edge [expr {$park_right + $park_width}]
create_blockage -region [list [expr {$core_x0 + $park_width}] $park_top [expr {$east_pin_edge + $mouth_reach}] \
  [expr {$park_top + $mouth_depth}]] -soft

# Regions of named logic
# The placer keeps every other cell out of such a region, so a region is sized to its members.
proc logic_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { error "floorplan: no cell matches $patterns" }
  return $members
}

# Parking match and stall
# A derivative may hold the match fields of the parking entries, the parking read registers and
# the stall register in a region in front of the tag macro's pins, so that they stay out of the
# middle of the core.
if {[llength $tag_logic_patterns]} {
  lassign $tag_logic_size width height
  set x0 [expr {$core_x0 + $tag_width + $macro_halo}]
  set members [logic_region tag_logic [list $x0 $park_top [expr {$x0 + $width}] [expr {$park_top + $height}]] $tag_logic_patterns]
  puts [format "floorplan: %d cells in the region of %.1f x %.1f um beside the tag macro" $members $width $height]
}

# Pins
# Ingress on the west edge above the parking macros, drain and completion on the east edge
# between the banks, and the register port, clocks, resets and scan on the north edge.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} { set ports [get_ports -quiet "${name}\[*\]"] }
    if {![llength $ports]} { error "floorplan: no port $name" }
    set named [lmap port $ports {get_full_name $port}]
    set bits [concat $bits [lsort -dictionary $named]]
  }
  return $bits
}

proc place_edge {bits edge from to layers} {
  set count [llength $bits]
  set step [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set index 0
  foreach bit $bits {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set west_bits [port_bits {rx_valid rx_op rx_row rx_col rx_stride rx_seq rx_epoch rx_credit rx_data}]
set east_bits [port_bits {cpl_valid cpl_ready cpl_data drain_valid drain_ready drain_addr drain_data}]
set north_bits [port_bits {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata reg_clk reg_rst_n clk rst_n scan_en scan_in scan_out}]
place_edge [lreverse $west_bits] west $west_pins_from [expr {$core_y1 - $pin_edge_margin}] {M4 M6}
place_edge [lreverse $east_bits] east [expr {$core_y0 + $stage_height + $pin_edge_margin}] [expr {$core_y1 - $stage_height - $pin_edge_margin}] {M4 M6}
place_edge $north_bits north [expr {$core_x0 + $pin_edge_margin}] [expr {$core_x1 - $pin_edge_margin}] {M5 M7}
set placed [llength [concat $west_bits $east_bits $north_bits]]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed pins placed of [llength [get_ports *]] ports"
}

# Ready logic
# A derivative may hold the logic behind drain_ready and cpl_ready, with the clock gates that
# they enable, in a column along the east edge over the span of the drain and completion pins.
# The column stays empty but for them, about 1,200 um2 in the speed grade, and a region sized to
# them alone routed worse there.
if {[llength $ready_logic_patterns]} {
  set pin_ys {}
  foreach bit $east_bits {
    set bterm [$block findBTerm $bit]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend pin_ys [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] }
    }
  }
  set y0 [tcl::mathfunc::min {*}$pin_ys]
  set y1 [tcl::mathfunc::max {*}$pin_ys]
  set x1 [expr {$core_x1 - $macro_halo}]
  set members [logic_region ready_logic [list [expr {$x1 - $ready_logic_width}] $y0 $x1 $y1] $ready_logic_patterns]
  puts [format "floorplan: %d cells in the ready column of %.1f x %.1f um by the east pins" $members $ready_logic_width [expr {$y1 - $y0}]]
}

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage floorplan
