# ------------------------------------------------------------------
# place_check.tcl
# Constraint, macro and supply checks after global placement
# ------------------------------------------------------------------

set reports $::env(REPORT_DIR)
file mkdir $reports

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------

# The queries are wrapped while the constraints are read, so that each
# one that finds no object is counted. Queries given -quiet may be
# empty by intent.
set empty_queries {}
foreach query { get_ports get_pins get_cells get_nets get_clocks } {
  rename $query plain_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [list plain_QUERY {*}$args]]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FUNC_SDC)
foreach query { get_ports get_pins get_cells get_nets get_clocks } {
  rename $query {}
  rename plain_$query $query
}
if { [llength $empty_queries] > 0 } {
  lappend failures "[llength $empty_queries] constraint queries match nothing: [lrange $empty_queries 0 9]"
}

# ------------------------------------------------------------------
# Unconstrained endpoints and clocks
# ------------------------------------------------------------------

# The check writes nothing when every endpoint is timed, every
# register is clocked and no loop is left uncut.
set setup_file $reports/place_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_file
if { [file size $setup_file] > 0 } {
  lappend failures "check_setup found unconstrained endpoints or unclocked registers, see [file tail $setup_file]"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach { other other_box } $boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
         [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -floorplanning -error_file $reports/place_check_$net.rpt } message] } {
    lappend failures "supply net $net is not connected throughout: $message"
  }
}

# The placed layout goes on as DEF, which the open tools read, and as
# a netlist. The equivalence check gets a copy without the scan
# outputs, since it compares functional operation alone.
write_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST_FILE)

# ------------------------------------------------------------------
# Placed timing at the slow corner
# ------------------------------------------------------------------

# The placer leaves the nets over the fan-out limit unbuffered, which
# the placement repair buffers next, so the timing is read with that
# repair made in this session alone. The DEF and netlists above are
# written before it.
set placed [llength [$block getInsts]]
repair_design
estimate_parasitics -placement

set timing $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/place_timing_ends.rpt
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set summary [open $reports/place_check.txt w]
puts $summary [format "%-28s %.3f" "Worst setup slack (ns)" $worst]
puts $summary [format "%-28s %.3f" "Total negative slack (ns)" $total]
puts $summary [format "%-28s %d" "Placed instances" $placed]
if { [llength $failures] == 0 } {
  puts $summary "Checks after global placement: PASS"
} else {
  puts $summary "Checks after global placement: FAIL"
  foreach failure $failures {
    puts $summary "  $failure"
  }
}
close $summary

if { [llength $failures] > 0 } {
  exit 1
}
