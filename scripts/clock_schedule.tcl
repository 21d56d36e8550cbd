# ------------------------------------------------------------------
# clock_schedule.tcl
# Routed clock arrivals against the skew schedule
# ------------------------------------------------------------------

# Schedule
set nominal_insertion 2.700
set offset_range      0.800
set arrival_tolerance 0.120
set unscheduled_skew  0.600

# Each clock's mean insertion at the slow corner lies this close to the
# nominal insertion, which the chip balances against. The fast means are
# recorded beside them.
set mean_clocks         { core_clk rx_clk ring_clk }
set reference_tolerance 0.050

# Registers without an offset in each domain, all due at the nominal
# insertion
set domains {
  core  core_clk  "registers without an offset, at the nominal insertion"
  rx    rx_clk    "built to the core insertion for hold between domains in shift"
  ring  ring_clk  "built to the core insertion for hold between domains in shift"
}

# Clocks whose every register arrival, not only the mean, must lie
# within the tolerance of the nominal insertion, because the ring
# node's registers launch into core and rx registers that are timed for
# hold in the shift mode. rx_clk is not held so, since its bank write
# clocks (A_CLK) arrive up to 0.32 ns before the nominal insertion.
set held_clocks { ring_clk }

# Offset groups of core_clk: name, clock pin patterns, scheduled
# arrival (ns) and reason. The bank read clocks run 0.4 ns early on a
# branch of their own, because the 512-word reads keep less than 0.2 ns
# of setup at 7.692 ns with the banks clocked at the nominal insertion.
set offset_groups {
  bank_read  {u_bank_*.u_sram/B_CLK}  2.300  "bank read access room at the slow corner"
}

# ------------------------------------------------------------------
# Extracted layout at one corner
# ------------------------------------------------------------------

# The schedule is checked at the slow corner. A run at the fast corner
# only writes its group figures, which the slow run adds to the
# schedule.
set role [expr { [info exists ::env(SCHEDULE_ROLE)] ? $::env(SCHEDULE_ROLE) : "check" }]
set libs [expr { [info exists ::env(SCHEDULE_LIB_FILES)] ? $::env(SCHEDULE_LIB_FILES) : $::env(SLOW_LIB_FILES) }]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(SCHEDULE_NETLIST)
link_design $::env(DESIGN_NAME)

# A case under tests/cases may change the netlist or the schedule.
if { [info exists ::env(SCHEDULE_CASE)] && $::env(SCHEDULE_CASE) ne "" } {
  source $::env(SCHEDULE_CASE)
}

# The SPEF still names the antenna diodes, which the netlist leaves out.
suppress_msg 1648 1650
read_spef $::env(SCHEDULE_SPEF)

set ::clock_tree_built 1
source $::env(SCHEDULE_SDC)

# ------------------------------------------------------------------
# Arrival at every register clock pin
# ------------------------------------------------------------------

# Arrival of the rising clock edge, midway between the early and late
# times that the derates split. The SRAM clock pins count as registers,
# unlike in the port budgets' mean. The two ports of a bank run on
# different clocks, so each pin is filed under the clock that reaches it.
set arrivals [dict create]
set macro_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if { [llength $found] != 4 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lassign $found -> clock early late
  set arrival [expr { ($early + $late) / 2.0 }]
  dict set arrivals $clock [get_full_name $pin] $arrival
  if { [get_property [get_cells -of_objects $pin] is_memory] } {
    lappend macro_pins [list [get_full_name $pin] $clock $arrival]
  }
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# Each group: clock, scheduled arrival, reason and its pins' arrivals.
set groups [dict create]
set domain_of [dict create]
foreach { name clock reason } $domains {
  dict set domain_of $clock $name
  dict set groups $name [dict create clock $clock scheduled $nominal_insertion reason $reason arrivals {}]
}
foreach { name patterns scheduled reason } $offset_groups {
  dict set groups $name [dict create clock core_clk scheduled $scheduled reason $reason arrivals {}]
}

dict for { clock pins } $arrivals {
  dict for { pin arrival } $pins {
    set group [dict get $domain_of $clock]
    foreach { name patterns scheduled reason } $offset_groups {
      foreach pattern $patterns {
        if { $clock eq "core_clk" && [string match $pattern $pin] } {
          set group $name
        }
      }
    }
    dict set groups $group arrivals $pin $arrival
  }
}

proc summary { times } {
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc off_schedule { pins scheduled } {
  set off {}
  dict for { pin arrival } $pins {
    if { abs($arrival - $scheduled) > $::arrival_tolerance } {
      lappend off [format "%s %.3f" $pin $arrival]
    }
  }
  return $off
}

proc group_figures { group } {
  set times [dict values [dict get $group arrivals]]
  if { [llength $times] == 0 } {
    return {- - -}
  }
  return [lmap value [summary $times] { format %.3f $value }]
}

if { $role eq "figures" } {
  set output [open $::env(SCHEDULE_FIGURES) w]
  dict for { name group } $groups {
    puts $output [list $name [dict size [dict get $group arrivals]] {*}[group_figures $group]]
  }
  close $output
  if { [llength $unclocked] > 0 } {
    puts "[llength $unclocked] register clock pins without exactly one rising clock arrival"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set results {}
proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

record "register clock pins" [expr { [llength $unclocked] == 0 }] \
  [string trim "[llength $unclocked] without exactly one rising clock arrival [lrange $unclocked 0 3]"]

# The specification's +-120 ps is the tolerance of each routed arrival
# of an offset group against its schedule. Holding each domain's mean
# to it as well is this check's own use of that figure, since the core
# registers about the mean are judged by the 0.6 ns skew and those of
# the held clocks each by the tolerance.
foreach { name clock reason } $domains {
  set times [dict values [dict get $groups $name arrivals]]
  if { [llength $times] == 0 } {
    record "$clock mean" 0 "no register clock pins"
    if { $clock in $held_clocks } {
      record "$clock arrivals" 0 "no register clock pins"
    }
    continue
  }
  lassign [summary $times] mean low high
  record "$clock mean" [expr { abs($mean - $nominal_insertion) <= $arrival_tolerance }] \
    [format "%.3f ns over %d pins, schedule %.3f +- %.3f" $mean [llength $times] $nominal_insertion $arrival_tolerance]
  if { $clock eq "core_clk" } {
    record "core_clk skew" [expr { $high - $low <= $unscheduled_skew }] \
      [format "%.3f ns (%.3f to %.3f), at most %.3f" [expr { $high - $low }] $low $high $unscheduled_skew]
  }
  if { $clock in $held_clocks } {
    set off [off_schedule [dict get $groups $name arrivals] $nominal_insertion]
    record "$clock arrivals" [expr { [llength $off] == 0 }] \
      [string trim [format "%d of %d pins beyond %.3f +- %.3f ns (%.3f to %.3f) %s" [llength $off] [llength $times] \
                      $nominal_insertion $arrival_tolerance $low $high [lrange $off 0 3]]]
  }
}

foreach { name patterns scheduled reason } $offset_groups {
  record "$name offset" [expr { abs($scheduled - $nominal_insertion) <= $offset_range }] \
    [format "scheduled %.3f ns, within %.3f +- %.3f" $scheduled $nominal_insertion $offset_range]
  set pins [dict get $groups $name arrivals]
  if { [dict size $pins] == 0 } {
    record "$name arrivals" 0 "no register clock pin matches $patterns"
    continue
  }
  set off [off_schedule $pins $scheduled]
  record "$name arrivals" [expr { [llength $off] == 0 }] \
    [format "%d of %d pins beyond %.3f +- %.3f ns %s" [llength $off] [dict size $pins] $scheduled $arrival_tolerance \
       [lrange $off 0 3]]
}

# ------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------

# Group figures of the fast corner, written by a run of this script
# there
set fast [dict create]
if { [info exists ::env(SCHEDULE_FAST_FIGURES)] && [file readable $::env(SCHEDULE_FAST_FIGURES)] } {
  set input [open $::env(SCHEDULE_FAST_FIGURES) r]
  foreach line [split [string trim [read $input]] \n] {
    dict set fast [lindex $line 0] [lrange $line 1 end]
  }
  close $input
}
set missing {}
dict for { name group } $groups {
  if { ![dict exists $fast $name] || [lindex [dict get $fast $name] 0] != [dict size [dict get $group arrivals]] } {
    lappend missing $name
  }
}
record "fast corner figures" [expr { [llength $missing] == 0 }] \
  [expr { [llength $missing] ? "none or another pin count for $missing" : "every group at the fast corner" }]

# Each clock's mean insertion at the slow corner against the nominal
# insertion, and at the fast corner as a figure. As in the skew bound,
# an offset group stays out of its clock's mean.
set insertions {}
foreach clock $mean_clocks {
  set name [dict get $domain_of $clock]
  set slow_mean [lindex [group_figures [dict get $groups $name]] 0]
  set fast_mean -
  if { [dict exists $fast $name] } {
    set fast_mean [lindex [dict get $fast $name] 1]
  }
  if { [string is double -strict $slow_mean] } {
    record "$clock insertion slow" [expr { abs($slow_mean - $nominal_insertion) <= $reference_tolerance }] \
      [format "%.3f ns, nominal %.3f +- %.3f" $slow_mean $nominal_insertion $reference_tolerance]
  } else {
    record "$clock insertion slow" 0 "no mean at the slow corner"
  }
  if { [string is double -strict $fast_mean] } {
    record "$clock insertion fast" 1 [format "%.3f ns, recorded" $fast_mean]
  } else {
    record "$clock insertion fast" 0 "no mean at the fast corner"
  }
  lappend insertions $clock $slow_mean $fast_mean
}

set schedule [open $::env(SCHEDULE_FILE) w]
puts $schedule "Skew schedule of $::env(DESIGN_NAME): clock arrivals on the extracted layout (ns), checked at the slow corner."
puts $schedule "Written by scripts/clock_schedule.tcl from [file tail $::env(SCHEDULE_NETLIST)], [file tail $::env(SCHEDULE_SPEF)]"
puts $schedule "and the same netlist at the fast corner."
puts $schedule ""
set row "%-6s %-9s %5s %9s  %6s %6s %6s  %6s %6s %6s  %s"
puts $schedule [format $row "" "" "" "" slow "" "" fast "" "" ""]
puts $schedule [format $row group clock pins scheduled mean min max mean min max reason]
dict for { name group } $groups {
  set figures [expr { [dict exists $fast $name] ? [lrange [dict get $fast $name] 1 3] : {- - -} }]
  puts $schedule [format $row $name [dict get $group clock] [dict size [dict get $group arrivals]] \
                    [format %.3f [dict get $group scheduled]] {*}[group_figures $group] {*}$figures \
                    [dict get $group reason]]
}

# Mean insertion against the nominal
puts $schedule ""
puts $schedule [format "Mean insertion of each clock, held within %.3f ns of the nominal %.3f ns at the slow corner." \
                  $reference_tolerance $nominal_insertion]
puts $schedule ""
set row "%-9s %8s %8s %8s"
puts $schedule [format $row clock slow change fast]
foreach { clock slow_mean fast_mean } $insertions {
  set cells {}
  if { [string is double -strict $slow_mean] } {
    lappend cells [format %.3f $slow_mean] [format %+.3f [expr { $slow_mean - $nominal_insertion }]]
  } else {
    lappend cells - -
  }
  lappend cells [expr { [string is double -strict $fast_mean] ? [format %.3f $fast_mean] : "-" }]
  puts $schedule [format $row $clock {*}$cells]
}
close $schedule

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
set report [open $::env(SCHEDULE_REPORT) w]
foreach result $results {
  lassign $result name verdict detail
  set line [format "%-4s  %-24s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if { $verdict eq "FAIL" } {
    incr failed
  }
}

# Macro clock pins, where offset groups would be scheduled
puts $report ""
puts $report "Macro clock pins (ns)"
foreach entry $macro_pins {
  puts $report [format "      %-36s %-9s %7.3f" {*}$entry]
}
puts $report ""
puts $report "[llength $results] checks, $failed failed"
close $report
puts "[llength $results] checks, $failed failed"
if { $failed > 0 } {
  exit 1
}
