# ------------------------------------------------------------------
# reserved_eco.tcl
# Reserved request bits wired from spare gates
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Patch table
# ------------------------------------------------------------------

set spare_masters {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  mux2  sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  buf4  sg13g2_buf_4
}

set gates {}
set moves {}
set table [open $::env(ECO_PATCH_TABLE)]
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [lindex $line 0] eq "move" && [llength $line] == 3 } {
    lappend moves [lrange $line 1 2]
  } elseif { [llength $line] >= 4 && [dict exists $spare_masters [lindex $line 1]] } {
    lassign $line name type output
    set inputs {}
    foreach pair [lrange $line 3 end] {
      if { ![regexp {^(\w+)=(\S+)$} $pair -> pin net] } {
        utl::error FLW 970 "Bad input $pair of patch gate $name."
      }
      lappend inputs $pin $net
    }
    lappend gates [list $name $type $output $inputs]
  } else {
    utl::error FLW 971 "Patch table line not understood: $line"
  }
}
close $table

# Nets of the patch: port:P is the port's own net, buffered:P the net
# behind its input buffer, and any other name a new net.
proc patch_net { name } {
  set block $::block
  if { [regexp {^port:(.+)$} $name -> port] } {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 972 "No net on port $port."
    }
    return [$bterm getNet]
  }
  if { [regexp {^buffered:(.+)$} $name -> port] } {
    set loads [[patch_net port:$port] getITerms]
    set buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
    if { $buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      utl::error FLW 973 "Port $port does not drive one input buffer."
    }
    return [[$buffer findITerm X] getNet]
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Place of the driver of a net that the layout already has
proc driver_place { net } {
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  utl::error FLW 974 "Net [$net getName] has no driver."
}

# ------------------------------------------------------------------
# Choice of spares
# ------------------------------------------------------------------

proc output_pin { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] eq "OUTPUT" } {
      return [$mterm getName]
    }
  }
}

# Free spares by type, in name order. A spare is free while its
# output is open.
set free [dict create]
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getInsts]] {
  set name [$inst getName]
  if { ![regexp {^spare_c\d+_r\d+_([a-z0-9]+)_\d+$} $name -> member] } {
    continue
  }
  set master [[$inst getMaster] getName]
  dict for { type type_master } $spare_masters {
    if { $master eq $type_master && [[$inst findITerm [output_pin $inst]] getNet] eq "NULL" } {
      dict lappend free $type $inst
    }
  }
}

# Each gate takes the free spare of its type nearest the mean place of
# what it joins that is already known: the drivers that the layout has,
# the chosen gates that it drives, and the intake loads that it takes
# over. The gates are chosen from the intake back to the pins, so that
# every gate has a known neighbour, the logic gathers beside the intake,
# and the port buffers drive the long runs from the pins. Chosen from the
# pins forward, the two-input gates drove those runs (run E11).
set chosen [dict create]
set move_loads [dict create]
foreach move $moves {
  lassign $move from to
  set places {}
  foreach iterm [[patch_net $from] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend places [centre [[$iterm getInst] getBBox]]
    }
  }
  dict set move_loads $to $places
}

foreach gate [lreverse $gates] {
  lassign $gate name type output inputs
  set places {}
  foreach { pin net } $inputs {
    if { [regexp {^(port|buffered):} $net] } {
      lappend places [driver_place [patch_net $net]]
    }
  }
  foreach other $gates {
    if { [dict exists $chosen [lindex $other 0]] && $output in [dict values [lindex $other 3]] } {
      lappend places [centre [[dict get $chosen [lindex $other 0]] getBBox]]
    }
  }
  if { [dict exists $move_loads $output] } {
    lappend places {*}[dict get $move_loads $output]
  }
  if { [llength $places] == 0 } {
    utl::error FLW 975 "Patch gate $name joins nothing placed."
  }
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr { $x + [lindex $place 0] }]
    set y [expr { $y + [lindex $place 1] }]
  }
  set x [expr { $x / [llength $places] }]
  set y [expr { $y / [llength $places] }]

  set best ""
  set best_distance 0.0
  foreach inst [dict get $free $type] {
    lassign [centre [$inst getBBox]] spare_x spare_y
    set distance [expr { hypot($spare_x - $x, $spare_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 976 "No free spare $type for patch gate $name."
  }
  dict set chosen $name $best
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
}

set dbu [$block getDbUnitsPerMicron]
set spare_table [open $reports/reserved_eco_spares.txt w]
puts $spare_table "# Spare gates of the reserved request bits, written by flow/reserved_eco.tcl"
puts $spare_table [format "# %-12s %-6s %-24s %9s %9s" gate type spare x_um y_um]
foreach gate $gates {
  lassign $gate name type
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  puts $spare_table [format "%-14s %-6s %-24s %9.2f %9.2f" $name $type [$inst getName] \
                       [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $spare_table

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The spares and their ties are held against repair, and the port nets
# as buffered, so the holds are lifted for the edit and set again.
set touched [dict create]
proc reconnect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

foreach move $moves {
  lassign $move from to
  set target [patch_net $to]
  foreach iterm [[patch_net $from] getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      reconnect $iterm $target
      puts "Moved [$inst getName]/[[$iterm getMTerm] getName] from $from to $to."
    }
  }
}

foreach gate $gates {
  lassign $gate name type output inputs
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach { pin net } $inputs {
    reconnect [$inst findITerm $pin] [patch_net $net]
  }
  reconnect [$inst findITerm [output_pin $inst]] [patch_net $output]
  $inst setDoNotTouch 1
}

# Every net that gained or lost a pin is routed again from nothing.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
foreach net [dict values $touched] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts "Patch: [llength $gates] spare gates, [llength $moves] moved nets, [dict size $touched] nets to route."

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Antenna faults are mended by the global router's layer changes alone,
# since a diode would be a new cell.
global_route -end_incremental -congestion_report_file $reports/reserved_eco_congestion.rpt
detailed_route -output_drc $reports/reserved_eco_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/reserved_eco_antennas.log]

# ------------------------------------------------------------------
# Paths from the ping pins
# ------------------------------------------------------------------

# The layout tool's own extraction, both modes at both corners; sign-off
# reads them again on its own.
source $::env(FLOW_CONFIG_DIR)/modes.tcl
set spef $::env(RESULTS_DIR)/6_0_reserved_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Worst slack of the paths from the given ports in one scene
proc path_slack { ports delay scene } {
  set paths [find_timing_paths -from $ports -path_delay $delay -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 977 "No $delay path from the ping pins in scene $scene."
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# The reserved bits and the length bits that the patch clears
set new_ports {}
for { set bit 17 } { $bit <= 31 } { incr bit } {
  lappend new_ports [get_ports "ping_data\[$bit\]"]
}

set report [open $reports/reserved_eco.txt w]
puts $report "Spare gates used:   [llength $gates]"
puts $report "Intake loads moved: [llength $moves]"
puts $report "Nets routed again:  [dict size $touched]"
puts $report "Antenna faults:     $antenna_nets"
puts $report ""
puts $report "Paths from ping_data\[31:17\]"
puts $report [format "%-12s %10s %10s" scene setup_ns hold_ns]
foreach scene { slow fast shift_slow shift_fast } {
  puts $report [format "%-12s %10s %10s" $scene \
                  [path_slack $new_ports max $scene] [path_slack $new_ports min $scene]]
}
close $report
report_checks -from $new_ports -path_delay max -scenes slow -fields {slew capacitance} -digits 3 \
  > $reports/reserved_eco_setup.rpt
report_checks -from $new_ports -path_delay min -scenes fast -fields {slew capacitance} -digits 3 \
  > $reports/reserved_eco_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
