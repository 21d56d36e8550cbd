# ------------------------------------------------------------------
# port_hold.tcl
# Port nets and their buffers held in place
# ------------------------------------------------------------------

# Every port net but the clocks stays as placement buffered it, a port
# and its buffer, so that no repair hangs logic on the port side of the
# buffer. The buffers stay beside their pins too, fixed in place,
# because the clock tree step otherwise moved some of them up to 0.6 mm
# towards the logic (run L7).
set port_nets    {}
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  lappend port_nets {*}$net
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
  if { [llength $cells] == 1 && [string match sg13g2_buf_* [get_property $cells ref_name]] } {
    lappend port_buffers $cells
  }
}
set_dont_touch $port_nets
set_dont_touch $port_buffers
foreach cell $port_buffers {
  [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}
puts "Port nets held as buffered: [llength $port_nets], with [llength $port_buffers] port buffers fixed"
