# Power grid: rails, straps, the top mesh and the macros' own grids

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows, M5 and M6 carry the supply across the cells, M7 joins them
# to the mesh on M8 and M9, and the block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M7 takes the bank pitch, with a pair of straps over each bank macro's body, so that the M6
# pieces left between the pin edge gaps below still reach the mesh.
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
lset m7_strap 2 $bank_pitch
lset m7_strap 3 [expr {fmod([lindex $bank_x 0] + $m7_inset - $core_x0, $bank_pitch)}]
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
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
set macro_cells [concat $stage_macros $parking_data_macro $parking_tag_macro]
lassign $macro_m5_strap width spacing pitch offset
foreach {name orientations} {macros {R0 MX} mirrored {MY R180}} {
  define_pdn_grid -name $name -macro -cells $macro_cells -orient $orientations \
    -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
}
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
set park_width [expr {double([[[ord::get_db] findMaster $parking_data_macro] getWidth]) / [[ord::get_db_block] getDefUnits]}]
set straps [expr {floor(($park_width - 2 * $offset - $width - $spacing) / $pitch)}]
set mirrored_offset [expr {$park_width - $offset - $width - $spacing - $straps * $pitch}]
add_pdn_stripe -grid mirrored -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $mirrored_offset
foreach name {macros mirrored} {
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

# Pin edge gaps
# An M6 strap over a bank macro's pin edge leaves the pins below it no way up, and the router
# stalls there. Each M6 strap is cut for a short stretch at every bank pin edge, over the
# macro's height, with no via inside the gap.
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $stage_macros} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  lappend gaps [list [expr {round(($x - [lindex $pin_edge_gap 0]) * $dbu)}] [$box yMin] \
    [expr {round(($x + [lindex $pin_edge_gap 1]) * $dbu)}] [$box yMax]]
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
puts "grid: $cut M6 straps cut at [llength $gaps] bank pin edges"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
