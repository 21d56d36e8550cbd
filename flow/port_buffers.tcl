# ------------------------------------------------------------------
# port_buffers.tcl
# Port buffers moved to their pins
# ------------------------------------------------------------------

# The port buffering step puts one buffer on each signal port, and
# global placement then pulls it towards the logic, up to 0.6 mm from
# the pin. Each one is moved to the row nearest its pin, so the chip
# sees one buffer's input or output at every pin and no wire of the
# block's own. Nets with more than one cell, such as the clocks, are
# left alone.
proc port_buffer_place { bterm master } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  return [list $x $y]
}

set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $cells] != 1 } {
    continue
  }
  set inst [lindex $cells 0]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  $inst setLocation {*}[port_buffer_place $bterm [$inst getMaster]]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Port buffers moved to their pins: $moved"
