# Power grid: rails, straps, the top mesh and the macros' own grids

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank pitch
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bank_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $stage_macros} {
    lappend bank_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set bank_x [lsort -real -unique $bank_x]
set bank_pitch [expr {[lindex $bank_x 1] - [lindex $bank_x 0]}]

# Standard cell grid
# Rails on M1 and M2 follow the rows, and M5 and M6 straps carry the supply across the cells. M8
# runs over every M6 strap and M9 over every M7 strap, so that each M6 crossing of M7 has a full
# via stack up to the block pins, which are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $m6_strap width pitch offset
foreach layer {M6 M8} width [list $width $m8_width] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset -starts_with GROUND
}

# M7 and M9 straps stand four to a bank pitch. The first of each bank is centred in the room that
# the pin edge gaps leave, so that no M7 strap lies over a bank pin edge.
set step [expr {$bank_pitch / 4}]
lassign $pin_edge_gap gap_outside gap_inside
set lowest [expr {$gap_inside + $m7_width / 2}]
set highest [expr {$bank_pitch - $gap_outside - 3 * $step - $m7_width / 2}]
if {$highest <= $lowest} {
  error "grid: no room for four M7 straps between bank pin edges at a [format %.3f $bank_pitch] um pitch"
}
set offset [expr {fmod([lindex $bank_x 0] + ($lowest + $highest) / 2 - $core_x0, 2 * $step)}]
set first GROUND
if {$offset >= $step} {
  set offset [expr {$offset - $step}]
  set first POWER
}
foreach layer {M7 M9} width [list $m7_width $m9_width] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$step - $width}] \
    -pitch [expr {2 * $step}] -offset $offset -starts_with $first
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts between M6 and M7 and between M8 and M9 stand closer than the kit's
# via spacing rules allow, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring their supply on M4 bars across their whole width. Dense M5 straps over each
# macro pick them up and reach the M6 straps of the core grid. The grid's halo keeps the core
# grid's M5 straps a micron off the pin edges, and the macro's own straps start a micron inside
# them, so that no strap stands where the router lands the pins' cuts. Mirrored macros have their
# pins on the east edge and take the strap offset from that side.
proc mirrored_offset {master_name} {
  global macro_m5_strap
  lassign $macro_m5_strap width spacing pitch offset
  set master [[ord::get_db] findMaster $master_name]
  set macro_width [expr {double([$master getWidth]) / [[ord::get_db_block] getDefUnits]}]
  set straps [expr {floor(($macro_width - 2 * $offset - $width - $spacing) / $pitch)}]
  expr {$macro_width - $offset - $width - $spacing - $straps * $pitch}
}

set macro_cells [concat $stage_macros $parking_data_macro]
lassign $macro_m5_strap width spacing pitch offset
foreach {name orientations} {macros {R0 MX} mirrored {MY R180}} {
  define_pdn_grid -name $name -macro -cells $macro_cells -orient $orientations \
    -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
}
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid mirrored -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [mirrored_offset $parking_data_macro]
foreach name {macros mirrored} {
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

# The tag macro is only 6 um tall, so a single M6 strap of each net of the core grid would cross
# it and carry its whole current sideways to the next M7 strap. It gets M6 straps of its own,
# which meet the M7 straps above it. The floorplan mirrors it. Its halo is only half a micron above
# and below, so that the core grid's M5 straps still reach the rail of the first row above it.
define_pdn_grid -name tag -macro -cells $parking_tag_macro -voltage_domains CORE \
  -halo [concat $tag_grid_halo $tag_grid_halo]
add_pdn_stripe -grid tag -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [mirrored_offset $parking_tag_macro]
lassign $tag_m6_strap width pitch offset
add_pdn_stripe -grid tag -layer M6 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset $offset
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
add_pdn_connect -grid tag -layers {M6 M7} -cut_pitch 0.078

pdngen

# Pin edge gaps
# An M6 strap over a bank or tag macro's pin edge leaves the pins below it no way up, and the
# router stalls there. Each M6 strap is cut for a short stretch at those pin edges, over the
# macro's height, with no via inside the gap. Mirrored macros have the pin edge on the east.
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $stage_macros $parking_tag_macro]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {double([$box xMax]) / $dbu}]
    set from [expr {$x - $gap_inside}]
    set to [expr {$x + $gap_outside}]
  } else {
    set x [expr {double([$box xMin]) / $dbu}]
    set from [expr {$x - $gap_outside}]
    set to [expr {$x + $gap_inside}]
  }
  lappend gaps [list [expr {round($from * $dbu)}] [$box yMin] [expr {round($to * $dbu)}] [$box yMax]]
}
set m6 [[[ord::get_db] getTech] findLayer M6]
set cut 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox getTechLayer] ne $m6 || [$sbox isVia]} continue
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set pieces [list [list $x0 $x1]]
      foreach gap $gaps {
        lassign $gap gx0 gy0 gx1 gy1
        if {$y1 <= $gy0 || $y0 >= $gy1} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece px0 px1
          if {$px1 <= $gx0 || $px0 >= $gx1} { lappend kept $piece; continue }
          if {$px0 < $gx0} { lappend kept [list $px0 $gx0] }
          if {$px1 > $gx1} { lappend kept [list $gx1 $px1] }
        }
        set pieces $kept
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $x0 $x1]} continue
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        odb::dbSBox_create $wire $m6 [lindex $piece 0] $y0 [lindex $piece 1] $y1 $shape
      }
      incr cut
    }
  }
}
puts "grid: $cut M6 straps cut at [llength $gaps] macro pin edges"

# Sparse M5 windows
# Where the expander's crossbar and the lanes run their buses east, M5 strap pairs are taken out
# with their via stacks, so that the router gets back the M4 tracks that the stacks take in every
# row. Each window keeps one pair in every so many of the 5.4 um pitch, counted from a given
# pair. The windows are the middle band between the banks and the west zone above the parking
# mouth band, east of the parking match region. The bank rows, the column in front of the
# parking macros and the match region keep the dense pairs, which their cells need for IR drop.
# The stacks' vias and their M3 and M4 landings go with the strap, and a strap piece keeps every
# stack that it still carries, so its cut ends clear of them. A piece that carries none is
# dropped. A derivative may keep more pairs, with their stacks, in a low band of the crossbar
# window.
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  if {$via eq "NULL"} { return {} }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

if {[llength $m5_sparse_windows]} {
  set core [$block getCoreArea]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  set south_top $core_y0
  set north_bottom $core_y1
  set bank_x0 $core_x1
  set park_top $core_y0
  set park_x0 $core_x1
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] \
      {expr {double($value) / $dbu}}] x0 y0 x1 y1
    if {$master in $stage_macros} {
      set bank_x0 [expr {min($bank_x0, $x0)}]
      if {$y1 < ($core_y0 + $core_y1) / 2} { set south_top [expr {max($south_top, $y1)}] } else { set north_bottom [expr {min($north_bottom, $y0)}] }
    } elseif {$master eq $parking_data_macro} {
      set park_top [expr {max($park_top, $y1)}]
      set park_x0 [expr {min($park_x0, $x0)}]
    }
  }
  set stage_width [expr {double([[[ord::get_db] findMaster [lindex $stage_macros 0]] getWidth]) / $dbu}]
  set bank_x0 [expr {$bank_x0 - ($bank_pitch - $stage_width)}]
  set match_x1 $park_x0
  set region [$block findRegion tag_logic]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] { set match_x1 [expr {max($match_x1, double([$box xMax]) / $dbu)}] }
  }
  set windows {}
  foreach {name kept} $m5_sparse_windows {
    switch $name {
      crossbar {
        set floor [expr {$park_top + $mouth_depth + $crossbar_window_floor}]
        set window [list $match_x1 $floor $bank_x0 $core_y1 {*}$kept]

        # Low band of kept pairs, given as its height above the floor, every and phase
        if {[llength $crossbar_low_band]} {
          lassign $crossbar_low_band height band_every band_phase
          lappend window [expr {$floor + $height}] $band_every $band_phase
        }
        lappend windows $window
      }
      middle_band { lappend windows [list $bank_x0 [expr {$south_top + $grid_halo}] $core_x1 [expr {$north_bottom - $grid_halo}] {*}$kept] }
      default { error "grid: no sparse window $name" }
    }
  }

  lassign $m5_strap width spacing pitch offset
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set removed_straps 0
  set removed_vias 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      set straps {}
      set vias {}
      foreach sbox [$wire getWires] {
        if {[$sbox isVia]} {
          lassign [via_layers $sbox] bottom top
          if {$top in {M3 M4 M5 M6} && $bottom in {M2 M3 M4 M5}} { lappend vias $sbox }
        } elseif {[$sbox getTechLayer] eq $m5} {
          lappend straps $sbox
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4}} {
          lappend vias $sbox
        }
      }
      foreach sbox $straps {
        set x0 [expr {double([$sbox xMin]) / $dbu}]
        set x1 [expr {double([$sbox xMax]) / $dbu}]
        set step [expr {round(($x0 - $core_x0 - $offset) / $pitch)}]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1 every phase band_top band_every band_phase
          if {$x0 < $wx0 || $x1 > $wx1} continue
          if {($step - $phase) % $every == 0} continue
          if {$band_top ne "" && ($step - $band_phase) % $band_every == 0} { set wy0 $band_top }
          set cut0 [expr {max($y0, round($wy0 * $dbu))}]
          set cut1 [expr {min($y1, round($wy1 * $dbu))}]
          if {$cut1 <= $cut0} continue
          set keep_low $cut0
          set keep_high $cut1
          set carried_low 0
          set carried_high 0
          set doomed {}
          foreach via $vias {
            set vx [expr {([$via xMin] + [$via xMax]) / 2.0 / $dbu}]
            if {$vx < $x0 || $vx > $x1} continue
            set vy [expr {([$via yMin] + [$via yMax]) / 2}]
            if {$vy < $y0 || $vy > $y1} continue
            if {$vy >= $cut0 && $vy <= $cut1} {
              lappend doomed $via
            } elseif {$vy < $cut0} {
              set keep_low [expr {max($keep_low, [$via yMax])}]
              set carried_low 1
            } else {
              set keep_high [expr {min($keep_high, [$via yMin])}]
              set carried_high 1
            }
          }
          set shape [$sbox getWireShapeType]
          set sx0 [$sbox xMin]
          set sx1 [$sbox xMax]
          foreach via $doomed {
            odb::dbSBox_destroy $via
            incr removed_vias
          }
          set vias [lmap via $vias {expr {$via in $doomed ? [continue] : $via}}]
          odb::dbSBox_destroy $sbox
          if {$carried_low} { odb::dbSBox_create $wire $m5 $sx0 $y0 $sx1 $keep_low $shape }
          if {$carried_high} { odb::dbSBox_create $wire $m5 $sx0 $keep_high $sx1 $y1 $shape }
          incr removed_straps
          break
        }
      }
    }
  }
  puts [format "grid: %d M5 straps thinned with %d vias in %d sparse windows" $removed_straps $removed_vias [llength $windows]]
  if {!$removed_straps} { error "grid: no M5 strap in the sparse windows" }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
