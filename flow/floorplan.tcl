# ------------------------------------------------------------------
# floorplan.tcl
# Utilization of the netlist in the frozen core
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Area to be placed
# ------------------------------------------------------------------

# Every flop is counted at its scan twin's size, since the swap comes
# after this step, and buffers are left out because the flow removes
# them before placement. Utilization is then right for the placed block.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop] } {
    set master [$db findMaster sg13g2_s$flop]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^sg13g2_buf_[0-9]+$} $name] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------

# The die and core are given as numbers in the flow's settings, so a
# later netlist moves neither the pins nor the supply feed points. The
# utilization that this netlist gives in that core goes to the log.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width  [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

puts [format "Floorplan: cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %s um, utilization %.1f%%" \
        $core_width $core_height [lrange $::env(DIE_AREA) 2 3] \
        [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
