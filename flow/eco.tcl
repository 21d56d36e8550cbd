# ------------------------------------------------------------------
# eco.tcl
# Repair on the routed, extracted block in both modes
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_CONFIG_DIR)/modes.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set scenes  { slow fast shift_slow shift_fast }
set setup_margin $::env(ECO_SETUP_MARGIN_NS)
set hold_margin  $::env(ECO_HOLD_MARGIN_NS)

# ------------------------------------------------------------------
# Figures of the routed block
# ------------------------------------------------------------------

proc violators { kind } {
  with_output_to_variable text { report_check_types -$kind -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

proc figures { } {
  set figures [dict create]
  foreach scene $::scenes {
    dict set figures "setup $scene" [worst_slack -max -scene $scene]
    dict set figures "hold $scene"  [worst_slack -min -scene $scene]
  }
  foreach kind { max_slew max_capacitance max_fanout } {
    dict set figures $kind [violators $kind]
  }
  dict set figures cells [llength [$::block getInsts]]
  return $figures
}

# The repairs that the figures ask for: design for broken limits,
# setup or hold for a scene under its margin
proc repairs_needed { figures } {
  set needed {}
  foreach kind { max_slew max_capacitance max_fanout } {
    if { [dict get $figures $kind] > 0 && "design" ni $needed } {
      lappend needed design
    }
  }
  foreach scene $::scenes {
    if { [dict get $figures "setup $scene"] < $::setup_margin && "setup" ni $needed } {
      lappend needed setup
    }
    if { [dict get $figures "hold $scene"] < $::hold_margin && "hold" ni $needed } {
      lappend needed hold
    }
  }
  return $needed
}

# Timing reads the extracted wires only once they pass through a file.
proc extract { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Master, place and orientation of every instance, and the pins on
# every net, so that the nets that a repair touches can be found
proc layout_state { } {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state inst [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# ------------------------------------------------------------------
# Cells that power recovery leaves as they are
# ------------------------------------------------------------------

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers on the crossbar runs, found by walking from each crossbar
# register's output forward and from its data input back through
# buffers only. Repair sized them for slews over 1.3 ns on runs of up
# to 2.6 mm, and slack alone would size them down again.
proc crossbar_repeaters { } {
  set repeaters [dict create]
  foreach inst [$::block getInsts] {
    if { ![string match u_xbar.* [$inst getName]] ||
         ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    set forward [list [[$inst findITerm Q] getNet]]
    while { [llength $forward] > 0 } {
      set net [lindex $forward 0]
      set forward [lrange $forward 1 end]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && [is_buffer $load] && ![dict exists $repeaters [$load getName]] } {
          dict set repeaters [$load getName] $load
          lappend forward [[$load findITerm X] getNet]
        }
      }
    }
    set net [[$inst findITerm D] getNet]
    while { $net ne "NULL" } {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || ![is_buffer $driver] || [dict exists $repeaters [$driver getName]] } {
        break
      }
      dict set repeaters [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict values $repeaters]
}

# Hold buffers and delay cells keep the delay that hold asks of them,
# and clock cells keep the tree's insertion and skew.
proc recovery_kept { } {
  set kept {}
  foreach inst [$::block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match hold* $name] || [string match sg13g2_dlygate* $master] ||
         [string match clkbuf* $name] || [string match *_root_delay* $name] ||
         [string match sg13g2_slgcp* $master] } {
      lappend kept $inst
    }
  }
  return [concat $kept [crossbar_repeaters]]
}

# Legalizes what a round changed and routes its nets again
proc route_changes { start } {
  set block   $::block
  set reports $::reports
  set changed_nets {}
  set changed_cells {}

  # Only new and resized cells are legalized; the rest stand locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start inst $name] &&
         [lindex [dict get $start inst $name] 0] eq [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A net is routed again where its pins changed or one of its cells
  # was swapped, moved or turned.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $start inst $name] || [dict get $start inst $name] ne $now } {
      lappend changed_cells $name
    }
  }
  set touched [dict create]
  foreach name $changed_cells {
    set trimmed [string match *_root_delay* $name]
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ([$net getSigType] eq "SIGNAL" || ($trimmed && [$net getSigType] eq "CLOCK")) } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if { ![dict exists $start net $name] || [dict get $start net $name] ne [lsort $pins] } {
      dict set touched $name $net
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend changed_nets $name
  }

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

  # New wires can break the antenna rule again.
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    incr rounds
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    error "ECO: nets are left unrouted."
  }

  return [list $changed_cells $changed_nets]
}

extract 5_4_eco_routed
set before [figures]
set repairs [repairs_needed $before]

set start [layout_state]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------
# Root delay chain trim
# ------------------------------------------------------------------

# Each clock's mean insertion at the slow corner is brought to the
# nominal insertion by swapping the delay cells of its root chain
# between the short and the long delay cell, which share one footprint.
# The cells stay in place and their nets are routed again. This
# extraction reads each clock's mean a stated offset away from
# sign-off's, so the aim is the nominal plus that clock's offset.
set trim_offsets $::env(ROOT_TRIM_OFFSETS_NS)
set trim_report [open $reports/root_trim.txt w]
puts $trim_report [format "Nominal insertion %.3f ns at the slow corner" $::env(ROOT_TRIM_NOMINAL_NS)]
puts $trim_report [format "%-9s %8s %8s %8s %8s %6s %6s %8s" clock offset aim before after short long step]
foreach clock { core_clk rx_clk ring_clk } {
  set trim_aim [expr { $::env(ROOT_TRIM_NOMINAL_NS) + [dict get $trim_offsets $clock] }]
  set short {}
  set long  {}
  foreach inst [lsort [get_cells ${clock}_root_delay*]] {
    switch [get_property $inst ref_name] {
      sg13g2_dlygate4sd1_1 { lappend short [get_full_name $inst] }
      sg13g2_dlygate4sd2_1 { lappend long  [get_full_name $inst] }
    }
  }
  set before_mean [mean_clock_arrival $clock slow]
  set mean $before_mean
  set step 0.0
  for { set round 0 } { $round < [llength [concat $short $long]] } { incr round } {
    if { $mean < $trim_aim - $step / 2 && [llength $short] > 0 } {
      set name  [lindex $short end]
      set short [lrange $short 0 end-1]
      lappend long $name
      replace_cell $name sg13g2_dlygate4sd2_1
    } elseif { $mean > $trim_aim + $step / 2 && [llength $long] > 0 } {
      set name [lindex $long end]
      set long [lrange $long 0 end-1]
      lappend short $name
      replace_cell $name sg13g2_dlygate4sd1_1
    } else {
      break
    }
    set now  [mean_clock_arrival $clock slow]
    set step [expr { abs($now - $mean) }]
    set mean $now
  }
  puts $trim_report [format "%-9s %+8.3f %8.3f %8.3f %8.3f %6d %6d %8.3f" $clock [dict get $trim_offsets $clock] \
                       $trim_aim $before_mean $mean [llength $short] [llength $long] $step]
  puts [format "ECO: %s root chain trimmed, mean %.3f -> %.3f ns at slow (aim %.3f)" \
          $clock $before_mean $mean $trim_aim]
}
close $trim_report

# ------------------------------------------------------------------
# Repair and power recovery
# ------------------------------------------------------------------

if { [llength $repairs] == 0 } {
  puts "ECO: every scene meets its margins and no limit is broken before recovery."
} else {
  puts "ECO: repairs of $repairs."
}
if { "design" in $repairs } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if { "setup" in $repairs } {
  repair_timing -setup -setup_margin $setup_margin
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $hold_margin
}

# Cells on paths with slack are sized down for power. The guard band
# keeps each path clear of the sign-off extraction, which reads more
# wire capacitance than the layout tool's own. Slews and loads are then
# repaired with a quarter of their limits in hand, and hold once more.
set kept {}
foreach inst [recovery_kept] {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "ECO: power recovery keeps [llength $kept] hold, delay, clock and crossbar cells."
repair_timing -recover_power $::env(ECO_RECOVER_POWER_PCT) -setup_margin $::env(ECO_RECOVERY_GUARD_NS)
foreach inst $kept {
  $inst setDoNotTouch 0
}
repair_design -slew_margin $::env(ECO_RECOVERY_SLEW_MARGIN) -cap_margin $::env(ECO_RECOVERY_CAP_MARGIN)
repair_timing -hold -hold_margin $hold_margin
lassign [route_changes $start] changed_cells changed_nets
puts "ECO: [llength $changed_cells] cells added, resized or moved, [llength $changed_nets] nets routed again."

# A second round repairs what the new routes still break.
extract 5_4_eco_recovered
set repairs [repairs_needed [figures]]
if { [llength $repairs] > 0 } {
  puts "ECO: second round, repairs of $repairs."
  set start [layout_state]
  remove_fillers
  global_route -start_incremental
  if { "design" in $repairs } {
    repair_design -slew_margin $::env(ECO_RECOVERY_SLEW_MARGIN) -cap_margin $::env(ECO_RECOVERY_CAP_MARGIN)
  }
  if { "setup" in $repairs } {
    repair_timing -setup -setup_margin $setup_margin
  }
  if { "hold" in $repairs } {
    repair_timing -hold -hold_margin $hold_margin
  }
  lassign [route_changes $start] more_cells more_nets
  puts "ECO: [llength $more_cells] cells added, resized or moved, [llength $more_nets] nets routed again."
  set changed_cells [lsort -unique [concat $changed_cells $more_cells]]
  set changed_nets  [lsort -unique [concat $changed_nets $more_nets]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

extract 5_4_eco_repaired
set after [figures]

set report [open $reports/eco.txt w]
puts $report [format "%-24s %12s %12s" figure before after]
dict for { name value } $before {
  set format [expr { [string is integer $value] ? "%-24s %12d %12d" : "%-24s %12.3f %12.3f" }]
  puts $report [format $format $name $value [dict get $after $name]]
}
puts $report ""
puts $report "Cells added, resized or moved: [llength $changed_cells]"
puts $report "Nets routed again:             [llength $changed_nets]"
foreach name [lrange [lsort $changed_cells] 0 199] {
  puts $report "  cell $name"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
