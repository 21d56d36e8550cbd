# ------------------------------------------------------------------
# cell_overrun.tcl
# Slew repair run with far too tight a limit
# ------------------------------------------------------------------

# A buffer ahead of every data, scan and reset input of every scan flop,
# named as the repair names its buffers and placed on the flop. The
# 21,552 buffers on 5,388 flops take any layout of more than 28,448
# cells over the bound of 50,000.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set index  1000000
foreach flop [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq* [[$flop getMaster] getName]] } {
    continue
  }
  foreach pin { D SCD SCE RESET_B } {
    set input [$flop findITerm $pin]
    set net   [$input getNet]
    if { $net eq "NULL" } {
      continue
    }
    set buffer   [odb::dbInst_create $block $master rebuffer$index]
    set buffered [odb::dbNet_create $block net_rebuffer$index]
    $input disconnect
    $input connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "Cell overrun case: [expr { $index - 1000000 }] buffers added."
