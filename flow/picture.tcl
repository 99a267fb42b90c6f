# Picture of a layout from its DEF: cells, macros and pins, without the grid

set platform $::env(PLATFORM_DIR)
set def $::env(PICTURE_DEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# The picture session has no display controls, so the supply wires are dropped from its copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}

set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set image [file rootname $def].png
if {[info exists ::env(PICTURE_PNG)]} {
  set image $::env(PICTURE_PNG)
}
save_image -area $area -width $width [file normalize $image]
