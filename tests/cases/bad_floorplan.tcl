# ------------------------------------------------------------------
# bad_floorplan.tcl
# Layout edits that the floorplan check must reject
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Bank 2 turned back so that its pins face the south edge
foreach inst [$block getInsts] {
  if { [$inst getName] eq "u_bank_2.u_sram" } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# One beam pin moved to the west end
set bterm [$block findBTerm {beam_data[0]}]
foreach bpin [$bterm getBPins] {
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer 0 100000 $width [expr { 100000 + $width }]
  $bpin setPlacementStatus PLACED
}

# One plain flop beside the scan flops
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set flop [odb::dbInst_create $block $master bad_case_plain_flop]
$flop setLocation 20000 20000
$flop setPlacementStatus PLACED

# Die grown by one row at the north edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + 3780 }]]
