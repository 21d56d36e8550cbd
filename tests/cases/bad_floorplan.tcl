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

# Scan input that a net reaches, past the buffers, delay cells and
# inverters that repair puts on scan links of a routed layout
proc next_scan_input { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return $iterm
      }
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] } {
        set output [$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]]
        lappend nets [$output getNet]
      }
    }
  }
  error "no scan input after [$net getName]"
}

# Flop at a place on a chain, counted from its scan input
proc chain_flop { index position } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for { set step 1 } { $step <= $position } { incr step } {
    set flop [[next_scan_input $net] getInst]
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

# An inverter put on a link of chain 2
set link_input [[chain_flop 2 51] findITerm SCD]
set link_net [$link_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] bad_case_inverter]
$inverter setLocation 30000 30000
$inverter setPlacementStatus PLACED
$link_input disconnect
[$inverter findITerm A] connect $link_net
set inverted [odb::dbNet_create $block bad_case_inverted]
[$inverter findITerm Y] connect $inverted
$link_input connect $inverted

# The second stage of the core reset synchronizer taken off its chain
# and made the last flop of chain 3
set stage ""
foreach inst [$block getInsts] {
  if { [string match {u_core_reset.stage\[1\]*} [string map {\\ {}} [$inst getName]]] } {
    set stage $inst
  }
}
set before [[$stage findITerm SCD] getNet]
set after [next_scan_input [[$stage findITerm Q] getNet]]
$after disconnect
$after connect $before
set buffer ""
foreach iterm [[[$block findBTerm "scan_out\[3\]"] getNet] getITerms] {
  if { [$iterm isOutputSignal] } { set buffer [$iterm getInst] }
}
set tail [[$buffer findITerm A] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$stage findITerm Q] getNet]
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $tail

# One spare group without its mux, and the mux output of another
# spare group put on a net
set spare_muxes {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_c\d+_r\d+_mux2_0$} [$inst getName]] } {
    lappend spare_muxes [$inst getName]
  }
}
if { [llength $spare_muxes] < 2 } {
  error "[llength $spare_muxes] spare groups with a mux, two are needed"
}
set spare_muxes [lsort $spare_muxes]
odb::dbInst_destroy [$block findInst [lindex $spare_muxes 0]]
set spare_net [odb::dbNet_create $block bad_case_spare_output]
[[$block findInst [lindex $spare_muxes 1]] findITerm X] connect $spare_net

# Die grown by one row at the north edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + 3780 }]]
