# ------------------------------------------------------------------
# cts.tcl
# Clock insertion, constraints on the tree, timing repair
# ------------------------------------------------------------------

# Mean insertion of a clock's registers at the slow corner. The port
# budgets count from this same mean.
proc slow_insertion { clock } {
  return [mean_clock_arrival $clock slow]
}

# Buffers go in at the clock port, ahead of the built tree, until the
# mean insertion lies within half a buffer of the target. Every sink
# of the clock moves alike, so the tree's own skew stays as built.
proc pad_clock_root { clock target cell } {
  set port_net [get_name [get_nets -of_objects [get_ports $clock]]]
  set before   [slow_insertion $clock]
  set insertion $before
  set count 0
  set step 0.0
  while { $count < 64 } {
    if { $count > 0 } {
      set step [expr { ($insertion - $before) / $count }]
      if { $insertion + $step / 2 > $target } {
        break
      }
    } elseif { $insertion >= $target } {
      break
    }
    insert_buffer -net $port_net -buffer_cell $cell \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root
    incr count
    detailed_placement
    estimate_parasitics -placement
    set insertion [slow_insertion $clock]
  }
  puts [format "Clock root %-9s %2d x %s, insertion %.3f -> %.3f ns (target %.3f)" \
          $clock $count $cell $before $insertion $target]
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

# The core tree is delayed at its root to the planned insertion. The
# rx and ring trees follow the core's mean, because in scan shift the
# three clocks are driven in phase and every path between them is
# timed for hold.
set root_cell sg13g2_buf_2
pad_clock_root core_clk $::env(CLOCK_INSERTION_NS) $root_cell
set core_insertion [slow_insertion core_clk]
pad_clock_root rx_clk   $core_insertion $root_cell
pad_clock_root ring_clk $core_insertion $root_cell

# The budgets move with the new means.
source $::env(BLOCK_SDC)
estimate_parasitics -placement
report_insertion $::env(REPORTS_DIR)/cts_insertion.rpt

# ------------------------------------------------------------------
# Timing repair in both modes at both corners
# ------------------------------------------------------------------

source $::env(FLOW_CONFIG_DIR)/modes.tcl
estimate_parasitics -placement

# Every port net stays as placement buffered it, a port and its buffer,
# so that no repair hangs logic on the port side of the buffer.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend port_nets {*}[get_nets -quiet -of_objects $port]
}
set_dont_touch $port_nets
puts "Port nets held as buffered: [llength $port_nets]"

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
