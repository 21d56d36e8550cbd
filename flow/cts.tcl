# ------------------------------------------------------------------
# cts.tcl
# Clock insertion, constraints on the tree, timing repair
# ------------------------------------------------------------------

# Mean insertion of a clock's registers at the slow corner. The port
# budgets count from this same mean.
proc slow_insertion { clock } {
  return [mean_clock_arrival $clock slow]
}

# A chain of cells goes in at the clock port, ahead of the built tree,
# each given as a count and a cell, the first nearest the tree's root.
# Every sink of the clock moves alike, so the tree's own skew stays as
# built.
proc pad_clock_root { clock chain } {
  set port_net [get_name [get_nets -of_objects [get_ports $clock]]]
  set before   [slow_insertion $clock]
  foreach entry $chain {
    lassign [split $entry :] count cell
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -net $port_net -buffer_cell $cell \
        -buffer_name ${clock}_root_delay -net_name ${clock}_root
      detailed_placement
    }
  }
  estimate_parasitics -placement
  puts [format "Clock root %-9s %s, insertion %.3f -> %.3f ns" $clock $chain $before [slow_insertion $clock]]
}

# Arrival of the rising clock edge at each scan flop of a clock, midway
# between early and late, at one corner
proc flop_arrivals { clock corner } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { ![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]] } {
      continue
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      lappend arrivals [expr { ($early + $late) / 2 }]
    }
  }
  return $arrivals
}

proc report_insertion { file } {
  set report [open $file w]
  puts $report [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner flops mean min max skew]
  foreach clock { core_clk rx_clk ring_clk } {
    foreach corner { slow fast } {
      set arrivals [flop_arrivals $clock $corner]
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $arrivals] \
                      [mean_clock_arrival $clock $corner] $low $high [expr { $high - $low }]]
    }
  }

  # SRAM clock pins, late arrival at the slow corner
  puts $report ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -quiet [list [$inst getName]/A_CLK [$inst getName]/B_CLK]] {
        puts $report [format "%-36s %8.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
  close $report
  report_clock_skew -setup -corner slow -digits 3 >> $file
}

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Read again with the tree in place, so that clocks are propagated and
# every port delay counts from its clock's mean register arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
report_insertion $::env(REPORTS_DIR)/cts_insertion_tree.rpt

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------

# Each tree is delayed at its root towards the nominal insertion, to
# which the chip balances its clocks, and the routed repair stage trims
# each chain to it. The three means lie close together, because in scan
# shift the three clocks are driven in phase and every path between
# them is timed for hold. Delay cells take most of the chain, since
# their delay falls further from the slow corner to the fast one than a
# buffer's.
set root_cell sg13g2_buf_2
pad_clock_root core_clk $::env(CORE_ROOT_CHAIN)
# ------------------------------------------------------------------
# Bank read offset group
# ------------------------------------------------------------------

# Nets of a clock's root delay chain, from the port to the tree's root
proc root_chain_nets { clock } {
  set net  [get_nets -of_objects [get_ports $clock]]
  set nets [list $net]
  while { 1 } {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if { [string match ${clock}_root_delay* $inst] } {
        set next [get_nets -of_objects [get_pins $inst/X]]
      }
    }
    if { $next eq "" } {
      return $nets
    }
    lappend nets $next
    set net $next
  }
}

proc mean_pin_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# The 512-word bank reads take most of the period at the slow corner,
# so the four B_CLK pins run ahead of the nominal insertion on a branch
# of their own: a tap buffer on the core root delay chain and a leaf
# buffer beside each bank. Hung on the tree's leaves or on the root
# chain itself, earlier SRAM clocks overloaded a top buffer or delayed
# the whole tree. The tap starts at the chain's end and steps back
# towards the port until the group's mean arrival is no later than its
# schedule plus half a step.
set block          [ord::get_db_block]
set group_target   $::env(BANK_READ_CLOCK_NS)
set group_pins     [get_pins {u_bank_*.u_sram/B_CLK}]
set chain_nets     [root_chain_nets core_clk]
set tap_master     [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master    [[ord::get_db] findMaster sg13g2_buf_8]
set tap_net        [odb::dbNet_create $block bank_read_clk]
set tap            [odb::dbInst_create $block $tap_master bank_read_clk_tap]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net

foreach pin $group_pins {
  set macro  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm  [$macro findITerm B_CLK]
  set index  [string index [$macro getName] 7]
  set leaf   [odb::dbInst_create $block $leaf_master bank_read_clk_leaf_$index]
  set net    [odb::dbNet_create $block bank_read_clk_$index]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$leaf findITerm X] connect $net
  [$leaf findITerm A] connect $tap_net
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  $leaf setLocation [$pin_box xMin] [expr { [$macro_box yMax] + 10 * [$block getDbUnitsPerMicron] }]
  $leaf setPlacementStatus PLACED
}

set tap_input [$tap findITerm A]

proc place_tap { tap chain_net } {
  set output [$chain_net getFirstOutput]
  if { $output ne "NULL" } {
    $tap setLocation {*}[[$output getInst] getLocation]
  }
  $tap setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}

# From the chain's end back towards the port, until the mean is no
# later than the schedule plus half the last step
set tap_index [llength $chain_nets]
set previous  {}
while { $tap_index > 0 } {
  incr tap_index -1
  set chain_net [$block findNet [get_full_name [lindex $chain_nets $tap_index]]]
  $tap_input disconnect
  $tap_input connect $chain_net
  place_tap $tap $chain_net
  set group_mean [mean_pin_arrival $group_pins]
  puts [format "Bank read group tapped at chain net %d of %d: mean %.3f ns (schedule %.3f)" \
          $tap_index [llength $chain_nets] $group_mean $group_target]
  set half_step [expr { $previous eq "" ? 0.0 : ($previous - $group_mean) / 2 }]
  if { $group_mean <= $group_target + $half_step } {
    break
  }
  set previous $group_mean
}

# Tapped at the chain's end and still early, the branch takes delay
# buffers ahead of its tap, as the root chain does.
set pads 0
set before $group_mean
while { $pads < 32 } {
  if { $pads > 0 } {
    set step [expr { ($group_mean - $before) / $pads }]
    if { $group_mean + $step / 2 > $group_target } {
      break
    }
  } elseif { $group_mean >= $group_target } {
    break
  }
  insert_buffer -load_pins [get_pins bank_read_clk_tap/A] -buffer_cell $root_cell \
    -buffer_name bank_read_clk_delay -net_name bank_read_clk_pad
  incr pads
  detailed_placement
  estimate_parasitics -placement
  set group_mean [mean_pin_arrival $group_pins]
}
puts [format "Bank read group: %d delay buffers ahead of the tap, mean %.3f ns (schedule %.3f)" \
        $pads $group_mean $group_target]
foreach pin $group_pins {
  puts [format "  %-26s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
global_connect

# The tap loads the chain, so the core mean is read again.
puts [format "Core mean insertion after the tap: %.3f ns" [slow_insertion core_clk]]

pad_clock_root rx_clk   $::env(RX_ROOT_CHAIN)
pad_clock_root ring_clk $::env(RING_ROOT_CHAIN)

# The budgets move with the new means.
source $::env(BLOCK_SDC)
estimate_parasitics -placement
report_insertion $::env(REPORTS_DIR)/cts_insertion.rpt

# ------------------------------------------------------------------
# Timing repair in both modes at both corners
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/modes.tcl
estimate_parasitics -placement


if { [info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne "" } {
  source $::env(PNR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
report_insertion $reports/cts_insertion_repaired.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt

set summary [open $reports/cts_summary.txt w]
foreach scene { slow fast shift_slow shift_fast } {
  puts $summary [format "%-40s %8.3f" "Setup worst slack, $scene (ns)" [worst_slack -max -scene $scene]]
  puts $summary [format "%-40s %8.3f" "Hold worst slack, $scene (ns)" [worst_slack -min -scene $scene]]
}
puts $summary [format "%-40s %8.3f" "Setup total negative slack (ns)" [total_negative_slack -max]]
puts $summary [format "%-40s %8.3f" "Hold total negative slack (ns)" [total_negative_slack -min]]
close $summary
