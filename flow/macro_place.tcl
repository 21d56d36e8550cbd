# ------------------------------------------------------------------
# macro_place.tcl
# SRAM rows along the strip's long edges
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr { double([$core xMin]) / $dbu }]
set core_right  [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top    [expr { double([$core yMax]) / $dbu }]
set core_middle [expr { ($core_left + $core_right) / 2 }]

# Room at each end of the bank row for the ring node and the
# scheduler, channels between neighbouring north macros, and the
# opening in the north row through which the beam stream leaves. The
# bank channels share what the row leaves evenly.
set bank_end_room 200.0
set north_channel 40.0
set beam_channel  80.0

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Positions go on the site grid, which is also on the 5 nm grid.
set site 0.48

# ------------------------------------------------------------------
# Macros by cell and instance path
# ------------------------------------------------------------------

proc find_macro { master_pattern path_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [$inst getName]
    if { [string match $master_pattern [[$inst getMaster] getName]] && [string match $path_pattern $path] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "[llength $found] macros match $master_pattern at $path_pattern, not one."
  }
  return [lindex $found 0]
}

proc macro_width { inst } {
  return [expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macro_height { inst } {
  return [expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro RM_IHPSG13_2P_512x32* u_bank_$index.u_sram]
}
set table_a [find_macro RM_IHPSG13_1P_256x48* u_table_a.u_sram]
set table_b [find_macro RM_IHPSG13_1P_256x48* u_table_b.u_sram]
set state   [find_macro RM_IHPSG13_1P_256x48* u_filter.u_state.u_sram]
set fifo    [find_macro RM_IHPSG13_2P_256x32* u_beam_out.u_fifo.u_sram]

# ------------------------------------------------------------------
# South row: stave banks
# ------------------------------------------------------------------

# The four banks are centred on the strip, so the middle channel lies
# on the centre line where the stave and clock pins enter. Mirrored
# about x, their pins face north into the core.
set bank_width   [macro_width [lindex $banks 0]]
set bank_channel [expr { ($core_right - $core_left - 4 * $bank_width - 2 * $bank_end_room) / 3 }]
set bank_channel [expr { floor($bank_channel / $site) * $site }]
set row_width    [expr { 4 * $bank_width + 3 * $bank_channel }]
set x [expr { $core_middle - $row_width / 2 }]
set x [expr { floor($x / $site) * $site }]
if { $x < $core_left } {
  utl::error FLW 902 "The stave banks need [format %.1f $row_width] um, wider than the core."
}
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [expr { $x + $bank_width + $bank_channel }]
}

# ------------------------------------------------------------------
# North row: tables, beam FIFO and filter state
# ------------------------------------------------------------------

# The tables stand west of the centre line, the beam FIFO just east
# of it beside the beam pins, and the filter state east of the FIFO.
# Pins face south into the core.
set table_width [macro_width $table_a]
set x_fifo      [expr { ceil(($core_middle + $beam_channel) / $site) * $site }]
set x_table_b   [expr { floor(($core_middle - $table_width) / $site) * $site }]
set x_table_a   [expr { floor(($x_table_b - $north_channel - $table_width) / $site) * $site }]
set x_state     [expr { ceil(($x_fifo + [macro_width $fifo] + $north_channel) / $site) * $site }]
if { $x_table_a < $core_left || $x_state + [macro_width $state] > $core_right } {
  utl::error FLW 903 "The north row of macros is wider than the core."
}
foreach { inst x } [list $table_a $x_table_a $table_b $x_table_b $fifo $x_fifo $state $x_state] {
  set y [expr { $core_top - [macro_height $inst] }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# ------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------

set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
foreach inst [concat $banks [list $table_a $table_b $state $fifo]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
