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

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
