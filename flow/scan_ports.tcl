# ------------------------------------------------------------------
# scan_ports.tcl
# Buffers and hold delay at the scan inputs
# ------------------------------------------------------------------

# The functional constraints hold scan_in at 0, so no repair sees
# these ports: they get no port buffer, and their paths to the first
# flops of the chains, which the shift mode times for hold, get no
# hold repair. Each port is given a buffer followed by a delay cell,
# which shift's 16 ns input budget easily carries.
set block [ord::get_db_block]
foreach port [get_ports scan_in*] {
  set name  [get_name $port]
  set index [regsub -all {[^0-9]} $name {}]
  set net   [get_name [get_nets -of_objects $port]]

  set delay  [insert_buffer -net $net -buffer_cell sg13g2_dlygate4sd3_1 \
                -buffer_name scan_in_delay_$index -net_name scan_in_delayed_$index]
  set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_1 \
                -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index]

  # Later repairs would take both out as cells on a constant net.
  set_dont_touch [list $delay $buffer]
}
puts "Scan ports: [llength [get_ports scan_in*]] inputs buffered and delayed."
