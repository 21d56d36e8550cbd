# ------------------------------------------------------------------
# core_tree_late.tcl
# Whole core clock tree later than the nominal insertion
# ------------------------------------------------------------------

# Eight inverters between the core_clk port and its tree, which move
# every core arrival by about 300 ps at the slow corner. The skew is
# unchanged, and the core mean, the insertion against the nominal and
# the bank read group, whose branch hangs from the core root chain and
# arrives up to 0.11 ns early in its band, fail.
set loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
set net core_clk
foreach index { 0 1 2 3 4 5 6 7 } {
  make_instance late_root_inverter$index [get_lib_cells */sg13g2_inv_1]
  make_net late_root$index
  connect_pin $net late_root_inverter$index/A
  connect_pin late_root$index late_root_inverter$index/Y
  set net late_root$index
}
foreach pin $loads {
  disconnect_pin core_clk $pin
  connect_pin $net $pin
}
puts "Clock case: core_clk tree fed through eight inverters from the port."
