# Damages a placed slice so that the floorplan check must fail: one data
# macro turned to the wrong orientation, and the clock pin moved to the north
# edge. Environment: CHECK_DB (the good database), FAULT_DB (the damaged copy).

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $::env(FAULT_DB)
