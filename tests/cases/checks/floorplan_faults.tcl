# Floorplan faults for check-floorplan: a parking macro turned back, an ingress pin on the north
# edge, a bank channel without its blockage and a cell in a macro halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set parking [$block findInst u_parking.u_data_high.u_macro]
lassign [$parking getLocation] x y
$parking setPlacementStatus PLACED
$parking setOrient R0
$parking setLocation $x $y
$parking setPlacementStatus FIRM

set pin [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {20 * $dbu}] [expr {[$die yMax] - $width}] [expr {20 * $dbu + $width}] [$die yMax]

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] xMin] > 100 * $dbu} {
    odb::dbBlockage_destroy $blockage
    break
  }
}

set bank [[$block findInst {g_bank[1].u_bank.g_macro[3].u_ram.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$bank xMax] + $dbu / 5}] [$bank yMin]
    break
  }
}
