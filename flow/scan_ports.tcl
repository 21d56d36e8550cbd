# ------------------------------------------------------------------
# scan_ports.tcl
# Port buffers on the scan inputs
# ------------------------------------------------------------------

# The functional constraints hold scan_in at 0, and the port buffering
# step passes over inputs under case analysis, so each scan input gets
# its port buffer here, in the row nearest the pin as every port buffer
# is. Hold on the paths behind it is left to repair, which reads the
# shift constraints from the clock tree on.
set scan_block [ord::get_db_block]
set scan_dbu   [$scan_block getDbUnitsPerMicron]
set scan_core  [$scan_block getCoreArea]
foreach port [get_ports scan_in*] {
  set name  [get_name $port]
  set index [regsub -all {[^0-9]} $name {}]
  set net   [get_name [get_nets -of_objects $port]]

  set box [[$scan_block findBTerm $name] getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$scan_core xMin]), [$scan_core xMax]) / double($scan_dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$scan_core yMin]), [$scan_core yMax]) / double($scan_dbu) }]
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_1 -location [list $x $y] \
                -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index]

  # Later repairs would take it out as a cell on a constant net.
  set_dont_touch $buffer
}
puts "Scan ports: [llength [get_ports scan_in*]] inputs buffered."

# ------------------------------------------------------------------
# scan_en port buffer
# ------------------------------------------------------------------

# scan_en is under case analysis in both modes as well, so the port
# buffering step passed over it and the placement repair hung its
# buffer tree straight on the pin, over 70 fF. A buffer in the row
# nearest the pin drives the tree instead, strong enough for the
# tree's roots, so the chip sees one buffer input here too.
set enable_box [[$scan_block findBTerm scan_en] getBBox]
set x [expr { min(max(([$enable_box xMin] + [$enable_box xMax]) / 2, [$scan_core xMin]), [$scan_core xMax]) / double($scan_dbu) }]
set y [expr { min(max(([$enable_box yMin] + [$enable_box yMax]) / 2, [$scan_core yMin]), [$scan_core yMax]) / double($scan_dbu) }]
set buffer [insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -location [list $x $y] \
              -buffer_name scan_en_buffer -net_name scan_en_buffered]
set_dont_touch $buffer
puts "Scan ports: scan_en buffered, driving [llength [get_pins -of_objects [get_nets scan_en_buffered*]]] pins."

# ------------------------------------------------------------------
# scan_mode repeaters
# ------------------------------------------------------------------

# scan_mode selects the reset bypass of every domain and reaches the
# transmit scheduler at the east end, over 3 mm from its port. It is
# held constant in both modes, so no repair buffers it, and unbuffered
# its wire read a slew of 1.3 ns at the slow corner, over the data slew
# limit, which OpenSTA carries on through the gates that it feeds. Each
# far group of loads gets a buffer of its own and a chain of repeaters
# back to the port buffer, at most 800 um apart, in the band of rows
# between the two SRAM rows.
set mode_reach   800.0
set mode_cluster 300.0
set mode_cell    sg13g2_buf_2

set mode_block [ord::get_db_block]
set mode_dbu   [$mode_block getDbUnitsPerMicron]
set mode_core  [$mode_block getCoreArea]

# Band of rows between the SRAM rows, from the macros and their halos
set band_low  [expr { double([$mode_core yMin]) / $mode_dbu }]
set band_high [expr { double([$mode_core yMax]) / $mode_dbu }]
set core_mid  [expr { ($band_low + $band_high) / 2 }]
foreach inst [$mode_block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set low  [expr { double([$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])) / $mode_dbu }]
  set high [expr { double([$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])) / $mode_dbu }]
  if { ($low + $high) / 2 < $core_mid } {
    set band_low [expr { max($band_low, $high + 5.0) }]
  } else {
    set band_high [expr { min($band_high, $low - 5.0) }]
  }
}

proc pin_place { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

set mode_port [[$mode_block findBTerm scan_mode] getBBox]
set port_x [expr { ([$mode_port xMin] + [$mode_port xMax]) / 2.0 / $mode_dbu }]
set port_y [expr { ([$mode_port yMin] + [$mode_port yMax]) / 2.0 / $mode_dbu }]

# Loads in groups, each within the cluster distance of its first pin
set groups {}
foreach pin [get_pins -of_objects [get_nets scan_mode]] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  lassign [pin_place $pin] x y
  set placed 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex $groups $index] first_x first_y pins
    if { abs($x - $first_x) + abs($y - $first_y) <= $mode_cluster } {
      lset groups $index [list $first_x $first_y [concat $pins [list $pin]]]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend groups [list $x $y [list $pin]]
  }
}

set mode_buffers {}
foreach group $groups {
  lassign $group x y pins
  if { abs($x - $port_x) + abs($y - $port_y) <= $mode_reach } {
    continue
  }

  # The group's own buffer, then repeaters towards the port, each in
  # the band of rows
  set buffer [insert_buffer -load_pins $pins -buffer_cell $mode_cell -location [list $x $y] \
                -buffer_name scan_mode_repeater -net_name scan_mode_repeated]
  lappend mode_buffers $buffer
  while { 1 } {
    set distance [expr { hypot($x - $port_x, $y - $port_y) }]
    if { $distance <= $mode_reach } {
      break
    }
    set x [expr { $x + ($port_x - $x) * $mode_reach / $distance }]
    set y [expr { $y + ($port_y - $y) * $mode_reach / $distance }]
    set y [expr { min(max($y, $band_low), $band_high) }]
    set buffer [insert_buffer -load_pins [list [get_full_name $buffer]/A] -buffer_cell $mode_cell \
                  -location [list $x $y] -buffer_name scan_mode_repeater -net_name scan_mode_repeated]
    lappend mode_buffers $buffer
  }
}

set port_x [expr { min(max($port_x, double([$mode_core xMin]) / $mode_dbu), double([$mode_core xMax]) / $mode_dbu) }]
set port_y [expr { min(max($port_y, double([$mode_core yMin]) / $mode_dbu), double([$mode_core yMax]) / $mode_dbu) }]
set buffer [insert_buffer -net scan_mode -buffer_cell $mode_cell -location [list $port_x $port_y] \
              -buffer_name scan_mode_buffer -net_name scan_mode_buffered]
lappend mode_buffers $buffer
set_dont_touch $mode_buffers
puts [format "Scan ports: scan_mode drives %d groups of loads through %d buffers (rows %.0f to %.0f um)." \
        [llength $groups] [llength $mode_buffers] $band_low $band_high]
