# ------------------------------------------------------------------
# hold_overrun.tcl
# Hold repair run far past what the paths need
# ------------------------------------------------------------------

# A delay cell ahead of the data input of every scan flop, named as the
# repair names its hold buffers and placed on the flop, as a hold
# repair with far too large a margin would leave the layout
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set index  100000
foreach flop [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq* [[$flop getMaster] getName]] } {
    continue
  }
  set data [$flop findITerm D]
  set net  [$data getNet]
  if { $net eq "NULL" } {
    continue
  }
  set delay   [odb::dbInst_create $block $master hold$index]
  set delayed [odb::dbNet_create $block net_hold$index]
  $data disconnect
  $data connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[$flop getLocation]
  $delay setPlacementStatus PLACED
  incr index
}
puts "Hold overrun case: [expr { $index - 100000 }] delay cells added."
