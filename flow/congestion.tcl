# Picture of the global router's overflow: the gcells of its congestion report over the macros,
# channels and blockages of the global-route layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The report lists one gcell edge over capacity per entry, as markers of a category of their own.
set block [ord::get_db_block]
set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $::env(PICTURE_REPORT)]
puts "picture: [$overflow getMarkerCount] gcell edges over capacity"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/*" visible true
gui::select_marker_category $overflow

set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -area $area -width $width [file normalize $::env(PICTURE_PNG)]
exit
