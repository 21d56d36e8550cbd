# ------------------------------------------------------------------
# io.tcl
# Pin regions by interface, from the macro rows
# ------------------------------------------------------------------

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 920 "No port matches $pattern."
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc macro_box { path } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getName] eq $path } {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
                   [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
  utl::error FLW 921 "No macro at $path."
}

# Pins stay this far from a macro's corner, so that their wires turn
# into the channel beside it.
set clearance 10.0

# ------------------------------------------------------------------
# South edge: core clock, reset and stave stream
# ------------------------------------------------------------------

# These enter through the channel between the middle two stave banks.
set west [lindex [macro_box u_bank_1.u_sram] 2]
set east [lindex [macro_box u_bank_2.u_sram] 0]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr { $west + $clearance }] [expr { $east - $clearance }]] \
  -pin_names [port_names {core_clk core_rst_n rx_clk rx_rst_n stave_*}]

# ------------------------------------------------------------------
# North edge: beam stream
# ------------------------------------------------------------------

# The opening between the steering table B and the beam FIFO, east
# of the centre line.
set west [lindex [macro_box u_table_b.u_sram] 2]
set east [lindex [macro_box u_beam_out.u_fifo.u_sram] 0]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr { $west + $clearance }] [expr { $east - $clearance }]] \
  -pin_names [port_names {beam_*}]

# ------------------------------------------------------------------
# East end: ping requests and sector fires
# ------------------------------------------------------------------

set_io_pin_constraint -region right:* -pin_names [port_names {ping_* sector_*}]

# ------------------------------------------------------------------
# West end: register ring and test
# ------------------------------------------------------------------

set_io_pin_constraint -region left:* -pin_names [port_names {ring_* scan_*}]
