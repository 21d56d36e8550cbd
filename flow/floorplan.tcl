# ------------------------------------------------------------------
# floorplan.tcl
# Die and core of the strip, sized from the netlist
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
# Strip
# ------------------------------------------------------------------

set utilization $::env(CORE_TARGET_UTILIZATION)
set aspect      $::env(CORE_TARGET_ASPECT)
set site_width  0.48
set row_height  3.78

set core_area   [expr { ($cell_area + $macro_area) / $utilization }]
set core_rows   [expr { round(sqrt($core_area / $aspect) / $row_height) }]
set core_height [expr { $core_rows * $row_height }]
set core_sites  [expr { round($core_area / $core_height / $site_width) }]
set core_width  [expr { $core_sites * $site_width }]

# The margin keeps the core on the cells' track grid (16 sites across,
# 18 Metal1 tracks up) and leaves room for pins to turn into the core.
set margin_x 7.68
set margin_y 7.56

set die_width  [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Floorplan: cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
        $core_width $core_height $die_width $die_height \
        [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
