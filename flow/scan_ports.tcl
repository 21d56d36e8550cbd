# ------------------------------------------------------------------
# scan_ports.tcl
# Port buffers on the scan inputs
# ------------------------------------------------------------------

# The functional constraints hold scan_in at 0, and the port buffering
# step passes over inputs under case analysis, so each scan input gets
# its port buffer here. Hold on the paths behind it is left to repair,
# which reads the shift constraints from the clock tree on.
foreach port [get_ports scan_in*] {
  set name  [get_name $port]
  set index [regsub -all {[^0-9]} $name {}]
  set net   [get_name [get_nets -of_objects $port]]

  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_1 \
                -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index]

  # Later repairs would take it out as a cell on a constant net.
  set_dont_touch $buffer
}
puts "Scan ports: [llength [get_ports scan_in*]] inputs buffered."
