# ------------------------------------------------------------------
# spare_cells.tcl
# Spare gate groups, one in each tile with rows
# ------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]

source [file join $::env(FLOW_CONFIG_DIR) spare_rules.tcl]
set spare_tile [expr { round($spare_tile_um * $spare_dbu) }]

# ------------------------------------------------------------------
# Group contents and width
# ------------------------------------------------------------------

set spare_masters [dict create]
set spare_inputs  0
set spare_width   0
dict for { name master_name } $spare_gates {
  set master [$spare_db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 960 "No master $master_name for the spare gates."
  }
  dict set spare_masters $name $master
  incr spare_width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" } {
      incr spare_inputs
    }
  }
}
set spare_tie [$spare_db findMaster $spare_tie_master]
if { $spare_tie eq "NULL" } {
  utl::error FLW 961 "No master $spare_tie_master for the spare ties."
}
set spare_tie_count [expr { ($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout }]
set spare_tie_load  [expr { ($spare_inputs + $spare_tie_count - 1) / $spare_tie_count }]
incr spare_width [expr { $spare_tie_count * [$spare_tie getWidth] }]

set spare_segments [spare_tile_segments $spare_block $spare_tile $spare_width]

# ------------------------------------------------------------------
# Placed-cell occupancy by row and site
# ------------------------------------------------------------------

# Area of the placed cells over each site of each row line, from the
# core's lower-left corner. The cells overlap after global placement,
# so a site can hold more than its own area.
set spare_rows  [$spare_block getRows]
set spare_site  [[[lindex $spare_rows 0] getSite] getWidth]
set spare_pitch [[[lindex $spare_rows 0] getSite] getHeight]
set core_x      [$spare_core xMin]
set core_y      [$spare_core yMin]
array unset spare_occupancy
foreach inst [$spare_block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set row_first  [expr { ([$box yMin] - $core_y) / $spare_pitch }]
  set row_last   [expr { ([$box yMax] - 1 - $core_y) / $spare_pitch }]
  set site_first [expr { ([$box xMin] - $core_x) / $spare_site }]
  set site_last  [expr { ([$box xMax] - 1 - $core_x) / $spare_site }]
  for { set line $row_first } { $line <= $row_last } { incr line } {
    set line_y0 [expr { $core_y + $line * $spare_pitch }]
    set high    [expr { min([$box yMax], $line_y0 + $spare_pitch) - max([$box yMin], $line_y0) }]
    for { set index $site_first } { $index <= $site_last } { incr index } {
      set site_x0 [expr { $core_x + $index * $spare_site }]
      set wide    [expr { min([$box xMax], $site_x0 + $spare_site) - max([$box xMin], $site_x0) }]
      set key     $line,$index
      if { [info exists spare_occupancy($key)] } {
        set spare_occupancy($key) [expr { $spare_occupancy($key) + double($wide) * $high }]
      } else {
        set spare_occupancy($key) [expr { double($wide) * $high }]
      }
    }
  }
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# Each group goes to the window of its width with the least placed-cell
# area in the tile, the one nearest the tile centre on a tie. Detailed
# placement then moves the cells beneath it aside.
#
# Windows within 10 um of the tile's edge are taken only where the tile
# has no other, because detailed placement can push a cell at the edge
# into the next tile, and the floorplan check finds a group's tile from
# the centre of its cells.
set spare_margin     [expr { round(10.0 * $spare_dbu) }]
set spare_site_count [expr { $spare_width / $spare_site }]
set spare_window     [expr { double($spare_width) * $spare_pitch }]
set spare_groups     0
set spare_cells      {}
set spare_nets       {}

foreach tile [lsort -dictionary [dict keys $spare_segments]] {
  lassign $tile column tile_row
  set tile_x0  [expr { $core_x + $column * $spare_tile }]
  set tile_y0  [expr { $core_y + $tile_row * $spare_tile }]
  set tile_x1  [expr { min($tile_x0 + $spare_tile, [$spare_core xMax]) }]
  set tile_y1  [expr { min($tile_y0 + $spare_tile, [$spare_core yMax]) }]
  set centre_x [expr { ($tile_x0 + $tile_x1) / 2.0 }]
  set centre_y [expr { ($tile_y0 + $tile_y1) / 2.0 }]
  set best ""
  foreach segment [dict get $spare_segments $tile] {
    lassign $segment x0 x1 row
    set y     [[$row getBBox] yMin]
    set line  [expr { ($y - $core_y) / $spare_pitch }]
    set first [expr { ($x0 - $core_x) / $spare_site }]
    set area  0.0
    for { set index $first } { $index < $first + $spare_site_count } { incr index } {
      if { [info exists spare_occupancy($line,$index)] } {
        set area [expr { $area + $spare_occupancy($line,$index) }]
      }
    }
    set steps [expr { ($x1 - $x0) / $spare_site - $spare_site_count }]
    for { set step 0 } { $step <= $steps } { incr step } {
      if { $step > 0 } {
        set leaving  [expr { $first + $step - 1 }]
        set entering [expr { $first + $step + $spare_site_count - 1 }]
        if { [info exists spare_occupancy($line,$leaving)] } {
          set area [expr { $area - $spare_occupancy($line,$leaving) }]
        }
        if { [info exists spare_occupancy($line,$entering)] } {
          set area [expr { $area + $spare_occupancy($line,$entering) }]
        }
      }
      set density  [format %.3f [expr { max(0.0, $area) / $spare_window }]]
      set x        [expr { $x0 + $step * $spare_site }]
      set edge     [expr { $x - $tile_x0 < $spare_margin || $tile_x1 - $x - $spare_width < $spare_margin ||
                           $y - $tile_y0 < $spare_margin || $tile_y1 - $y - $spare_pitch < $spare_margin }]
      set distance [expr { hypot($x + $spare_width / 2.0 - $centre_x, $y + $spare_pitch / 2.0 - $centre_y) }]
      if { $best eq "" || $edge < [lindex $best 0] ||
           ($edge == [lindex $best 0] && ($density < [lindex $best 1] ||
             ($density == [lindex $best 1] && $distance < [lindex $best 2]))) } {
        set best [list $edge $density $distance $x $row]
      }
    }
  }
  lassign $best edge density distance x row

  set prefix [format "spare_c%02d_r%02d" $column $tile_row]
  set y      [[$row getBBox] yMin]
  set orient [$row getOrient]

  # Inputs are shared out evenly among the ties, each tie placed ahead
  # of the first gate that it feeds.
  set order  {}
  set input  0
  set tie    ""
  set tie_net ""
  dict for { name master } $spare_masters {
    set gate [odb::dbInst_create $spare_block $master ${prefix}_$name]
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $input % $spare_tie_load == 0 } {
        set number  [expr { $input / $spare_tie_load }]
        set tie     [odb::dbInst_create $spare_block $spare_tie ${prefix}_tie_$number]
        set tie_net [odb::dbNet_create $spare_block ${prefix}_tie_net_$number]
        [$tie findITerm L_LO] connect $tie_net
        lappend order $tie
        lappend spare_nets $tie_net
      }
      $iterm connect $tie_net
      incr input
    }
    lappend order $gate
  }

  foreach inst $order {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend spare_cells $inst
  }
  incr spare_groups
}

global_connect
set_dont_touch [lmap inst $spare_cells { $inst getName }]
set_dont_touch [lmap net $spare_nets { $net getName }]

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set spare_area 0.0
foreach inst $spare_cells {
  set master     [$inst getMaster]
  set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu }]
}
set standard_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni { BLOCK CORE_WELLTAP CORE_SPACER } && ![$master isFiller] } {
    set standard_area [expr { $standard_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu }]
  }
}
puts [format "Spares: %d groups in %d tiles with rows, %d cells, %.0f um2, %.2f%% of the standard-cell area." \
        $spare_groups [dict size $spare_segments] [llength $spare_cells] $spare_area \
        [expr { 100.0 * $spare_area / $standard_area }]]
