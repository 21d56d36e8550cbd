# ------------------------------------------------------------------
# check_models.tcl
# Port slack of a Liberty view against the flat block
# ------------------------------------------------------------------

# Tolerance of each port's slack difference (ns): the table
# interpolation, plus the time constant of the port's own net and of
# its clock port's net, which the view lumps into a pin capacitance.
# At every data port, and on a path from an input straight to an
# output, the difference between the layout tool's timer, which writes
# the views, and this timer on the flat block is added as well, up to a
# cap.
set interpolation_ns 0.005

# A port or path whose timers differ by more than the cap fails, since
# a wider tolerance would pass a view that is off by as much.
set timer_gap_cap_ns 0.050

# The view writer keeps some points of each clock-to-output table and
# raises them by the largest error of interpolating between them, so
# an output of the view reads later than the block by that lift. The
# lift is measured on each view and taken, with the late derate that
# the top applies to it, on the setup side of the outputs alone, since
# it makes no view read earlier. A larger lift fails.
set lift_cap_ns 0.015

# The reset pins are bounded by set_max_delay -ignore_clock_latency, but
# the view's recovery arcs count from the clock at the block's registers.
# Their slack in the view exceeds the flat one by one register's early
# insertion, which must lie within the view's own insertion range.
set asynchronous_ports {core_rst_n core_clk rx_rst_n rx_clk ring_rst_n ring_clk}
set early_derate       0.95
set late_derate        1.05

set role   $::env(CHECK_ROLE)
set design $::env(DESIGN_NAME)

# Worst slack of the paths from an input into the registers, or of
# those that a clock launches to an output. Paths from an input
# straight to an output are compared by their delay (straight_delays).
proc port_slack { port side } {
  if { [get_property $port direction] eq "input" } {
    set options [list -from $port -to [concat [all_registers -data_pins] [all_registers -async_pins]]]
  } else {
    set options [list -from [all_clocks] -to $port]
  }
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

# Delay of the longest path from an input to each output that it
# reaches with no register between: {output ns}
proc straight_delays { port } {
  set found [dict create]
  foreach end [find_timing_paths -from $port -to [all_outputs] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set path [$end path]
    while { [set previous [$path start_path]] ni [list NULL "" $path] } {
      set path $previous
    }
    dict set found [get_full_name [$end pin]] \
      [format %.6f [expr { ([$end data_arrival_time] - [$path arrival]) * 1e9 }]]
  }
  return $found
}

# Latest and earliest arrival at each output of the paths that a clock
# launches, and the straight delays from each input: the figures that
# the two timers are compared on
proc timer_figures { } {
  set found [dict create]
  foreach port [all_outputs] {
    set arrivals {}
    foreach side { max min } {
      set arrival none
      foreach end [find_timing_paths -from [all_clocks] -to $port -path_delay $side] {
        set arrival [format %.6f [expr { [$end data_arrival_time] * 1e9 }]]
      }
      lappend arrivals $arrival
    }
    dict set found [get_full_name $port] $arrivals
  }
  foreach port [all_inputs] {
    if { ![sta::is_clock [sta::get_port_pin_error port $port]] && ![is_constant $port] } {
      dict set found [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
    }
    dict for { output delay } [straight_delays $port] {
      dict set found "[get_full_name $port] to $output" [list $delay none]
    }
  }
  return $found
}

# Clock of the port's worst clocked setup path, launching or capturing.
# A path bounded by a maximum delay alone, such as a reset pin's path
# straight to an output, has no clock and is passed over.
proc port_clock { port } {
  set option [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  foreach end [find_timing_paths $option $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set clock [get_property $end startpoint_clock]
    if { $clock ne "" && $clock ne "NULL" } {
      return [get_name $clock]
    }
    set clock [$end target_clk]
    if { $clock ne "" && $clock ne "NULL" } {
      return [get_name $clock]
    }
  }
  return ""
}

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival { clock pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc is_constant { port } {
  expr { [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1} }
}

# Time constant (ns) of each port's net: the sum of its resistances
# times its total capacitance, read from the SPEF
proc port_time_constants { spef ports } {
  set input [open $spef r]
  set text  [read $input]
  close $input
  regexp {\*C_UNIT\s+(\S+)\s+PF} $text -> capacitance_unit
  regexp {\*R_UNIT\s+(\S+)\s+OHM} $text -> resistance_unit
  set names [string range $text 0 [string first "*D_NET" $text]]
  set mapped [dict create]
  foreach { -> index name } [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $names] {
    dict set mapped $name *$index
  }
  set found [dict create]
  foreach port $ports {
    set key [expr { [dict exists $mapped $port] ? [dict get $mapped $port] : $port }]
    set start [string first "*D_NET $key " $text]
    if { $start < 0 } {
      dict set found $port 0.0
      continue
    }
    set section [string range $text $start [string first "*END" $text $start]]
    set capacitance [expr { [lindex $section 2] * $capacitance_unit }]
    set resistance 0.0
    set at [string first "*RES" $section]
    if { $at >= 0 } {
      foreach { -> value } [regexp -all -inline -line {^\d+\s+\S+\s+\S+\s+(\S+)\s*$} [string range $section $at end]] {
        set resistance [expr { $resistance + $value * $resistance_unit }]
      }
    }
    dict set found $port [expr { $resistance * $capacitance * 1e-3 }]
  }
  return $found
}

# ------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Flat block in the layout tool's timer
# ------------------------------------------------------------------

if { $role eq "layout_timer" } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design

  # The parasitics are read ahead of the constraints as well, as in the
  # flat run and the view writer, because each budget's reference
  # arrival is resolved when the constraints are read. Read without
  # them, ping_valid's reference came 12 ps late at the fast corner.
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  source $::env(PNR_VIEW_TIMER_TCL)
  set output [open $::env(CHECK_TIMER) w]
  puts $output [timer_figures]
  close $output
  exit 0
}

if { $role eq "flat" } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)

  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  report_worst_slack -max
  report_worst_slack -min

  # Each budget counts from the clock arrival at its reference register,
  # the late arrival for -max and the early one for -min.
  set clocks [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      error "no reference register for $name: the clock is not propagated"
    }
    set reference [lindex $words $at+1]
    lassign [rising_arrival $name $reference] early late
    dict set clocks $name [dict create reference [get_full_name $reference] early $early late $late \
                             mean [format %.6f [mean_clock_arrival $name]]]
  }

  set ports [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind data
    set setup [port_slack $port max]
    set hold  [port_slack $port min]
    set clock [port_clock $port]
    if { [sta::is_clock [sta::get_port_pin_error port $port]] } {
      set kind  clock
      set setup none
      set hold  none
    } elseif { [is_constant $port] } {
      set kind constant
    } elseif { [dict exists $asynchronous_ports $name] } {
      set kind  reset
      set clock [dict get $asynchronous_ports $name]
    }
    set straight [dict create]
    if { [get_property $port direction] eq "input" } {
      set straight [straight_delays $port]
    }
    dict set ports $name [dict create direction [get_property $port direction] kind $kind clock $clock \
                            setup $setup hold $hold straight $straight]
  }

  set constants [port_time_constants $::env(CHECK_SPEF) [dict keys $ports]]
  dict for { name figures } $ports {
    dict set ports $name wire [format %.6f [dict get $constants $name]]
  }

  set output [open $::env(CHECK_FLAT) w]
  puts $output [list clocks $clocks ports $ports timer [timer_figures]]
  close $output
  exit 0
}

# ------------------------------------------------------------------
# Lift of the view's clock-to-output tables
# ------------------------------------------------------------------

# Text of one pin group of the view, found by its braces, since the
# bits of a bus stand one level deeper than the other pins
proc pin_body { text pin } {
  set start [string first "pin(\"$pin\") \{" $text]
  if { $start < 0 } {
    return ""
  }
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for { set i $open } { $i < $length } { incr i } {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text $start $i]
        }
      }
    }
  }
  error "pin $pin of the view has no closing brace"
}

# Clock-to-output tables of one output pin:
# {clock edge slews loads values}, edge rise or fall of the output
proc output_tables { text pin } {
  set found {}
  foreach group [lrange [split [string map {"timing() \{" \uE000} [pin_body $text $pin]] \uE000] 1 end] {
    # Straight paths are compared by their delay, and a group without a
    # type is one of them.
    if { ![regexp {timing_type : (\w+);} $group -> type] || $type eq "combinational" } {
      continue
    }
    if { $type ne "rising_edge" } {
      error "pin $pin has a $type arc, which the lift measurement does not cover"
    }
    regexp {related_pin : "([^"]+)"} $group -> clock
    foreach { table edge } { cell_rise rise cell_fall fall } {
      if { ![regexp "$table\\((\\w+)\\) \\x7b\\s*values\\((\[^;\]*)\\);" $group -> template body] } {
        error "pin $pin has a $type arc without $table"
      }
      set pattern [format {lu_table_template\(%s\) \{[^\}]*variable_1 : input_net_transition;[^\}]*variable_2 : total_output_net_capacitance;[^\}]*index_1\("([^"]*)"\);[^\}]*index_2\("([^"]*)"\)} $template]
      if { ![regexp $pattern $text -> slews loads] } {
        error "template $template of pin $pin is not indexed by clock slew and load"
      }
      set values {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        lappend values [split [string trim $row \"] ,]
      }
      lappend found [list $clock $edge [split $slews ,] [split $loads ,] $values]
    }
  }
  return $found
}

# Bilinear interpolation of a table, extrapolated beyond its points as
# the timer does
proc table_value { slews loads values slew load } {
  foreach axis { slews loads } at [list $slew $load] position { i j } fraction { x y } {
    set index [set $axis]
    set last [expr { [llength $index] - 1 }]
    if { $last == 0 } {
      set $position 0
      set $fraction 0.0
      continue
    }
    for { set k 0 } { $k < $last - 1 && $at > [lindex $index $k+1] } { incr k } {}
    set $position $k
    set $fraction [expr { ($at - [lindex $index $k]) / double([lindex $index $k+1] - [lindex $index $k]) }]
  }
  set row [lindex $values $i]
  set next_row [lindex $values [expr { min($i + 1, [llength $values] - 1) }]]
  set next_j [expr { min($j + 1, [llength $row] - 1) }]
  set low  [expr { [lindex $row $j] + ([lindex $row $next_j] - [lindex $row $j]) * $y }]
  set high [expr { [lindex $next_row $j] + ([lindex $next_row $next_j] - [lindex $next_row $j]) * $y }]
  expr { $low + ($high - $low) * $x }
}

if { $role eq "lift" } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  source $::env(PNR_VIEW_TIMER_TCL)

  # The view's clock-to-output arcs are written without derates.
  set_timing_derate -early 1.0 -cell_delay -net_delay
  set_timing_derate -late  1.0 -cell_delay -net_delay

  set input [open $::env(CHECK_MODEL) r]
  set view_text [read $input]
  close $input

  # Tables of each output, by clock; the load of a table counts the
  # port's own net, which the view gives as the pin's capacitance.
  set tables [dict create]
  set own_load [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach table [output_tables $view_text $name] {
      dict lappend tables [lindex $table 0] [list $name {*}[lrange $table 1 end]]
    }
    if { ![regexp {rise_capacitance : ([0-9.eE+-]+);} [pin_body $view_text $name] -> capacitance] } {
      error "output $name has no capacitance in the view"
    }
    dict set own_load $name $capacitance
  }

  # At every point that an arc keeps, where that arc is the latest of
  # its pin and edge, the view's table against the timer's latest
  # arrival from the clock. A port's lift is the least of these.
  set lifts [dict create]
  dict for { clock clock_tables } $tables {
    set slews {}
    foreach table $clock_tables {
      lappend slews {*}[lindex $table 2]
    }
    foreach slew [lsort -real -unique $slews] {
      set_input_transition $slew [get_ports $clock]
      foreach table $clock_tables {
        lassign $table name edge table_slews loads values
        if { [lsearch -real $table_slews $slew] < 0 } {
          continue
        }
        foreach load $loads {
          set latest -1e9
          foreach other $clock_tables {
            if { [lindex $other 0] eq $name && [lindex $other 1] eq $edge } {
              set latest [expr { max($latest, [table_value {*}[lrange $other 2 4] $slew $load]) }]
            }
          }
          set value [table_value $table_slews $loads $values $slew $load]
          if { $value < $latest } {
            continue
          }
          set_load [expr { max(0.0, $load - [dict get $own_load $name]) }] [get_ports $name]
          set path [lindex [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] \
                              -path_delay max -${edge}_to [get_ports $name] -group_path_count 1] 0]
          if { $path eq "" } {
            error "the view has an arc from $clock to $name that the timer does not find"
          }
          set lift [expr { $value - [$path data_arrival_time] * 1e9 }]
          if { ![dict exists $lifts $name] || $lift < [dict get $lifts $name] } {
            dict set lifts $name $lift
          }
        }
      }
    }
    set_input_transition 0 [get_ports $clock]
  }

  set output [open $::env(CHECK_LIFT) w]
  dict for { name lift } $lifts {
    puts $output [list $name [format %.6f $lift]]
  }
  close $output
  exit 0
}

# ------------------------------------------------------------------
# Top with the block as its Liberty cell
# ------------------------------------------------------------------

set input [open $::env(CHECK_FLAT) r]
set flat  [read $input]
close $input
set flat_clocks [dict get $flat clocks]
set flat_ports  [dict get $flat ports]
set flat_timer  [dict get $flat timer]

set input [open $::env(CHECK_TIMER) r]
set layout_timer [read $input]
close $input

set input [open $::env(CHECK_LIFT) r]
set lifts [dict create {*}[read $input]]
close $input

# The two timers' difference on one figure, setup side (0) or hold
# side (1)
proc timer_gap { key side } {
  foreach figures [list $::flat_timer $::layout_timer] {
    if { ![dict exists $figures $key] } {
      return none
    }
  }
  set one   [lindex [dict get $::flat_timer $key] $side]
  set other [lindex [dict get $::layout_timer $key] $side]
  if { $one eq "none" && $other eq "none" } {
    return 0.0
  }
  if { $one eq "none" || $other eq "none" } {
    return none
  }
  expr { abs($one - $other) }
}

# Ports wired straight through, buses declared as the block has them
set buses [dict create]
set directions [dict create]
foreach name [dict keys $flat_ports] {
  set direction [dict get $flat_ports $name direction]
  if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [dict get $buses $base]
  set range ""
  if { [llength $bits] > 0 } {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
set top ${design}_top
set netlist [open $::env(CHECK_TOP) w]
puts $netlist "module $top ([join [lsort [dict keys $buses]] {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  $design u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_TOP)
link_design $top

set results {}
proc record { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}

set unwired {}
foreach name [dict keys $flat_ports] {
  set pin [get_pins -quiet u_block/$name]
  if { $pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne $name } {
    lappend unwired $name
  }
}

# The budgets are moved by the flat block's reference arrivals. The
# top counts a budget from the clock at the view's clock pin, so the
# top's own arrival there is taken off again.
rename set_input_delay  set_input_delay_as_given
rename set_output_delay set_output_delay_as_given
proc shifted { command sign arguments } {
  set clock ""
  set side ""
  set position -1
  for { set i 0 } { $i < [llength $arguments] } { incr i } {
    set word [lindex $arguments $i]
    if { $word in {-clock -reference_pin} } {
      if { $word eq "-clock" } {
        set clock [lindex $arguments $i+1]
      }
      incr i
    } elseif { $word in {-max -min} } {
      set side [string range $word 1 end]
    } elseif { $position < 0 && [string is double -strict $word] } {
      set position $i
    }
  }
  if { $clock eq "" || $side eq "" || $position < 0 } {
    error "$command $arguments: a budget needs -clock, -max or -min and a delay"
  }
  set arrival [dict get $::flat_clocks $clock [expr { $side eq "max" ? "late" : "early" }]]
  lassign [rising_arrival $clock [get_pins u_block/$clock]] top_early top_late
  set arrival [expr { $arrival - ($side eq "max" ? $top_late : $top_early) }]
  lset arguments $position [expr { [lindex $arguments $position] + $sign * $arrival }]
  uplevel 1 [list ${command}_as_given {*}$arguments]
}
proc set_input_delay { args } {
  uplevel 1 [list shifted set_input_delay 1 $args]
}
proc set_output_delay { args } {
  uplevel 1 [list shifted set_output_delay -1 $args]
}

set ::clock_tree_built 1
source $::env(CHECK_SDC)
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Clock insertion in the view
# ------------------------------------------------------------------

# Tables of one timing type on one pin of the view: {index values}
proc view_tables { text pin type } {
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    return {}
  }
  set end [string first "\n    pin(" $text [expr { $start + 1 }]]
  set body [string range $text $start [expr { $end < 0 ? "end" : $end }]]
  set found {}
  foreach group [lrange [split [string map {"timing() \{" \uE000} $body] \uE000] 1 end] {
    if { ![string match "*timing_type : $type;*" $group] } {
      continue
    }
    # The index stands in the table itself or in its template.
    if { [regexp {cell_rise\((\w+)\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $group -> template index values] } {
      lappend found [list [lmap value [split $index ,] { string trim $value }] [split $values ,]]
    } elseif { [regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $group -> template values] } {
      set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
      if { ![regexp $pattern $text -> index] } {
        continue
      }
      lappend found [list [lmap value [split $index ,] { string trim $value }] [split $values ,]]
    }
  }
  return $found
}

proc interpolate { table at } {
  lassign $table index values
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $at > [lindex $index $i+1] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr { $y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0) }
}

set input [open $::env(CHECK_MODEL) r]
set view_text [read $input]
close $input

# The mean arrival of the flat block must lie between the view's
# shortest and longest insertion at the slew that the top gives.
set insertion [dict create]
dict for { clock figures } $flat_clocks {
  set slew [get_property [get_pins u_block/$clock] slew_max]
  set shortest [view_tables $view_text $clock min_clock_tree_path]
  set longest  [view_tables $view_text $clock max_clock_tree_path]
  if { [llength $shortest] != 1 || [llength $longest] != 1 } {
    record "$clock insertion" 0 "the view has [llength $shortest] min and [llength $longest] max clock tree paths"
    continue
  }
  set low  [interpolate [lindex $shortest 0] $slew]
  set high [interpolate [lindex $longest 0] $slew]
  dict set insertion $clock [list $low $high]
  set mean [dict get $figures mean]
  set tolerance [expr { $interpolation_ns + [dict get $flat_ports $clock wire] }]
  record "$clock insertion" [expr { $mean >= $low - $tolerance && $mean <= $high + $tolerance }] \
    [format "view %.3f to %.3f ns, flat mean %.3f, reference %s %.3f:%.3f" $low $high $mean \
       [dict get $figures reference] [dict get $figures early] [dict get $figures late]]
}

# ------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------

# Verdict and text of one comparison; the difference must lie within
# low to high.
proc compare { flat model low high } {
  if { $flat eq "none" && $model eq "none" } {
    return [list 1 "      -       -        -"]
  }
  if { $flat eq "none" || $model eq "none" } {
    return [list 0 [format "%7s %7s        -" $flat $model]]
  }
  set difference [expr { $model - $flat }]
  list [expr { $difference >= $low && $difference <= $high }] [format "%7.3f %7.3f %+8.4f" $flat $model $difference]
}

set worst 0.0
set worst_port ""
set rows {}
set straight_rows {}
foreach name [lsort -dictionary [dict keys $flat_ports]] {
  set figures [dict get $flat_ports $name]
  set port [get_ports $name]
  set kind [dict get $figures kind]
  if { $name in $unwired } {
    lappend rows [list FAIL $name [dict get $figures direction] $kind "not wired to a pin of the view"]
    continue
  }
  set setup [port_slack $port max]
  set hold  [port_slack $port min]
  if { $kind eq "clock" } {
    set setup none
    set hold  none
  }
  set tolerance $interpolation_ns
  set clock [dict get $figures clock]
  if { $clock ne "" } {
    set tolerance [expr { $tolerance + [dict get $flat_ports $clock wire] }]
  }
  if { [dict get $figures direction] eq "input" } {
    set tolerance [expr { $tolerance + [dict get $figures wire] }]
  }
  set hold_tolerance $tolerance
  if { [dict get $figures direction] eq "output" || ($kind eq "data" && [dict exists $flat_timer $name]) } {
    set direction [dict get $figures direction]
    set setup_gap [timer_gap $name 0]
    set hold_gap  [timer_gap $name 1]
    if { "none" in [list $setup_gap $hold_gap] } {
      lappend rows [list FAIL $name $direction $kind "a clocked path that only one timer finds"]
      continue
    }
    if { max($setup_gap, $hold_gap) > $timer_gap_cap_ns } {
      lappend rows [list FAIL $name $direction $kind [format "the timers differ by %.4f ns, over the cap of %.3f ns" \
                                                      [expr { max($setup_gap, $hold_gap) }] $timer_gap_cap_ns]]
      continue
    }
    set tolerance      [expr { $tolerance + $setup_gap }]
    set hold_tolerance [expr { $hold_tolerance + $hold_gap }]
  }
  set high $tolerance
  if { [dict get $figures direction] eq "output" && [dict exists $lifts $name] } {
    set lift [expr { max(0.0, [dict get $lifts $name]) }]
    if { $lift > $lift_cap_ns } {
      lappend rows [list FAIL $name output $kind [format "the view lies %.4f ns above the block, over the cap of %.3f ns" \
                                                    $lift $lift_cap_ns]]
      continue
    }
    set tolerance [expr { $tolerance + $late_derate * $lift }]
  }
  set low [expr { -$tolerance }]
  if { $kind eq "reset" && ![dict exists $insertion $clock] } {
    lappend rows [list FAIL $name [dict get $figures direction] $kind "no insertion of $clock in the view"]
    continue
  }
  if { $kind eq "reset" } {
    lassign [dict get $insertion $clock] shortest longest
    set low  [expr { $early_derate * $shortest - $tolerance }]
    set high [expr { $early_derate * $longest + $tolerance }]
  }
  lassign [compare [dict get $figures setup] $setup $low $high] setup_ok setup_text
  lassign [compare [dict get $figures hold] $hold [expr { -$hold_tolerance }] $hold_tolerance] hold_ok hold_text
  foreach { flat model } [list [dict get $figures setup] $setup [dict get $figures hold] $hold] {
    if { $kind eq "data" && $flat ne "none" && $model ne "none" && abs($model - $flat) > abs($worst) } {
      set worst [expr { $model - $flat }]
      set worst_port $name
    }
  }
  lappend rows [list [expr { $setup_ok && $hold_ok ? "PASS" : "FAIL" }] $name [dict get $figures direction] $kind \
                  [format "%s   %s   %6.4f %6.4f" $setup_text $hold_text $tolerance $hold_tolerance]]

  # Straight paths to outputs, by delay, with the input's tolerance and
  # the timers' difference on that path
  if { [dict get $figures direction] eq "input" && $kind ne "clock" } {
    set flat_straight  [dict get $figures straight]
    set model_straight [straight_delays $port]
    foreach output [lsort -unique [concat [dict keys $flat_straight] [dict keys $model_straight]]] {
      set flat  [expr { [dict exists $flat_straight $output] ? [dict get $flat_straight $output] : "none" }]
      set model [expr { [dict exists $model_straight $output] ? [dict get $model_straight $output] : "none" }]
      set gap [timer_gap "$name to $output" 0]
      if { $gap eq "none" } {
        lappend straight_rows [list FAIL "$name to $output" "a path that only one timer finds"]
        continue
      }
      if { $gap > $timer_gap_cap_ns } {
        lappend straight_rows [list FAIL "$name to $output" \
                                 [format "the timers differ by %.4f ns, over the cap of %.3f ns" $gap $timer_gap_cap_ns]]
        continue
      }
      set within [expr { $tolerance + $gap }]
      lassign [compare $flat $model [expr { -$within }] $within] ok text
      lappend straight_rows [list [expr { $ok ? "PASS" : "FAIL" }] "$name to $output" [format "%s   %6.4f" $text $within]]
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
set report [open $::env(CHECK_REPORT) w]
puts $report "View [file tail $::env(CHECK_MODEL)] against the flat block (slack in ns)"
puts $report ""
foreach result $results {
  lassign $result name verdict detail
  puts $report [format "%-4s  %-18s %s" $verdict $name $detail]
  incr failed [expr { $verdict eq "FAIL" }]
}
puts $report ""
puts $report [format "%-4s  %-18s %-6s %-8s %7s %7s %8s   %7s %7s %8s   %6s %6s" "" port dir kind \
                "setup" "view" "diff" "hold" "view" "diff" "within" ""]
foreach row $rows {
  lassign $row verdict name direction kind detail
  puts $report [format "%-4s  %-18s %-6s %-8s %s" $verdict $name $direction $kind $detail]
  incr failed [expr { $verdict eq "FAIL" }]
}
puts $report ""
puts $report "Paths from an input straight to an output (delay in ns)"
puts $report [format "%-4s  %-30s %7s %7s %8s   %6s" "" path delay view diff within]
foreach row $straight_rows {
  lassign $row verdict name detail
  puts $report [format "%-4s  %-30s %s" $verdict $name $detail]
  incr failed [expr { $verdict eq "FAIL" }]
}
if { [llength $straight_rows] == 0 } {
  puts $report "      none in this mode"
}
puts $report ""
puts $report [format "Largest difference %+.4f ns at %s" $worst $worst_port]
puts $report "[expr { [llength $rows] + [llength $results] + [llength $straight_rows] }] checks, $failed failed"
close $report
puts [format "Largest difference %+.4f ns at %s, %d failed" $worst $worst_port $failed]
if { $failed > 0 } {
  exit 1
}
