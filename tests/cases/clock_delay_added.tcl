# ------------------------------------------------------------------
# clock_delay_added.tcl
# Clock tree edits that the schedule check must reject
# ------------------------------------------------------------------

proc load_pins { net } {
  return [get_pins -of_objects [get_nets $net] -filter "direction == input"]
}

# Clock pin of a register, found by its name up to synthesis's suffix
proc register_clock_pin { name } {
  foreach pin [all_registers -clock_pins] {
    if { [string first "$name\$" [get_full_name $pin]] == 0 } {
      return $pin
    }
  }
  error "no register $name"
}

# A delay cell ahead of the registers on one core leaf net, which puts
# them about 0.6 ns after the rest of the core tree
set leaf [get_name [get_nets -of_objects [register_clock_pin {g_lane[0].u_lane.acc_i[0]}]]]
make_instance late_leaf_delay [get_lib_cells */sg13g2_dlygate4sd3_1]
make_net late_leaf
foreach pin [load_pins $leaf] {
  disconnect_pin $leaf $pin
  connect_pin late_leaf $pin
}
connect_pin $leaf     late_leaf_delay/A
connect_pin late_leaf late_leaf_delay/X

# A delay cell ahead of the clock pin of one ring register, which puts
# it about 0.6 ns late while the ring mean moves by about 2 ps
set ring_pin  [register_clock_pin u_ring.out_valid]
set ring_leaf [get_name [get_nets -of_objects $ring_pin]]
make_instance late_ring_delay [get_lib_cells */sg13g2_dlygate4sd3_1]
make_net late_ring
disconnect_pin $ring_leaf $ring_pin
connect_pin late_ring $ring_pin
connect_pin $ring_leaf late_ring_delay/A
connect_pin late_ring  late_ring_delay/X

# The rx tree taken off its root delay chain, as if the chain had not
# been built, which leaves rx_clk well ahead of the core insertion
set net rx_clk
while { [llength [set chain [get_cells -quiet -of_objects [load_pins $net] -filter "name =~ rx_clk_root_delay*"]]] } {
  set net [get_name [get_nets -of_objects [get_pins -of_objects $chain -filter "direction == output"]]]
}
foreach pin [load_pins $net] {
  disconnect_pin $net $pin
  connect_pin rx_clk $pin
}
puts "Clock case: [llength [load_pins late_leaf]] core registers and one ring register behind a delay cell,\
      rx tree fed from $net's loads at the port."
