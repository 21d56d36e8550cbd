# ------------------------------------------------------------------
# spare_rules.tcl
# Spare gate types and the tile rule
# ------------------------------------------------------------------

# The placement hook, the floorplan check and any metal-only change
# script read the spare gates from here.

# Gates of a group, by name and master
set spare_gates {
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  inv_0    sg13g2_inv_1
  inv_1    sg13g2_inv_1
  mux2_0   sg13g2_mux2_1
  a21oi_0  sg13g2_a21oi_1
  buf4_0   sg13g2_buf_4
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_tile_um    150.0

# Tiles of the core that can hold a group, each with its row segments.
# The tiles are cut from the core's lower-left corner, and the last
# column and row keep what is left of the core. A row belongs to the
# tile that holds its centre line, and its whole sites are clipped to
# the tile's columns. A tile has rows when one such segment is as wide
# as a whole group, so a narrow last column or row is held to the same
# rule and gets a group only if it has that room.
proc spare_tile_segments { block tile group_width } {
  set core     [$block getCoreArea]
  set segments [dict create]
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $centre < [$core yMin] || $centre >= [$core yMax] } {
      continue
    }
    set tile_row [expr { ($centre - [$core yMin]) / $tile }]
    set first    [expr { max(0, ([$box xMin] - [$core xMin]) / $tile) }]
    set last     [expr { ([$box xMax] - 1 - [$core xMin]) / $tile }]
    for { set column $first } { $column <= $last } { incr column } {
      set x0 [expr { max([$box xMin], [$core xMin] + $column * $tile) }]
      set x1 [expr { min([$box xMax], [$core xMax], [$core xMin] + ($column + 1) * $tile) }]
      set x0 [expr { [$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site }]
      set x1 [expr { [$box xMin] + (($x1 - [$box xMin]) / $site) * $site }]
      if { $x1 - $x0 >= $group_width } {
        dict lappend segments [list $column $tile_row] [list $x0 $x1 $row]
      }
    }
  }
  return $segments
}
