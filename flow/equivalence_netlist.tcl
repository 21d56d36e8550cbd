# ------------------------------------------------------------------
# equivalence_netlist.tcl
# Routed netlist for the equivalence check
# ------------------------------------------------------------------

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Masters with no signal pin carry no logic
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

# The check compares functional operation, so the scan outputs go.
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    # The flow holds the port nets as buffered.
    set net [$bterm getNet]
    if { $net ne "NULL" } {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST_FILE)
