# ------------------------------------------------------------------
# check_handoff_sdc.tcl
# Port slack of the stand-alone constraints against the project's
# ------------------------------------------------------------------

# Largest slack difference at a port (ns). Both runs use one timer,
# netlist, extraction and libraries, so only the reference register of
# a budget can differ. The difference of the two registers' arrivals,
# measured in each run, is added to this rounding allowance.
set rounding_ns 0.0001

# Commands and object queries that a stand-alone file may hold
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_load set_driving_cell set_input_transition set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_ideal_network set_logic_zero set_logic_one
}
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list current_design
  all_inputs all_outputs all_clocks all_registers
}

set role   $::env(CHECK_ROLE)
set design $::env(DESIGN_NAME)

# Worst slack (ns) of the paths that the options select, or none
proc worst_slack { options side } {
  set worst none
  foreach end [find_timing_paths {*}$options -path_delay $side -group_path_count 1] {
    set slack [expr { [$end slack] * 1e9 }]
    if { $worst eq "none" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "none" } {
    return none
  }
  format %.6f $worst
}

# Kind, setup slack, hold slack and case value of every port. A clock
# port stands for every path that its clock launches.
proc port_figures { } {
  set sources [dict create]
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict set sources [get_full_name $pin] $clock
    }
  }
  set found [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if { [dict exists $sources $name] } {
      set kind    clock
      set options [list -from [dict get $sources $name]]
    } elseif { [get_property $port direction] eq "input" } {
      set kind    input
      set options [list -from $port]
    } else {
      set kind    output
      set options [list -to $port]
    }
    dict set found $name [dict create kind $kind setup [worst_slack $options max] \
                            hold [worst_slack $options min] value $value]
  }
  return $found
}

# Early and late clock arrival (ns) at a register's clock pin
proc pin_arrivals { pin } {
  set pin [get_pins $pin]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc read_design { } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::design

  # The SPEF still names the antenna diodes, which the netlist leaves out.
  suppress_msg 1648 1650
  read_spef $::env(CHECK_SPEF)
}

# ------------------------------------------------------------------
# Flat block with the project's own constraints
# ------------------------------------------------------------------

if { $role eq "flat" } {
  read_design
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)

  # A load set after the SPEF is timed only once the SPEF is read again.
  read_spef $::env(CHECK_SPEF)
  report_worst_slack -max
  report_worst_slack -min

  # The register that the procedures take for each clock in this corner
  set references [dict create]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      error "[get_name $clock] has no reference register"
    }
    set pin [get_full_name [lindex $words $at+1]]
    dict set references [get_name $clock] [list $pin {*}[pin_arrivals $pin]]
  }

  set output [open $::env(CHECK_FLAT) w]
  puts $output [dict create ports [port_figures] references $references]
  close $output
  exit 0
}

# ------------------------------------------------------------------
# Bare session with the stand-alone constraints
# ------------------------------------------------------------------

set results {}
proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

set input [open $::env(CHECK_FLAT) r]
set flat_run [read $input]
close $input
set flat [dict get $flat_run ports]

# The session must not reach the mean arrival procedures, so no file may
# be sourced from here on.
proc source { args } {
  error "the bare session sources no file, and was asked for [lindex $args end]"
}

# Every command must be a plain SDC command, continuation lines joined
set input [open $::env(CHECK_SDC) r]
set lines [split [read $input] \n]
close $input
set unparsed 0
set command ""
set first 0
for { set i 0 } { $i < [llength $lines] } { incr i } {
  set line [lindex $lines $i]
  if { $command eq "" } {
    set first [expr { $i + 1 }]
  }
  append command $line \n
  if { [string index $line end] eq "\\" || ![info complete $command] } {
    continue
  }
  set text [string trim $command]
  set command ""
  if { $text eq "" || [string index $text 0] eq "#" } {
    continue
  }
  set word [lindex [regexp -inline {^[^\s\[\{;]+} $text] 0]
  set other {}
  foreach { -> query } [regexp -all -inline {\[([A-Za-z_]\w*)} $text] {
    if { $query ni $sdc_queries } {
      lappend other $query
    }
  }
  if { $word ni $sdc_commands || [llength $other] > 0 || [string first ";" $text] >= 0
       || [string first "\{*\}" $text] >= 0 } {
    record "line $first" 0 "not an SDC command: [string range [lindex [split $text \n] 0] 0 70]"
    incr unparsed
  }
}
if { $command ne "" } {
  record "line $first" 0 "incomplete command at the end of the file"
  incr unparsed
}
if { $unparsed == 0 } {
  record "lines" 1 "[llength $lines] lines, every command an SDC command"
}

read_design
set read_error ""
if { [catch { read_sdc $::env(CHECK_SDC) } message] } {
  set read_error $message
}
record "read" [expr { $read_error eq "" }] [expr { $read_error eq "" ? "read_sdc completed" : $read_error }]

set procedures [concat [info procs at_mean_arrival] [info procs mean_clock_arrival] \
              [expr { [namespace exists ::clock_arrival] ? "::clock_arrival" : "" }]]
record "procedures" [expr { [llength $procedures] == 0 }] \
  [expr { [llength $procedures] == 0 ? "no mean arrival procedure in the session" : "the session holds [join $procedures {, }]" }]

# ------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------

set tolerance_ns $rounding_ns

# Verdict and text of one figure
proc compare { flat standalone } {
  if { $flat eq "none" && $standalone eq "none" } {
    return [list 1 none "      -           -         -"]
  }
  if { $flat eq "none" || $standalone eq "none" } {
    return [list 0 none [format "%7s %11s         -" $flat $standalone]]
  }
  set difference [expr { $standalone - $flat }]
  list [expr { abs($difference) <= $::tolerance_ns }] $difference \
    [format "%7.3f %11.3f %+9.4f" $flat $standalone $difference]
}

set rows {}
set worst 0.0
set worst_port ""
if { $read_error eq "" } {
  read_spef $::env(CHECK_SPEF)
  report_worst_slack -max
  report_worst_slack -min
  set standalone [port_figures]

  # Reference registers. The file names one for each clock, the procedures
  # take the one nearest this corner's mean, and the tolerance is the
  # largest difference of their early or late arrivals.
  set file_references [dict create]
  foreach line $lines {
    if { [regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
      dict set file_references $clock [lsort -unique [concat [expr { [dict exists $file_references $clock] ? [dict get $file_references $clock] : {} }] [list $pin]]]
    }
  }
  set texts {}
  set reference_ok 1
  dict for { clock entry } [dict get $flat_run references] {
    lassign $entry flat_pin flat_early flat_late
    if { ![dict exists $file_references $clock] || [llength [dict get $file_references $clock]] != 1 } {
      set reference_ok 0
      lappend texts "$clock: [expr { [dict exists $file_references $clock] ? [llength [dict get $file_references $clock]] : 0 }] reference registers in the file"
      continue
    }
    lassign [pin_arrivals [lindex [dict get $file_references $clock] 0]] early late
    set shift [expr { max(abs($early - $flat_early), abs($late - $flat_late)) }]
    set tolerance_ns [expr { max($tolerance_ns, $rounding_ns + $shift) }]
    lappend texts [format "%s %.4f ns" $clock $shift]
  }
  record "references" $reference_ok "arrival differences [join $texts {, }]"

  foreach name [lsort -dictionary [dict keys $flat]] {
    set figures [dict get $flat $name]
    if { ![dict exists $standalone $name] } {
      lappend rows [list FAIL $name [dict get $figures kind] "missing in the stand-alone run"]
      continue
    }
    set other [dict get $standalone $name]
    set passed 1
    set texts {}
    foreach side { setup hold } {
      lassign [compare [dict get $figures $side] [dict get $other $side]] ok difference text
      set passed [expr { $passed && $ok }]
      lappend texts $text
      if { $difference ne "none" && abs($difference) > abs($worst) } {
        set worst $difference
        set worst_port $name
      }
    }
    set value [dict get $figures value]
    if { $value ne [dict get $other value] } {
      set passed 0
      set value "[dict get $figures value]/[dict get $other value]"
    }
    if { $value eq "X" } {
      set value "-"
    }
    lappend rows [list [expr { $passed ? "PASS" : "FAIL" }] $name [dict get $figures kind] \
                    [format "%s   %s   %s" {*}$texts $value]]
  }
  foreach name [dict keys $standalone] {
    if { ![dict exists $flat $name] } {
      lappend rows [list FAIL $name [dict get $standalone $name kind] "missing in the flat run"]
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
set report [open $::env(CHECK_REPORT) w]
puts $report "[file tail $::env(CHECK_SDC)] in a bare session against the project's constraints (slack in ns)"
puts $report ""
foreach result $results {
  lassign $result name verdict detail
  puts $report [format "%-4s  %-18s %s" $verdict $name $detail]
  incr failed [expr { $verdict eq "FAIL" }]
}
puts $report ""
if { $read_error eq "" } {
  puts $report [format "%-4s  %-18s %-6s %7s %11s %9s   %7s %11s %9s   %s" "" port kind \
                  setup stand-alone diff hold stand-alone diff case]
  foreach row $rows {
    lassign $row verdict name kind detail
    puts $report [format "%-4s  %-18s %-6s %s" $verdict $name $kind $detail]
    incr failed [expr { $verdict eq "FAIL" }]
  }
} else {
  puts $report "Ports not compared, since the constraints were not read"
}
puts $report ""
if { $worst_port eq "" } {
  puts $report [format "No slack difference, tolerance %.4f ns" $tolerance_ns]
} else {
  puts $report [format "Largest difference %+.4f ns at %s, tolerance %.4f ns" $worst $worst_port $tolerance_ns]
}
puts $report "[expr { [llength $results] + [llength $rows] }] checks, $failed failed"
close $report
puts [format "Largest difference %+.4f ns at %s, %d failed" $worst [expr { $worst_port eq "" ? "no port" : $worst_port }] $failed]
if { $failed > 0 } {
  exit 1
}
