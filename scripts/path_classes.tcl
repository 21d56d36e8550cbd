# ------------------------------------------------------------------
# path_classes.tcl
# Worst setup slack of each core path class
# ------------------------------------------------------------------

# A placed database is timed on placement estimates with ideal clocks,
# a routed netlist on its extracted parasitics with the built tree.
# Global placement leaves the nets over the fan-out limit unbuffered,
# so they get the placement repair's buffering in this session alone,
# as in the placement check.
foreach lib $::env(PATHS_LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(PATHS_ODB)] } {
  read_db $::env(PATHS_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(PATHS_SDC)
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  set source "[file tail $::env(PATHS_ODB)], placement estimates"
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design $::env(DESIGN_NAME)
  suppress_msg 1648 1650
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set source "[file tail $::env(PATHS_NETLIST)], [file tail $::env(PATHS_SPEF)]"
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Each class: name, then -from and -to objects, either of which may be
# empty for any start or end.
set lanes      [get_cells -quiet {g_lane*.u_lane.*}]
set lane_loop  [get_cells -quiet {g_lane*.u_lane.phase[* g_lane*.u_lane.delay[*}]
set captures   [get_cells -quiet {u_xbar.capture_data*}]
set bank_side  [get_cells -quiet {u_xbar.bank_addr* u_xbar.bank_re*}]
set lane_reads [get_cells -quiet {g_lane*.u_lane.read_addr* g_lane*.u_lane.read_bank*}]
set vectors    [get_cells -quiet {u_scheduler.g_sector*}]
set scheduler  [get_cells -quiet {u_scheduler.*}]

proc sram_inputs { pattern } {
  return [get_pins -quiet -of_objects [get_cells $pattern] -filter "direction == input"]
}

set classes [list \
  "bank read to capture"        [get_cells {u_bank_*.u_sram}]          $captures \
  "crossbar out"                $lane_reads                            $bank_side \
  "crossbar back"               $captures                              $lanes \
  "bank 0 inputs"               {}                                     [sram_inputs u_bank_0.u_sram] \
  "bank 1 inputs"               {}                                     [sram_inputs u_bank_1.u_sram] \
  "bank 2 inputs"               {}                                     [sram_inputs u_bank_2.u_sram] \
  "bank 3 inputs"               {}                                     [sram_inputs u_bank_3.u_sram] \
  "table A inputs"              {}                                     [sram_inputs u_table_a.u_sram] \
  "table B inputs"              {}                                     [sram_inputs u_table_b.u_sram] \
  "filter state inputs"         {}                                     [sram_inputs u_filter.u_state.u_sram] \
  "beam FIFO inputs"            {}                                     [sram_inputs u_beam_out.u_fifo.u_sram] \
  "table reads"                 [get_cells {u_table_*.u_sram}]         {} \
  "filter state read"           [get_cells u_filter.u_state.u_sram]    {} \
  "beam FIFO read"              [get_cells u_beam_out.u_fifo.u_sram]   {} \
  "phase accumulators"          $lane_loop                             $lane_loop \
  "lanes, other"                $lanes                                 $lanes \
  "filter"                      [get_cells {u_filter.* u_merge.*}]     [get_cells {u_filter.* u_merge.*}] \
  "test and book"               $scheduler                             $vectors \
  "scheduler, other"            $scheduler                             $scheduler \
  "ping intake"                 [get_ports {ping_valid ping_data[*]}]  {} \
  "beam outputs"                {}                                     [get_ports {beam_valid beam_first beam_data[*]}] \
  "beam_ready"                  [get_ports beam_ready]                 {} \
  "sector fires and ping_ready" {}                                     [get_ports {sector_fire[*] ping_ready}] \
  "whole block"                 {}                                     {} \
]

# ------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------

set report [open $::env(PATHS_REPORT) w]
puts $report "Worst setup slack by path class, core_clk [get_property [get_clocks core_clk] period] ns, $source"
puts $report ""
set row "%-28s %9s  %s"
puts $report [format $row class "slack" "worst path"]
set failed 0
foreach { name from to } $classes {
  set options [list -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $from] > 0 } {
    lappend options -from $from
  }
  if { [llength $to] > 0 } {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if { [llength $paths] == 0 } {
    puts $report [format $row $name "none" "no timed path"]
    incr failed
    continue
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if { [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $report [format $row $name [format %.3f [get_property $path slack]] "$start -> $end"]
}
close $report
if { $failed > 0 } {
  puts "$failed classes have no timed path"
  exit 1
}
