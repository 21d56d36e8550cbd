# ------------------------------------------------------------------
# trace_chains.tcl
# Scan chains traced through a gate-level netlist
# ------------------------------------------------------------------

# Usage: tclsh trace_chains.tcl NETLIST OUT_DIR

lassign $argv netlist_file out_dir
set chain_count 8

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

set channel [open $netlist_file]
set text    [read $channel]
close $channel
regsub -all -line {//.*$} $text {} text

# Only single-bit pins are read, since the macros' buses play no part
# in the chains.
set scan_flops {}
foreach statement [split $text ";"] {
  if { ![regexp {^\s*((?:sg13g2|RM)_\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell inst body] } {
    continue
  }
  set cell_of($inst) $cell
  foreach { -> pin net } [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)} $body] {
    set pin_net($inst,$pin) $net
    lappend loads($net) [list $inst $pin]
  }
  if { [string match sg13g2_sdf* $cell] } {
    lappend scan_flops $inst
  }
}

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

# Every scan input and scan output reached from a net through buffers,
# delay cells and inverters, each with the number of inversions on the
# way modulo 2.
proc scan_loads { start } {
  global loads cell_of pin_net
  set found   {}
  set queue   [list [list $start 0]]
  set visited [dict create $start 1]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if { [regexp {^scan_out\[\d+\]$} $net] } {
      lappend found [list port $net $parity]
    }
    if { ![info exists loads($net)] } {
      continue
    }
    foreach load $loads($net) {
      lassign $load inst pin
      set cell $cell_of($inst)
      if { $pin eq "SCD" && [string match sg13g2_sdf* $cell] } {
        lappend found [list flop $inst $parity]
        continue
      }
      if { [regexp {^sg13g2_(buf|dlygate)} $cell] && $pin eq "A" } {
        set next [list $pin_net($inst,X) $parity]
      } elseif { [string match sg13g2_inv_* $cell] && $pin eq "A" } {
        set next [list $pin_net($inst,Y) [expr { 1 - $parity }]]
      } else {
        continue
      }
      if { ![dict exists $visited [lindex $next 0]] } {
        dict set visited [lindex $next 0] 1
        lappend queue $next
      }
    }
  }
  return $found
}

set faults {}
set on_chain [dict create]
for { set index 0 } { $index < $chain_count } { incr index } {
  set members {}
  set parity  0
  set end     none
  set net     "scan_in\[$index\]"
  while { 1 } {
    set found [scan_loads $net]
    if { [llength $found] != 1 } {
      set where [expr { [llength $members] ? "after [lindex $members end]" : "at scan_in\[$index\]" }]
      lappend faults "chain $index reaches [llength $found] scan inputs or outputs $where"
      break
    }
    lassign [lindex $found 0] kind name step_parity
    set parity [expr { $parity ^ $step_parity }]
    if { $kind eq "port" } {
      set end $name
      break
    }
    if { [dict exists $on_chain $name] } {
      lappend faults "chain $index comes back to $name, which chain [dict get $on_chain $name] holds"
      break
    }
    dict set on_chain $name $index
    lappend members $name
    set net $pin_net($name,Q)
  }
  if { $end ne "none" && $end ne "scan_out\[$index\]" } {
    lappend faults "chain $index ends at $end"
  }
  set chain($index) $members
  set chain_end($index) $end
  set chain_parity($index) $parity
}

set stray {}
foreach flop $scan_flops {
  if { ![dict exists $on_chain $flop] } {
    lappend stray $flop
  }
}
if { [llength $stray] > 0 } {
  lappend faults "[llength $stray] of [llength $scan_flops] scan flops lie on no chain, such as [lindex $stray 0]"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

file mkdir $out_dir
set table [open [file join $out_dir chains.txt] w]
set order [open [file join $out_dir chain_flops.txt] w]
set args  [open [file join $out_dir bench.args] w]

puts $table "Netlist: $netlist_file"
puts $table "Scan flops: [llength $scan_flops]"
puts $table ""
puts $table [format "%-6s %6s  %-12s %-8s  %s" chain flops end inverted "last flop"]
puts $args "+scan_flops=[llength $scan_flops]"
for { set index 0 } { $index < $chain_count } { incr index } {
  puts $table [format "%-6d %6d  %-12s %-8s  %s" $index [llength $chain($index)] $chain_end($index) \
                 [expr { $chain_parity($index) ? "yes" : "no" }] [lindex $chain($index) end]]
  set position 0
  foreach flop $chain($index) {
    puts $order "$index [incr position] $flop"
  }
  puts $args "+length$index=[llength $chain($index)]"
  puts $args "+inverted$index=$chain_parity($index)"
}

set longest 0
for { set index 0 } { $index < $chain_count } { incr index } {
  if { [llength $chain($index)] > [llength $chain($longest)] } {
    set longest $index
  }
}
puts $table ""
puts $table "Shift cycles per pattern: [llength $chain($longest)] (chain $longest)"
puts $table ""
foreach fault $faults {
  puts $table "FAIL  $fault"
}
if { [llength $faults] == 0 } {
  puts $table "PASS  every scan flop lies on exactly one chain, chain i from scan_in\[i\] to scan_out\[i\]"
}
close $table
close $order
close $args

set channel [open [file join $out_dir chains.txt]]
puts -nonewline [read $channel]
close $channel
exit [expr { [llength $faults] > 0 }]
