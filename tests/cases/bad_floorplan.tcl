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

# Flop at a place on a chain, counted from its scan input
proc chain_flop { index position } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for { set step 1 } { $step <= $position } { incr step } {
    set flop ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } { set flop [$iterm getInst] }
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# Scan inputs of two flops traded
proc trade_scan_inputs { one other } {
  set one_net   [[$one findITerm SCD] getNet]
  set other_net [[$other findITerm SCD] getNet]
  [$one findITerm SCD] disconnect
  [$other findITerm SCD] disconnect
  [$one findITerm SCD] connect $other_net
  [$other findITerm SCD] connect $one_net
}

# A segment of one chain traded for a segment of another. Each span
# holds the segment's first place and the first place after it.
proc trade_segments { first_chain first_span second_chain second_span } {
  lassign [lmap position $first_span { chain_flop $first_chain $position }] first_start first_after
  lassign [lmap position $second_span { chain_flop $second_chain $position }] second_start second_after
  trade_scan_inputs $first_start $second_start
  trade_scan_inputs $first_after $second_after
}

# Chain 0 takes 110 flops of chain 1 for 10 of its own, so it is 100
# over its domain's mean and sets the shift cycles.
trade_segments 0 {101 111} 1 {201 311}

# Chains 6 and 7 trade 20 flops, so each keeps its length and mixes
# the rx and ring domains.
trade_segments 6 {301 321} 7 {101 121}

# The second stage of the core reset synchronizer taken off its chain
# and made the last flop of chain 3
set stage ""
foreach inst [$block getInsts] {
  if { [string match {u_core_reset.stage\[1\]*} [string map {\\ {}} [$inst getName]]] } {
    set stage $inst
  }
}
set before [[$stage findITerm SCD] getNet]
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "SCD" } {
    $iterm disconnect
    $iterm connect $before
  }
}
set buffer ""
foreach iterm [[[$block findBTerm "scan_out\[3\]"] getNet] getITerms] {
  if { [$iterm isOutputSignal] } { set buffer [$iterm getInst] }
}
set tail [[$buffer findITerm A] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$stage findITerm Q] getNet]
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $tail

# Die grown by one row at the north edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + 3780 }]]
