# ------------------------------------------------------------------
# netlists.tcl
# Timing and LVS netlists of the routed block
# ------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Masters with no signal pin (fill and the like) carry no timing
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 && [$master getName] ni $physical } {
    lappend physical [$master getName]
  }
}
puts "Physical cells left out of the timing netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_TIMING_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
